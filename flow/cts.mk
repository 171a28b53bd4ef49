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
export FF_LIB_FILES          = $(subst _SS_nldm_,_FF_nldm_,$(SS_LIB_FILES))

# Clock wire estimate, and its capacitance in fF/um for tree sizing
export CTS_WIRE_LAYER        = M5
export CTS_WIRE_CAP          = 0.172

# Tree buffers by load in fF: up to 20, up to 30, above. All three have the
# same 2.34 fF input, so a larger one costs the stage above nothing.
export CTS_BUFFERS           = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_BUFFER_LOADS      = 20 30
export CTS_TRUNK_BUFFER      = BUFx24_ASAP7_75t_SL
export CTS_PORT_BUFFER       = BUFx24_ASAP7_75t_SL
export CTS_SRAM_BUFFER       = BUFx16f_ASAP7_75t_SL

# A tree net estimated longer than this (um) takes at least BUFx16f. In run
# R7 the BUFx12f nets of 87 to 108 um read 26 to 30 ps at the driver and up
# to 48.7 ps at the far load. BUFx24 is kept off such nets below 30 fF,
# because it is 3 ps slower than BUFx16f at 20 fF.
export CTS_LONG_WIRE         = 60
export CTS_LONG_WIRE_BUFFER  = BUFx16f_ASAP7_75t_SL

# A branch with a single load only delays its subtree to the depth of the
# others. A small buffer there comes closer to a loaded stage's delay.
export CTS_PAD_BUFFER        = BUFx4_ASAP7_75t_SL

# Gate buffers by load in fF: up to 6, 16, above. A clock gate counts as one
# buffer stage. The ICGx1 output reaches 41.7 ps, the 45 ps limit over the
# late clock derate of 1.08, at about 2.6 fF. A gate buffer therefore
# presents at most 1.25 fF, and BUFx12 (1.20 fF) stands in for BUFx12f and
# up (2.34 fF).
export CTS_GATE_BUFFERS      = BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_GATE_BUFFER_LOADS = 6 16
export CTS_GATE_INPUT_CAP    = 1.25
export CTS_GATE_STAGES       = 1
# Least distance in x or in y between register clock gates, in um
# (flow/cts.tcl, gates apart)
export CTS_GATE_APART        = 3

# Clock sinks other than clock gates and SRAMs
export CTS_REGISTER_CELLS    = ^(DFF|SDF|DHL|DLL)

# Least distance in x or in y between tree buffers, in um (flow/cts.tcl,
# buffers apart)
export CTS_BUFFER_APART      = 1

# Leaf clusters and branches: fanout, load in fF, half perimeter in um
export CTS_LEAF_SINKS        = 20
export CTS_LEAF_LOAD         = 20
export CTS_LEAF_SPAN         = 30
export CTS_BRANCH_LOADS      = 8
export CTS_BRANCH_LOAD       = 26
export CTS_BRANCH_SPAN       = 100
# A root of the deepest regions farther than this (um) from the trunk line
# moves halfway to it (flow/cts.tcl, far roots)
export CTS_ROOT_OFF_TRUNK    = 25

# Regions, trunk taps and trunk repeater spacing in um
export CTS_WEST_COLUMNS      = 2
export CTS_WEST_ROWS         = 2
export CTS_TRUNK_TAPS        = 3
export CTS_TRUNK_SPAN        = 90

# Clock slew repair, in ps below CLOCK_SLEW_LIMIT. With 3 the routed tree
# of run R2 read up to 47.2 ps on six clock pins against the 45 ps limit.
export CTS_SLEW_BUFFERS      = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
                               BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_SLEW_MARGIN       = 8

# Timing repair margins in ps
export CTS_SETUP_MARGIN      = 0
export CTS_HOLD_MARGIN       = 15

# Scan chains reordered after the tree, leaves grouped in arrival bands (ps)
export SCAN_REORDER_BAND     = 30

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
export CLOCK_LATENCY_LIMIT   = 350
export CLOCK_SLEW_LIMIT      = 45
export CLOCK_TRUNK_LAYERS    = M6 M7
export CLOCK_LEAF_LAYERS     = M2 M3 M4 M5

