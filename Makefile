# ============================================================================
# Makefile : replay_engine build from RTL to placement
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/config.mk
include flow/synth.mk
-include model/model.mk
-include flow/cts.mk
-include flow/route.mk
-include flow/trial.mk
-include flow/handoff.mk

OPENROAD   = openroad -exit -no_init -threads $(NUM_THREADS)
PYTHON     = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOORPLAN  = $(BUILD_DIR)/floorplan
PLACE      = $(BUILD_DIR)/place
FLOW_TCL   = flow/common.tcl flow/config.mk

.PHONY: all floorplan pdn scan global_place place route_estimate picture check_floorplan \
        check_floorplan_fault check_slvt_fault clean_floorplan clean_place
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: place check_floorplan

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
floorplan: $(FLOORPLAN)/2_floorplan.odb
pdn: $(FLOORPLAN)/3_pdn.odb

$(FLOORPLAN)/2_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_TCL)
	@mkdir -p $(FLOORPLAN)
	$(OPENROAD) -log $(FLOORPLAN)/2_floorplan.log flow/floorplan.tcl

$(FLOORPLAN)/3_pdn.odb: $(FLOORPLAN)/2_floorplan.odb flow/pdn.tcl $(FLOW_TCL)
	$(OPENROAD) -log $(FLOORPLAN)/3_pdn.log flow/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flip-flops and placement
# ----------------------------------------------------------------------------
scan: $(PLACE)/4_scan.odb
place: $(PLACE)/6_place.odb picture

$(PLACE)/4_scan.odb: $(FLOORPLAN)/3_pdn.odb flow/scan_swap.tcl $(FLOW_TCL)
	@mkdir -p $(PLACE)
	$(OPENROAD) -log $(PLACE)/4_scan.log flow/scan_swap.tcl

# Global placement and the entry checks run in the first half of place.tcl;
# global_place stops there.
global_place: $(PLACE)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_FILE) constraints/automotive.tcl
	STOP_AFTER_GLOBAL=1 $(OPENROAD) -log $(PLACE)/5_global.log flow/place.tcl

$(PLACE)/6_place.odb: $(PLACE)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl $(SDC_FILE) constraints/automotive.tcl
	$(OPENROAD) -log $(PLACE)/6_place.log flow/place.tcl

# Congestion after placement, outside the CI run
route_estimate: $(PLACE)/6_place.odb flow/route_estimate.tcl
	$(OPENROAD) -log $(PLACE)/route_estimate.log flow/route_estimate.tcl

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
picture: $(PLACE)/layout.png

$(PLACE)/layout.png: $(PLACE)/6_place.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $(PLACE)/6_place.def $@ \
	  --small $(PLACE)/layout_small.png --macro $(SRAM_MASTER)
	cp $(PLACE)/layout_small.png runs/place_layout.png

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# CHECK_DB names a later database, such as the final one, in place of the
# placed one.
CHECK_DB ?= $(PLACE)/6_place.odb

check_floorplan: $(CHECK_DB)
	openroad -exit -no_init -python scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN)/2_floorplan.odb --placed $(CHECK_DB)

# The check must refuse the placed design against an SLVT limit of 1%.
check_slvt_fault: $(PLACE)/6_place.odb
	@openroad -exit -no_init -python scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN)/2_floorplan.odb --placed $(PLACE)/6_place.odb \
	  --slvt-max 1 > $(PLACE)/check_slvt_fault.log 2>&1; \
	  status=$$?; grep -E '^FAIL' $(PLACE)/check_slvt_fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL slvt share' $(PLACE)/check_slvt_fault.log; then \
	    echo "check_slvt_fault: the 1% SLVT limit was refused"; \
	  else echo "check_slvt_fault: exit status $$status, the 1% SLVT limit was not refused"; exit 1; fi

# The check must refuse the placed database with one SRAM turned to R180.
check_floorplan_fault: $(PLACE)/6_place.odb
	@openroad -exit -no_init -python scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN)/2_floorplan.odb --placed $(PLACE)/6_place.odb \
	  --turn-one-sram R180 > $(PLACE)/check_floorplan_fault.log 2>&1; \
	  status=$$?; grep -E '^(turned|FAIL|     )' $(PLACE)/check_floorplan_fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL sram placement' $(PLACE)/check_floorplan_fault.log; then \
	    echo "check_floorplan_fault: the turned SRAM was refused"; \
	  else echo "check_floorplan_fault: exit status $$status, the turned SRAM was not refused"; exit 1; fi

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
.PHONY: scan_flush scan_flush_fault scan_stitch_fault

