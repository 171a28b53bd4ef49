# ============================================================================
# route.mk : routing, final views, GDS and sign-off targets
# ============================================================================

# Keeps the including Makefile's first target as the default goal
route_default_goal := $(.DEFAULT_GOAL)

CTS   = $(BUILD_DIR)/cts
ROUTE = $(BUILD_DIR)/route
FINAL = $(BUILD_DIR)/final

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M2 to M4 carry most of the demand and M5 to M7 are nearly empty, so the
# lower layers are derated more. Against a flat 0.25 this took a quarter of
# the M2 demand up to M4 to M6, with no overflow.
export ROUTE_LAYER_ADJUSTMENTS  = M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.15 M7 0.15
# On the 7,269 pins that the global-route estimate of run R7 read at 70 ps
# or more, extraction read a median of 0.97 times the estimate, 1.14 at the
# 99th percentile and 1.36 at most. At a margin of 10, 21 pins that the
# repair had met came out over 90 ps, at 20 seven, and the ECO stage mends
# those.
export ROUTE_SLEW_MARGIN        = 20
export ROUTE_CAP_MARGIN         = 10
export ROUTE_SETUP_MARGIN       = 0
export ROUTE_HOLD_MARGIN        = 15
export ROUTE_MAX_BUFFER_PERCENT = 5
export ROUTE_MAX_UTILIZATION    = 75
export ROUTE_MAX_DISPLACEMENT   = 60 60

# Pin-access limits of the clock report (longest landing on each layer of a
# trunk pin's via stack, in um), which bound the trunk route's corridors
export TRUNK_ACCESS_LIMITS      = M2 0.064 M3 0.079 M4 0.091 M5 0.114
# The router's passes on the trunk alone
export TRUNK_ROUTE_ITERATIONS   = 12
# Rounds of the trunk mend (flow/trunk_mend.tcl) at most
TRUNK_MEND_ROUNDS               = 3
# Times a mend round widens its nets by the held nets around a pin left
# without a clear stack
export TRUNK_MEND_WIDEN         = 2
# Rounds of the signal mend (flow/signal_mend.tcl) at most, after the signal
# route and after the ECO. R19 took its trunk-to-signal markers in the first
# round.
SIGNAL_MEND_ROUNDS              = 2
# Reach (um) beyond a leaf net's guides over which the signal mend closes
# the free tracks of the layer above the leaf layers (flow/signal_mend.tcl)
export LEAF_MEND_REACH          = 3
# Clearance of a trunk wire to an obstruction along and across its layer
# (um): on M2 and M3 the end-of-line keep-out (0.031) and the spacing, on
# M4 and M5 the spacing to wide metal
export TRUNK_CORRIDOR_MARGINS   = M2 0.031 0.018 M3 0.031 0.018 M4 0.072 0.072 M5 0.072 0.072
# Layers whose corridor is the planned landing, not stretched to the limit
export TRUNK_CORRIDOR_UNSTRETCHED = M5
# Least distance (um) along an M6 track between a stack's M6 pad and another
# stack's pad or trunk wire on the same track (flow/trunk_stacks.tcl)
export TRUNK_PAD_APART          = 0.5
# How the signal route and the ECO's routes hold the routed trunk
# (hold_trunk in flow/common.tcl; trials in flow/trial.mk)
export TRUNK_HOLD               ?= obstruct

# ----------------------------------------------------------------------------
# Final views and GDS
# ----------------------------------------------------------------------------
# The filler placer needs fillers of each threshold flavour in use.
VT_FLAVOURS = L R SL