CLOCK_REPORT = openroad -exit -no_init -threads $(NUM_THREADS) scripts/clock_report.tcl

.PHONY: cts cts_tree clock_report clock_report_cts clock_report_global clock_report_fault \
        clock_report_layer_fault clock_report_leaf_fault clock_report_pin_access_fault clean_cts \
        scan_reorder_fault

CTS_INPUTS = $(BUILD_DIR)/place/6_place.odb flow/cts.tcl flow/cts.mk $(FLOW_TCL) \
             $(SDC_FILE) constraints/automotive.tcl

cts: $(CTS_DIR)/7_2_trunk.odb
cts_tree: $(CTS_DIR)/7_1_tree.odb

$(CTS_DIR)/7_1_tree.odb: $(CTS_INPUTS)
	@mkdir -p $(CTS_DIR)
	CTS_STEP=tree $(OPENROAD) -log $(CTS_DIR)/7_1_tree.log flow/cts.tcl

$(CTS_DIR)/7_cts.odb: $(CTS_DIR)/7_1_tree.odb flow/scan_reorder.tcl
	CTS_STEP=repair $(OPENROAD) -log $(CTS_DIR)/7_cts.log flow/cts.tcl

# Trunk cells on sites with a clear via stack from each router access point,
# then up to three check passes, each in a session of its own, that plan the
# stacks as the trunk route does and move a cell with a pin left without one.
# The stage keeps the last pass's count, which the trunk route reads again.
TRUNK_CHECK_PASSES = 3

$(CTS_DIR)/7_2_trunk.odb: $(CTS_DIR)/7_cts.odb flow/trunk.tcl flow/trunk_stacks.tcl $(FLOW_TCL)
	TRUNK_PASS=place $(OPENROAD) -log $(CTS_DIR)/7_2_trunk.log flow/trunk.tcl
	@for pass in $$(seq $(TRUNK_CHECK_PASSES)); do \
	  TRUNK_PASS=check $(OPENROAD) -log $(CTS_DIR)/7_2_trunk_check$$pass.log flow/trunk.tcl || exit 1; \
	  if grep -Eq '^pins_without_stack +0$$' $(CTS_DIR)/reports/trunk_check.rpt; then break; fi; \
	done

# On the routed database with its extracted parasitics, as sign-off runs it
clock_report: $(BUILD_DIR)/final/$(DESIGN_NAME).odb
	CLOCK_REPORT_DB=$(BUILD_DIR)/final/$(DESIGN_NAME).odb \
	CLOCK_REPORT_SPEF=$(BUILD_DIR)/final/$(DESIGN_NAME).spef CLOCK_REPORT_ROUTED=1 \
	  $(CLOCK_REPORT) > $(BUILD_DIR)/final/clock_report.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/final/clock_report.log; exit $$status

# After the clock tree, on placement estimates, without the layer check
clock_report_cts: $(CTS_DIR)/7_2_trunk.odb
	CLOCK_REPORT_DB=$(CTS_DIR)/7_2_trunk.odb \
	  $(CLOCK_REPORT) > $(CTS_DIR)/clock_report.log 2>&1; \
	  status=$$?; cat $(CTS_DIR)/clock_report.log; exit $$status

# After global route, on its guides, for both parasitics and trunk layers
clock_report_global: $(BUILD_DIR)/route/8_global_route.odb
	CLOCK_REPORT_DB=$(BUILD_DIR)/route/8_global_route.odb \
	  $(CLOCK_REPORT) > $(BUILD_DIR)/route/clock_report.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/route/clock_report.log; exit $$status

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