SCAN_FLUSH_ODB ?= $(PLACE)/6_place.odb

scan_flush: $(SCAN_FLUSH_ODB) scripts/scan_flush.py tb/scan/scan_flush_tb.sv tb/scan/asap7_icg.sv
	$(PYTHON) scripts/scan_flush.py --odb $(SCAN_FLUSH_ODB) --chains $(SCAN_CHAIN_FILE) \
	  --work $(dir $(SCAN_FLUSH_ODB))scan_flush --threads $(NUM_THREADS)

# The flush must fail on chain 3 alone once one of its scan inputs is opened.
# CI runs it on the global placement.
SCAN_FAULT_ODB ?= $(PLACE)/6_place.odb

scan_flush_fault: $(SCAN_FAULT_ODB) scripts/scan_flush.py tb/scan/scan_flush_tb.sv tb/scan/asap7_icg.sv
	@$(PYTHON) scripts/scan_flush.py --odb $(SCAN_FAULT_ODB) --chains $(SCAN_CHAIN_FILE) \
	  --work $(PLACE)/scan_flush_fault --threads $(NUM_THREADS) --fault-chain 3 \
	  > $(PLACE)/scan_flush_fault.log 2>&1; \
	  status=$$?; grep -E '^(fault|PASS|FAIL|scan_flush)' $(PLACE)/scan_flush_fault.log; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL chain' $(PLACE)/scan_flush_fault.log)" = 1 ] \
	     && grep -q '^FAIL chain 3:' $(PLACE)/scan_flush_fault.log; then \
	    echo "scan_flush_fault: the open scan input was caught on chain 3"; \
	  else echo "scan_flush_fault: exit status $$status, the open scan input was not caught on chain 3 alone"; exit 1; fi

# ----------------------------------------------------------------------------
# Stitch checks
# ----------------------------------------------------------------------------
# The stitch must stop on a chain that mixes clocks and on an open scan input.
# It runs on the unplaced scan database, since the placed one is stitched.
scan_stitch_fault: $(PLACE)/4_scan.odb flow/scan_stitch.tcl
	@mkdir -p $(PLACE)/scan_stitch_fault
	@printf 'source flow/common.tcl\nread_checkpoint %s\nsource flow/scan_stitch.tcl\n' \
	  $(PLACE)/4_scan.odb > $(PLACE)/scan_stitch_fault/stitch.tcl
	@for fault in mix:FLW-0081 open_si:FLW-0080; do \
	  log=$(PLACE)/scan_stitch_fault/$${fault%%:*}.log; \
	  SCAN_STITCH_FAULT=$${fault%%:*} BUILD_DIR=$(PLACE)/scan_stitch_fault \
	    SCAN_CHAIN_FILE=$(PLACE)/scan_stitch_fault/scan_chains.txt \
	    $(OPENROAD) $(PLACE)/scan_stitch_fault/stitch.tcl > $$log 2>&1; \
	  status=$$?; grep -E 'fault,|FLW-008' $$log; \
	  if [ $$status -ne 0 ] && grep -q "$${fault##*:}" $$log; then \
	    echo "scan_stitch_fault: $${fault%%:*} stopped the stitch"; \
	  else echo "scan_stitch_fault: $${fault%%:*} was not stopped (exit status $$status)"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Four-state reset simulation and bump feed points
# ----------------------------------------------------------------------------
.PHONY: reset_sim reset_sim_fault reset_sim_netlist power_sources

reset_sim:
	scripts/reset_sim.sh --out $(BUILD_DIR)/reset_sim

reset_sim_netlist: $(SYNTH_NETLIST)
	scripts/reset_sim.sh --netlist $(SYNTH_NETLIST) --out $(BUILD_DIR)/reset_sim_netlist

# A copy of context_control without the reset of ack_q must fail on ctx_ack.
reset_sim_fault:
	@mkdir -p $(BUILD_DIR)
	@scripts/reset_sim.sh --fault --out $(BUILD_DIR)/reset_sim_fault > $(BUILD_DIR)/reset_sim_fault.log 2>&1; \
	  status=$$?; grep -E '^(fault|ctx_ack|reset_sim: (PASS|FAIL))' $(BUILD_DIR)/reset_sim_fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^ctx_ack *FAIL' $(BUILD_DIR)/reset_sim_fault.log; then \
	    echo "reset_sim_fault: the unreset acknowledge register was found"; \
	  else echo "reset_sim_fault: exit status $$status, the unreset acknowledge register was not found"; exit 1; fi