export FILL_CELLS = $(foreach flavour,$(VT_FLAVOURS),FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     = $(foreach flavour,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The kit ships no layout for the SRAM, so it stays an empty cell in the GDS
# and sign-off takes it as a black box drawn by its LEF pins.
BLACK_BOXES  = $(SRAM_MASTER)

STREAM_GDS = $(PYTHON) flow/stream_gds.py --top $(DESIGN_NAME) --tech $(KLAYOUT_TECH) \
             $(foreach lef,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS),--lef $(lef)) \
             $(foreach gds,$(CELL_GDS),--gds $(gds)) \
             $(foreach macro,$(BLACK_BOXES),--black-box $(macro))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The project's own scripts, run on the final database where they read one
SIGNOFF_SCRIPTS = scan_flush reset_sim reset_sim_netlist clock_report check_floorplan handoff
SIGNOFF_SCRIPT_VARS = SCAN_FLUSH_ODB=$(FINAL)/$(DESIGN_NAME).odb CHECK_DB=$(FINAL)/$(DESIGN_NAME).odb
SIGNOFF_OUT     = $(BUILD_DIR)/signoff/full
SIGNOFF_DRAW    = $(BUILD_DIR)/signoff/draw
SIGNOFF_LOGS    = $(BUILD_DIR)/signoff/logs
SIGNOFF_FLAGS   =

.PHONY: route_global route eco final gds gds_fault signoff clean_route clean_final route-settings-always

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
route_global: $(ROUTE)/8_global_route.odb
route: $(ROUTE)/9_route.odb

ROUTE_INPUTS = $(CTS)/7_2_trunk.odb flow/route.tcl flow/common.tcl flow/config.mk \
               $(wildcard flow/clock_layers.tcl) $(SDC_FILE) constraints/automotive.tcl $(ROUTE)/settings

# Records the routing and fill settings, so that a new value reroutes.
$(ROUTE)/settings: route-settings-always
	@mkdir -p $(ROUTE)
	@env | grep -E '^(ROUTE_|FILL_CELLS=|RCX_RULES=)' | sort | cmp -s - $@ || \
	  env | grep -E '^(ROUTE_|FILL_CELLS=|RCX_RULES=)' | sort > $@

route-settings-always:

$(ROUTE)/8_global_route.odb: $(ROUTE_INPUTS)
	$(OPENROAD) -log $(ROUTE)/8_global_route.log flow/route.tcl

# The trunk nets alone, in corridors over their pins, after a session that
# finds the router's access points
$(ROUTE)/8_2_trunk.odb: $(ROUTE)/8_global_route.odb flow/trunk_route.tcl flow/trunk_stacks.tcl \
                        flow/trunk_mend.tcl flow/common.tcl flow/config.mk
	TRUNK_STEP=access $(OPENROAD) -log $(ROUTE)/8_1_access.log flow/trunk_route.tcl
	TRUNK_STEP=route $(OPENROAD) -log $(ROUTE)/8_2_trunk.log flow/trunk_route.tcl
	$(call trunk_mend_recipe)
	TRUNK_STEP=check $(OPENROAD) -log $(ROUTE)/8_2_trunk_check.log flow/trunk_route.tcl

# Rounds of flow/trunk_mend.tcl on $(ROUTE)/8_2_trunk.odb, each after the
# router's checker on the database as it stands and each in a session of its
# own, until one finds nothing to mend or leaves a net unrouted (then its
# database is not written); the database before the first round is kept as
# 8_2_trunk_unmended.odb.
define trunk_mend_recipe
	rm -f $(ROUTE)/reports/trunk_mend.rpt
	cp $(ROUTE)/8_2_trunk.odb $(ROUTE)/8_2_trunk_unmended.odb
	@for round in $$(seq $(TRUNK_MEND_ROUNDS)); do \
	  TRUNK_STEP=mend_check $(OPENROAD) -log $(ROUTE)/8_2_trunk_mend_check$$round.log flow/trunk_route.tcl || exit 1; \
	  $(OPENROAD) -log $(ROUTE)/8_2_trunk_mend$$round.log flow/trunk_mend.tcl || exit 1; \
	  if tail -n 1 $(ROUTE)/reports/trunk_mend.rpt | grep -Eq '^(mended_nets +0|unrouted_nets +[0-9]+)$$'; then break; fi; \
	done
endef

$(ROUTE)/9_route.odb: $(ROUTE)/8_2_trunk.odb flow/detail_route.tcl flow/signal_mend.tcl flow/common.tcl
	$(OPENROAD) -log $(ROUTE)/9_route.log flow/detail_route.tcl
	$(call signal_mend_recipe,$(ROUTE)/9_route.odb,9_route)

# Rounds of flow/signal_mend.tcl on a routed database $(1): the router's
# checker, and while it finds a marker between the trunk and another net,
# or a clock leaf net above the leaf layers, that net routed again; each step in a session of its own, logs named
# $(2)_mend_*. The database before the first route is kept as
# $(2)_unmended.odb. The last check's count stands in
# reports/$(2)_signal_mend.rpt.
define signal_mend_recipe
	rm -f $(dir $(1))reports/$(2)_signal_mend.rpt
	@for round in $$(seq $(SIGNAL_MEND_ROUNDS)); do \
	  MEND_DB=$(1) MEND_TAG=$(2) MEND_STEP=check $(OPENROAD) -log $(dir $(1))$(2)_mend_check$$round.log flow/signal_mend.tcl || exit 1; \
	  if tail -n 1 $(dir $(1))reports/$(2)_signal_mend.rpt | grep -Eq '^nets_to_mend +0$$'; then exit 0; fi; \
	  if [ $$round -eq 1 ]; then cp $(1) $(dir $(1))$(2)_unmended.odb; fi; \
	  MEND_DB=$(1) MEND_TAG=$(2) MEND_STEP=route $(OPENROAD) -log $(dir $(1))$(2)_mend_route$$round.log flow/signal_mend.tcl || exit 1; \
	done; \
	MEND_DB=$(1) MEND_TAG=$(2) MEND_STEP=check $(OPENROAD) -log $(dir $(1))$(2)_mend_check_last.log flow/signal_mend.tcl
endef

# ----------------------------------------------------------------------------
# Slew ECO on the routed database
# ----------------------------------------------------------------------------
# The routed database is extracted in a session of its own; repair_design
# then mends what the extraction reads over the limits, only new and resized
# cells move, and only their nets and their neighbours' are routed again.
# With no miss the database passes through unchanged.
export ECO_SLEW_MARGIN    = 10
export ECO_SETUP_MARGIN   = 5
export ECO_ROUTE_ATTEMPTS = 6

eco: $(ROUTE)/9_1_eco.odb

$(ROUTE)/9_1_eco.odb: $(ROUTE)/9_route.odb flow/eco.tcl flow/eco_route.tcl flow/eco_swap.tcl \
                      flow/signal_mend.tcl flow/common.tcl
	$(OPENROAD) -log $(ROUTE)/9_1_eco.log flow/eco.tcl
	$(call signal_mend_recipe,$(ROUTE)/9_1_eco.odb,9_1_eco)

# ----------------------------------------------------------------------------
# Final views and GDS
# ----------------------------------------------------------------------------
final: $(FINAL)/$(DESIGN_NAME).odb

# final.tcl writes the .def and .v beside the .odb.
$(FINAL)/$(DESIGN_NAME).odb: $(ROUTE)/9_1_eco.odb flow/final.tcl flow/common.tcl flow/config.mk \
                             $(SDC_FILE) $(ROUTE)/settings
	@mkdir -p $(FINAL)
	$(OPENROAD) -log $(FINAL)/final.log flow/final.tcl

gds: $(FINAL)/$(DESIGN_NAME).gds

$(FINAL)/$(DESIGN_NAME).gds: $(FINAL)/$(DESIGN_NAME).odb flow/stream_gds.py
	@$(STREAM_GDS) --def $(FINAL)/$(DESIGN_NAME).def --out $@ > $(FINAL)/stream_gds.log 2>&1; \
	  status=$$?; cat $(FINAL)/stream_gds.log; exit $$status

# Both known-bad streams must be refused: one without the technology LEF,
# which loses the router's vias, and one without the first cell library.
gds_fault: $(FINAL)/$(DESIGN_NAME).odb
	@for fault in lost-vias missing-cells; do \
	  $(STREAM_GDS) --def $(FINAL)/$(DESIGN_NAME).def --out $(FINAL)/fault_$$fault.gds \
	    --fault $$fault > $(FINAL)/stream_gds_$$fault.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|stream_gds)' $(FINAL)/stream_gds_$$fault.log | head -5; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL' $(FINAL)/stream_gds_$$fault.log \
	     && [ ! -e $(FINAL)/fault_$$fault.gds ]; then \
	    echo "gds_fault: the $$fault stream was refused"; \
	  else echo "gds_fault: exit status $$status, the $$fault stream was not refused"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every script runs even when an earlier one fails. The target fails at the
