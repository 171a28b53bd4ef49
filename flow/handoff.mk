# ============================================================================
# handoff.mk : views of the final database for chip integration
# ============================================================================

# Keeps the including Makefile's first target as the default goal
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF          = $(BUILD_DIR)/handoff
HANDOFF_FINAL    = $(BUILD_DIR)/final/$(DESIGN_NAME)
export HANDOFF_CORNERS = ss ff
export HANDOFF_MODES   = func shift

HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN_NAME).odb $(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME).spef \
                $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME)_physical.v \
                $(HANDOFF)/$(DESIGN_NAME)_pins.csv \
                $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
                $(HANDOFF)/automotive_report.txt $(HANDOFF)/clock_report.log

HANDOFF_TIMING = HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
                 $(OPENROAD) -log $(HANDOFF)/$(basename $(notdir $@)).log flow/handoff.tcl

# Read-back of the views as one instance. The models are written in func
# mode only, so the shift constraints are not read back. The tolerance is
# derived in the integration notes, section 7.1.
READBACK                  = $(HANDOFF)/readback
READBACK_CASES            = $(foreach corner,$(HANDOFF_CORNERS),func_$(corner))
READBACK_BLOCK            = $(foreach case,$(READBACK_CASES),$(READBACK)/block_$(case).txt)
export READBACK_TOLERANCE = 5

.PHONY: handoff handoff_readback handoff_fault handoff_readback_fault clean_handoff

handoff: $(HANDOFF_VIEWS) $(READBACK_BLOCK)
	@HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_check.tcl > $(HANDOFF)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|handoff check)' $(HANDOFF)/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^handoff check: every view' $(HANDOFF)/check.log; then \
	    echo "handoff: views incomplete, log $(HANDOFF)/check.log"; exit 1; fi
	$(handoff_readback)

# ----------------------------------------------------------------------------
# Database, layout and parasitics
# ----------------------------------------------------------------------------
# The final stage writes the SPEF and the database together.
$(HANDOFF)/$(DESIGN_NAME).odb: $(HANDOFF_FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME).spef: $(HANDOFF_FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FINAL).spef $@

$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract, netlists and pin order
# ----------------------------------------------------------------------------
$(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v $(HANDOFF)/$(DESIGN_NAME)_physical.v &: \
    $(HANDOFF_FINAL).odb flow/handoff_views.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -log $(HANDOFF)/views.log flow/handoff_views.tcl

$(HANDOFF)/$(DESIGN_NAME)_pins.csv: $(HANDOFF_FINAL).odb scripts/pin_order.py
	@mkdir -p $(HANDOFF)
	$(OPENROAD) -python scripts/pin_order.py --odb $< --out $@

# ----------------------------------------------------------------------------
# Timing models and constraints by mode
# ----------------------------------------------------------------------------
# The models are written without the SDC's driving cells and port load,
# which write_timing_model would otherwise add to every arc from or to a
# port, so that the chip's own drivers and loads count once. The arcs under
# bounds that ignore clock latency are taken at the reference pins of the
# func SDC of the same corner, where the chip converts those bounds.
$(HANDOFF)/timing_model.sdc: $(SDC_FILE) flow/handoff.mk
	@mkdir -p $(HANDOFF)
	grep -v -E '^ *(set_driving_cell|set_load) ' $< > $@
	@for command in set_driving_cell set_load; do \
	  test "$$(grep -c "^ *$$command " $<)" -gt 0 || \
	  { echo "handoff: no $$command in $<, so the model SDC is not what it should be"; rm -f $@; exit 1; }; \
	done

$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF_FINAL).odb $(HANDOFF)/timing_model.sdc $(HANDOFF)/$(DESIGN_NAME)_func_%.sdc \
                                 flow/handoff.tcl flow/common.tcl constraints/automotive.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_VIEW=liberty HANDOFF_SDC=$(HANDOFF)/timing_model.sdc \
	HANDOFF_REFERENCE_SDC=$(HANDOFF)/$(DESIGN_NAME)_func_$*.sdc HANDOFF_OUT=$@ $(HANDOFF_TIMING)

# Stem MODE_CORNER, for example func_ss
$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_FINAL).odb $(SDC_FILE) flow/handoff.tcl \
                                 flow/common.tcl constraints/automotive.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	HANDOFF_VIEW=sdc HANDOFF_SDC=$(SDC_FILE) HANDOFF_OUT=$@ $(HANDOFF_TIMING)

