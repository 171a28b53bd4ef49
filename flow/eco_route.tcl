# ============================================================================
# eco_route.tcl : detailed route and timing of the ECO
# ============================================================================

source flow/common.tcl

set route $::env(BUILD_DIR)/route
set reports $route/eco_reports

# The first route reads the repaired database, and a second one the
# database after threshold swaps (eco_swap.tcl).
if {[info exists ::env(ECO_ROUTE_INPUT)]} {
  read_db $::env(ECO_ROUTE_INPUT)
} else {
  read_db $route/9_1_eco_unrouted.odb
}
read_kit_corners
route_setup

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set violations [held_detailed_route $reports/route_drc.rpt]

check_antennas -report_file $reports/antenna.rpt
set antennas [ant::antenna_violation_count]
set unrouted [unrouted_net_count]

set summary [open $reports/route_result.rpt w]
summary_line $summary drc_violations $violations
summary_line $summary antenna_violations $antennas
summary_line $summary unrouted_nets $unrouted
close $summary
puts [exec cat $reports/route_result.rpt]

if {$violations > 0 || $unrouted > 0} {
  exit
}
write_db $route/9_1_eco_routed.odb

# ----------------------------------------------------------------------------
# Extracted timing after the change
# ----------------------------------------------------------------------------
# Extraction comes after write_db, since it rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $route/9_1_eco.spef
read_spef_corners $route/9_1_eco.spef

report_check_types -max_slew -max_capacitance -violators > $reports/electrical_after.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/setup_worst.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/hold_worst_fast.rpt
report_checks -path_delay min -scenes slow -fields {slew cap fanout} -digits 1 > $reports/hold_worst_slow.rpt
timing_summary $reports/summary_after.rpt
