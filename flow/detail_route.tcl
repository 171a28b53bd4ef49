# ============================================================================
# detail_route.tcl : detailed route around the held clock trunk
# ============================================================================

source flow/common.tcl

set route $::env(BUILD_DIR)/route
set reports $route/reports
read_db $route/8_2_trunk.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set violations [held_detailed_route $reports/route_drc.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and its libraries no diode,
# so the check is run and recorded, and any violation it finds stops the
# stage because it cannot be repaired here.
check_antennas -report_file $reports/antenna.rpt
set antennas [ant::antenna_violation_count]

# ----------------------------------------------------------------------------
# Detailed route reports
# ----------------------------------------------------------------------------
set unrouted [unrouted_net_count]
tee -file $reports/route_wire_length.rpt {report_wire_length -net * -detailed_route -summary}

set summary [open $reports/route_summary.rpt w]
summary_line $summary drc_violations $violations
summary_line $summary antenna_violations $antennas
summary_line $summary unrouted_nets $unrouted
close $summary
puts [exec cat $reports/route_summary.rpt]

write_db $route/9_route.odb
if {$antennas > 0 || $unrouted > 0} {
  utl::error FLW 53 "$antennas antenna violations and $unrouted unrouted nets after detailed route"
}
if {$violations > 0} {
  utl::warn FLW 54 "$violations routing violations remain, see $reports/route_drc.rpt"
}