# ----------------------------------------------------------------------------
# Reports of the same run
# ----------------------------------------------------------------------------
$(HANDOFF)/automotive_report.txt: flow/tech_setup.py flow/automotive_grade.toml constraints/automotive.tcl
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory tech
	cp build/tech/automotive_report.txt $@

# The sign-off run's clock report is copied when it is newer than the
# database, and run here otherwise. Its FAIL lines belong to the clock check
# and are passed on without stopping the hand-off.
$(HANDOFF)/clock_report.log: $(HANDOFF_FINAL).odb
	@mkdir -p $(HANDOFF)
	@if [ $(BUILD_DIR)/final/clock_report.log -nt $< ]; then \
	  cp $(BUILD_DIR)/final/clock_report.log $@; \
	else \
	  CLOCK_REPORT_DB=$< CLOCK_REPORT_SPEF=$(HANDOFF_FINAL).spef CLOCK_REPORT_ROUTED=1 \
	    $(CLOCK_REPORT) > $@ 2>&1 || true; \
	fi; \
	tail -n 1 $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Block timing of the ports on the final database, stem MODE_CORNER
$(READBACK)/block_%.txt: $(HANDOFF_FINAL).odb $(HANDOFF)/$(DESIGN_NAME)_%.sdc flow/handoff_readback.tcl flow/common.tcl
	@mkdir -p $(READBACK)
	@HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) READBACK_STEP=block \
	HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(HANDOFF_FINAL).spef READBACK_TIMING=$@ \
	  $(OPENROAD) flow/handoff_readback.tcl > $(READBACK)/block_$*.log 2>&1; \
	  status=$$?; grep '^handoff readback' $(READBACK)/block_$*.log; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then \
	    echo "handoff_readback: no block timing for $*, log $(READBACK)/block_$*.log"; rm -f $@; exit 1; fi

# The top reads each corner in a session of its own and takes seconds, so
# it runs every time. A case passes only on its closing line.
define handoff_readback
	@failed=""; \
	for case in $(READBACK_CASES); do \
	  log=$(READBACK)/top_$$case.log; \
	  HANDOFF_MODE=$${case%_*} HANDOFF_CORNER=$${case#*_} READBACK_STEP=top HANDOFF_DIR=$(HANDOFF) \
	  READBACK_DIR=$(READBACK) READBACK_TIMING=$(READBACK)/block_$$case.txt \
	    $(OPENROAD) flow/handoff_readback.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) (pins|arcs|timing)|^handoff readback: (group|[a-z]+ [a-z]+,)' $$log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -q '^handoff readback: .*, every check passed$$'; then \
	    failed="$$failed $$case"; fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "handoff_readback: failed in$$failed, misses by port in $(READBACK)/top_*.log"; exit 1; fi; \
	echo "handoff_readback: every view read back within $(READBACK_TOLERANCE) ps"
endef

handoff_readback: $(HANDOFF_VIEWS) $(READBACK_BLOCK)
	$(handoff_readback)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The check must refuse an empty LEF, and a LEF whose pin shapes end in
# "{;}" as release 1.0's did, each as the only failed view. The pin order
# must refuse a database in which clk has no pin shape.
HANDOFF_FAULT = $(BUILD_DIR)/handoff_fault

handoff_fault: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_FAULT)
	@for fault in empty quoted; do \
	  mkdir -p $(HANDOFF_FAULT)/$$fault; \
	  for view in $(abspath $(HANDOFF_VIEWS)); do ln -s $$view $(HANDOFF_FAULT)/$$fault/; done; \
	  rm $(HANDOFF_FAULT)/$$fault/$(DESIGN_NAME).lef; \
	done
	@: > $(HANDOFF_FAULT)/empty/$(DESIGN_NAME).lef
	@sed 's/^\(        RECT .*\) ;$$/\1 {;}/' $(HANDOFF)/$(DESIGN_NAME).lef > $(HANDOFF_FAULT)/quoted/$(DESIGN_NAME).lef
	@for fault in empty:'empty' quoted:'read_lef refused it'; do \
	  case=$${fault%%:*}; log=$(HANDOFF_FAULT)/$$case/check.log; \
	  HANDOFF_DIR=$(HANDOFF_FAULT)/$$case $(OPENROAD) flow/handoff_check.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(FAIL|handoff check)' $$log | cut -c 1-160; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $$log)" = 1 ] \
	     && grep -q "^FAIL $(DESIGN_NAME).lef: $${fault#*:}" $$log; then \
	    echo "handoff_fault: the $$case LEF was refused"; \
	  else echo "handoff_fault: exit status $$status, the $$case LEF was not refused alone"; exit 1; fi; \
	done
	@$(OPENROAD) -python scripts/pin_order.py --odb $(HANDOFF_FINAL).odb \
	  --out $(HANDOFF_FAULT)/pins.csv --fault-unpin clk > $(HANDOFF_FAULT)/pin_order.log 2>&1; \
	  status=$$?; grep -E '^(fault|FAIL)' $(HANDOFF_FAULT)/pin_order.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL pin order: no pin shape for 1 of [0-9]* ports: clk$$' $(HANDOFF_FAULT)/pin_order.log \
	     && [ ! -e $(HANDOFF_FAULT)/pins.csv ]; then \
	    echo "handoff_fault: the port without a pin shape was refused"; \
	  else echo "handoff_fault: exit status $$status, the port without a pin shape was not refused"; exit 1; fi

