# ============================================================================
# place.tcl : timing-driven placement, repair and legalization
# ============================================================================

source flow/common.tcl

read_checkpoint $::env(BUILD_DIR)/place/4_scan.odb
set reports $::env(BUILD_DIR)/place/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Constraints and parasitics estimate
# ----------------------------------------------------------------------------
read_timing_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------------
check_unconstrained_endpoints
check_macros_legal
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
foreach tie_pin $::env(TIE_PINS) {
  repair_tie_fanout -separation 1.0 $tie_pin
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

source flow/scan_stitch.tcl

write_db $::env(BUILD_DIR)/place/5_global.odb
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
  exit
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# Setup repair on ideal clocks
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) \
  -max_buffer_percent $::env(PLACE_MAX_BUFFER_PERCENT) \
  -max_utilization $::env(PLACE_MAX_UTILIZATION)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_place_summary $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/setup_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/setup_worst.rpt
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/setup_worst_func.rpt
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $::env(BUILD_DIR)/place/6_place.odb
write_def $::env(BUILD_DIR)/place/6_place.def