# The report must refuse the routed leaves with their longest segment moved
# to M6.
clock_report_leaf_fault: $(BUILD_DIR)/final/$(DESIGN_NAME).odb
	@CLOCK_REPORT_DB=$(BUILD_DIR)/final/$(DESIGN_NAME).odb \
	CLOCK_REPORT_SPEF=$(BUILD_DIR)/final/$(DESIGN_NAME).spef CLOCK_REPORT_ROUTED=1 \
	CLOCK_REPORT_FAULT=leaf_layer \
	  $(CLOCK_REPORT) > $(BUILD_DIR)/final/clock_report_leaf_fault.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|fault)' $(BUILD_DIR)/final/clock_report_leaf_fault.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL leaf layers' $(BUILD_DIR)/final/clock_report_leaf_fault.log; then \
	    echo "clock_report_leaf_fault: the moved leaf segment was refused"; \
	  else echo "clock_report_leaf_fault: exit status $$status, the moved leaf segment was not refused"; exit 1; fi

# The report must refuse a trunk pin access segment one manufacturing grid
# longer than the kit's via stack needs.
clock_report_pin_access_fault: $(BUILD_DIR)/final/$(DESIGN_NAME).odb
	@CLOCK_REPORT_DB=$(BUILD_DIR)/final/$(DESIGN_NAME).odb \
	CLOCK_REPORT_SPEF=$(BUILD_DIR)/final/$(DESIGN_NAME).spef CLOCK_REPORT_ROUTED=1 \
	CLOCK_REPORT_FAULT=pin_access \
	  $(CLOCK_REPORT) > $(BUILD_DIR)/final/clock_report_pin_access_fault.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|fault)|\(fault\)$$' $(BUILD_DIR)/final/clock_report_pin_access_fault.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL trunk layers' $(BUILD_DIR)/final/clock_report_pin_access_fault.log \
	     && grep -q '(fault)$$' $(BUILD_DIR)/final/clock_report_pin_access_fault.log; then \
	    echo "clock_report_pin_access_fault: the stretched pin access segment was refused"; \
	  else echo "clock_report_pin_access_fault: exit status $$status, the stretched pin access segment was not refused"; exit 1; fi

# The reorder must stop on a lost, a duplicated and a clock-mixed flop, and
# on an open scan input. It runs on the tree database, before any reorder.
scan_reorder_fault: $(CTS_DIR)/7_1_tree.odb flow/scan_reorder.tcl
	@mkdir -p $(CTS_DIR)/scan_reorder_fault
	@printf '%s\n' 'source flow/common.tcl' 'read_db $(CTS_DIR)/7_1_tree.odb' 'read_kit_corners' \
	  'set ::clock_tree_built 1' 'read_timing_constraints $$::env(SDC_FILE)' \
	  'source $$::env(SET_RC_TCL)' 'set_wire_rc -clock -layer $$::env(CTS_WIRE_LAYER)' \
	  'estimate_parasitics -placement' 'source flow/scan_reorder.tcl' \
	  > $(CTS_DIR)/scan_reorder_fault/reorder.tcl
	@for fault in lose:FLW-0092 duplicate:FLW-0092 mix:FLW-0091 open_si:FLW-0093; do \
	  log=$(CTS_DIR)/scan_reorder_fault/$${fault%%:*}.log; \
	  SCAN_REORDER_FAULT=$${fault%%:*} BUILD_DIR=$(CTS_DIR)/scan_reorder_fault \
	    SCAN_CHAIN_FILE=$(CTS_DIR)/scan_reorder_fault/scan_chains.txt \
	    $(OPENROAD) $(CTS_DIR)/scan_reorder_fault/reorder.tcl > $$log 2>&1; \
	  status=$$?; grep -E 'fault|FLW-009' $$log; \
	  if [ $$status -ne 0 ] && grep -q "$${fault##*:}" $$log; then \
	    echo "scan_reorder_fault: $${fault%%:*} stopped the reorder"; \
	  else echo "scan_reorder_fault: $${fault%%:*} was not stopped (exit status $$status)"; exit 1; fi; \
	done

clean_cts:
	rm -rf $(CTS_DIR)

.DEFAULT_GOAL := $(cts_default_goal)