# The read-back must refuse the SS model with the arcs of ctx_req removed,
# and the LEF with the pin ctx_req dropped, each naming ctx_req.
READBACK_FAULT      = $(BUILD_DIR)/handoff_readback_fault
READBACK_FAULT_PORT = ctx_req

handoff_readback_fault: $(HANDOFF_VIEWS) $(READBACK)/block_func_ss.txt
	@rm -rf $(READBACK_FAULT)
	@for fault in model lef; do \
	  mkdir -p $(READBACK_FAULT)/$$fault; \
	  for view in $(abspath $(HANDOFF_VIEWS)); do ln -s $$view $(READBACK_FAULT)/$$fault/; done; \
	done
	@rm $(READBACK_FAULT)/model/$(DESIGN_NAME)_ss.lib
	@awk '/^    pin\("$(READBACK_FAULT_PORT)"\) \{/ { pin = 1 } \
	      pin && /^      timing\(\) \{/ { arc = 1 } \
	      !arc { print } \
	      arc && /^      \}$$/ { arc = 0 } \
	      pin && /^    \}$$/ { pin = 0 }' \
	  $(HANDOFF)/$(DESIGN_NAME)_ss.lib > $(READBACK_FAULT)/model/$(DESIGN_NAME)_ss.lib
	@rm $(READBACK_FAULT)/lef/$(DESIGN_NAME).lef
	@awk '/^  PIN $(READBACK_FAULT_PORT)$$/ { skip = 1 } !skip { print } /^  END $(READBACK_FAULT_PORT)$$/ { skip = 0 }' \
	  $(HANDOFF)/$(DESIGN_NAME).lef > $(READBACK_FAULT)/lef/$(DESIGN_NAME).lef
	@for fault in model:'^FAIL arcs $(DESIGN_NAME)_ss.lib: $(READBACK_FAULT_PORT) has no setup arc; $(READBACK_FAULT_PORT) has no hold arc$$' \
	              lef:'^FAIL pins $(DESIGN_NAME).lef: .*$(READBACK_FAULT_PORT) missing from the LEF'; do \
	  case=$${fault%%:*}; log=$(READBACK_FAULT)/$$case.log; \
	  if cmp -s $(READBACK_FAULT)/$$case/$(DESIGN_NAME)_ss.lib $(HANDOFF)/$(DESIGN_NAME)_ss.lib \
	     && cmp -s $(READBACK_FAULT)/$$case/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).lef; then \
	    echo "handoff_readback_fault: the $$case fault left the views unchanged"; exit 1; fi; \
	  HANDOFF_MODE=func HANDOFF_CORNER=ss READBACK_STEP=top HANDOFF_DIR=$(READBACK_FAULT)/$$case \
	  READBACK_DIR=$(READBACK_FAULT)/$$case/readback READBACK_TIMING=$(READBACK)/block_func_ss.txt \
	    $(OPENROAD) flow/handoff_readback.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^FAIL (pins|arcs|port $(READBACK_FAULT_PORT) )' $$log | cut -c 1-160; \
	  if [ $$status -ne 0 ] && grep -q "$${fault#*:}" $$log; then \
	    echo "handoff_readback_fault: the $$case without $(READBACK_FAULT_PORT) was refused"; \
	  else echo "handoff_readback_fault: exit status $$status, the $$case without $(READBACK_FAULT_PORT) was not refused"; exit 1; fi; \
	done

clean_handoff:
	rm -rf $(HANDOFF) $(HANDOFF_FAULT) $(READBACK_FAULT)

.DEFAULT_GOAL := $(handoff_default_goal)
