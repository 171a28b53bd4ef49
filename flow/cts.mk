# ============================================================================
# cts.mk : clock tree stage and clock report targets
# ============================================================================

# Keeps the including Makefile's first target as the default goal
cts_default_goal := $(.DEFAULT_GOAL)

CTS_DIR = $(BUILD_DIR)/cts

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Fast corner for hold repair, with the SRAM's one typical view
export FF_LIB_FILES         = $(subst _SS_nldm_,_FF_nldm_,$(SS_LIB_FILES))

# Clock wire estimate
export CTS_WIRE_LAYER       = M5

# Tree, port and SRAM leaf buffers
export CTS_BUFFER           = BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_SL
export CTS_PORT_BUFFER      = BUFx24_ASAP7_75t_SL
export CTS_SRAM_BUFFER      = BUFx12f_ASAP7_75t_SL
export CTS_ARGS             =

# Clock slew repair, in ps below CLOCK_SLEW_LIMIT
export CTS_SLEW_BUFFERS     = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_SLEW_MARGIN      = 3

# Timing repair margins in ps
export CTS_SETUP_MARGIN     = 0
export CTS_HOLD_MARGIN      = 15

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
export CLOCK_LATENCY_LIMIT  = 350
export CLOCK_SLEW_LIMIT     = 45
export CLOCK_TRUNK_LAYERS   = M6 M7
export CLOCK_LEAF_LAYERS    = M2 M3 M4 M5

CLOCK_REPORT = openroad -exit -no_init -threads $(NUM_THREADS) scripts/clock_report.tcl

.PHONY: cts cts_tree clock_report clock_report_cts clock_report_fault clock_report_layer_fault clean_cts

CTS_INPUTS = $(BUILD_DIR)/place/6_place.odb flow/cts.tcl flow/cts.mk $(FLOW_TCL) \
             $(SDC_FILE) constraints/automotive.tcl

cts: $(CTS_DIR)/7_cts.odb

$(CTS_DIR)/7_cts.odb: $(CTS_INPUTS)
	@mkdir -p $(CTS_DIR)
	$(OPENROAD) -log $(CTS_DIR)/7_cts.log flow/cts.tcl

# The trees and clock slew repair only, the first half of cts.tcl
cts_tree: $(CTS_INPUTS)
	@mkdir -p $(CTS_DIR)
	STOP_AFTER_TREE=1 $(OPENROAD) -log $(CTS_DIR)/7_1_tree.log flow/cts.tcl

# On the routed database with its extracted parasitics, as sign-off runs it
clock_report: $(BUILD_DIR)/final/$(DESIGN_NAME).odb
	CLOCK_REPORT_DB=$(BUILD_DIR)/final/$(DESIGN_NAME).odb \
	CLOCK_REPORT_SPEF=$(BUILD_DIR)/final/$(DESIGN_NAME).spef CLOCK_REPORT_ROUTED=1 \
	  $(CLOCK_REPORT) > $(BUILD_DIR)/final/clock_report.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/final/clock_report.log; exit $$status

# After the clock tree, on placement estimates, without the layer check
clock_report_cts: $(CTS_DIR)/7_cts.odb
	CLOCK_REPORT_DB=$(CTS_DIR)/7_cts.odb \
	  $(CLOCK_REPORT) > $(CTS_DIR)/clock_report.log 2>&1; \
	  status=$$?; cat $(CTS_DIR)/clock_report.log; exit $$status

# The report must refuse the tree against a 100 ps latency limit.
clock_report_fault: $(CTS_DIR)/7_cts.odb
	@CLOCK_REPORT_DB=$(CTS_DIR)/7_cts.odb CLOCK_LATENCY_LIMIT=100 \
	  $(CLOCK_REPORT) > $(CTS_DIR)/clock_report_fault.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CTS_DIR)/clock_report_fault.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL latency' $(CTS_DIR)/clock_report_fault.log; then \
	    echo "clock_report_fault: the 100 ps limit was refused"; \
	  else echo "clock_report_fault: exit status $$status, the 100 ps limit was not refused"; exit 1; fi

# The report must refuse the routed trunk with its longest segment moved to M5.
clock_report_layer_fault: $(BUILD_DIR)/final/$(DESIGN_NAME).odb
	@CLOCK_REPORT_DB=$(BUILD_DIR)/final/$(DESIGN_NAME).odb \
	CLOCK_REPORT_SPEF=$(BUILD_DIR)/final/$(DESIGN_NAME).spef CLOCK_REPORT_ROUTED=1 \
	CLOCK_REPORT_FAULT=trunk_layer \
	  $(CLOCK_REPORT) > $(BUILD_DIR)/final/clock_report_layer_fault.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|fault)' $(BUILD_DIR)/final/clock_report_layer_fault.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL trunk layers' $(BUILD_DIR)/final/clock_report_layer_fault.log; then \
	    echo "clock_report_layer_fault: the moved trunk segment was refused"; \
	  else echo "clock_report_layer_fault: exit status $$status, the moved trunk segment was not refused"; exit 1; fi

clean_cts:
	rm -rf $(CTS_DIR)

.DEFAULT_GOAL := $(cts_default_goal)