# end if any of them, or the sign-off run, failed. The block's own draw is
# the power check again without the SRAM adder of the drop analysis.
signoff: $(SYNTH_NETLIST) $(FINAL)/$(DESIGN_NAME).gds
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$script $(SIGNOFF_SCRIPT_VARS) > $(SIGNOFF_LOGS)/$$script.log 2>&1; then \
	    echo "PASS $$script"; \
	  else \
	    echo "FAIL $$script, log $(SIGNOFF_LOGS)/$$script.log"; failed="$$failed $$script"; \
	  fi; \
	done; \
	if signoff run signoff/replay_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOGS)/signoff.log 2>&1; then \
	  echo "PASS signoff run, report $(SIGNOFF_OUT)"; \
	else \
	  echo "FAIL signoff run, log $(SIGNOFF_LOGS)/signoff.log"; failed="$$failed signoff_run"; \
	fi; \
	tail -n 20 $(SIGNOFF_LOGS)/signoff.log; \
	if signoff run signoff/replay_engine.toml $(SIGNOFF_FLAGS) --only power -D sram_power=draw --out $(SIGNOFF_DRAW) \
	     > $(SIGNOFF_LOGS)/signoff_draw.log 2>&1; then \
	  echo "PASS signoff power without the SRAM adder, report $(SIGNOFF_DRAW)"; \
	else \
	  echo "FAIL signoff power without the SRAM adder, log $(SIGNOFF_LOGS)/signoff_draw.log"; failed="$$failed signoff_draw"; \
	fi; \
	grep -E '^(PASS|FAIL) +power|^figures' $(SIGNOFF_LOGS)/signoff_draw.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every script and the sign-off run passed"

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
clean_route:
	rm -rf $(ROUTE)

clean_final:
	rm -rf $(FINAL)

.DEFAULT_GOAL := $(route_default_goal)