power_sources: $(FLOORPLAN)/3_pdn.odb scripts/bump_sources.py
	openroad -exit -no_init -python scripts/bump_sources.py --odb $(FLOORPLAN)/3_pdn.odb \
	  --out signoff/power_sources.toml --table

# ----------------------------------------------------------------------------
# Register port under core resets
# ----------------------------------------------------------------------------
.PHONY: reg_port_bench reg_port_bench_fault

REG_PORT_BENCH = tb/unit/reg_port_reset_tb.sv rtl/sync_cell.sv rtl/reset_sync.sv

reg_port_bench:
	@rm -rf $(BUILD_DIR)/reg_port_bench && mkdir -p $(BUILD_DIR)/reg_port_bench
	iverilog -g2012 -s reg_port_reset_tb -o $(BUILD_DIR)/reg_port_bench/bench.vvp $(REG_PORT_BENCH) rtl/reg_port.sv
	@vvp -n $(BUILD_DIR)/reg_port_bench/bench.vvp > $(BUILD_DIR)/reg_port_bench/bench.log 2>&1; \
	  grep -E '^(BENCH|[0-9]+ of [0-9]+ cases)' $(BUILD_DIR)/reg_port_bench/bench.log; \
	  [ "$$(tail -n 1 $(BUILD_DIR)/reg_port_bench/bench.log)" = "BENCH PASS" ]

# Release 1.4's reg_port, rebuilt from the mended one by the sed script, must
# hang in the bench.
reg_port_bench_fault:
	@rm -rf $(BUILD_DIR)/reg_port_bench_fault && mkdir -p $(BUILD_DIR)/reg_port_bench_fault
	@sed -f tests/cases/reg_port_release_1_4.sed rtl/reg_port.sv > $(BUILD_DIR)/reg_port_bench_fault/reg_port.sv
	@grep -q 'core_rst_n & side_rst_n' $(BUILD_DIR)/reg_port_bench_fault/reg_port.sv || \
	  { echo "reg_port_bench_fault: the fault case does not apply to rtl/reg_port.sv"; exit 1; }
	iverilog -g2012 -s reg_port_reset_tb -o $(BUILD_DIR)/reg_port_bench_fault/bench.vvp $(REG_PORT_BENCH) \
	  $(BUILD_DIR)/reg_port_bench_fault/reg_port.sv
	@vvp -n $(BUILD_DIR)/reg_port_bench_fault/bench.vvp > $(BUILD_DIR)/reg_port_bench_fault/bench.log 2>&1; \
	  log=$(BUILD_DIR)/reg_port_bench_fault/bench.log; grep -E '^(BENCH|[0-9]+ of [0-9]+ cases)' $$log; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -q '^BENCH FAIL case reset_in_access_split_taken: no reg_ack' $$log; then \
	    echo "reg_port_bench_fault: the hang of release 1.4's register port was found"; \
	  else echo "reg_port_bench_fault: the hang of release 1.4's register port was not found"; exit 1; fi

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
clean_floorplan:
	rm -rf $(FLOORPLAN)

clean_place:
	rm -rf $(PLACE)

# ----------------------------------------------------------------------------
# Any OpenROAD script with the flow's settings, for inspection
# ----------------------------------------------------------------------------
.PHONY: run_script
run_script:
	$(OPENROAD) $(SCRIPT)

# Trial of the trunk layers: the trunk nets of the ECO's routed database
# routed again alone (TRUNK_REROUTE_LAYERS narrows the router's range);
# results in build/trunk_reroute, for the clock report. Not in make signoff.
.PHONY: trunk_reroute
trunk_reroute: $(BUILD_DIR)/route/9_1_eco.odb scripts/trunk_reroute.tcl
	$(OPENROAD) scripts/trunk_reroute.tcl

# Placement picture of the final database, cells coloured by unit
PICTURE_TITLE ?= final placement (build/final/$(DESIGN_NAME).odb)

route_picture: $(BUILD_DIR)/final/$(DESIGN_NAME).odb scripts/unit_picture.py
	openroad -exit -no_init -threads 1 -python scripts/unit_picture.py --odb $< \
	  --png $(BUILD_DIR)/final/route_layout.png --title "$(PICTURE_TITLE)"
