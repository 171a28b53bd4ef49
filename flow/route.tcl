# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

source flow/common.tcl

read_db $::env(BUILD_DIR)/cts/7_2_trunk.odb
read_kit_corners
set route $::env(BUILD_DIR)/route
set reports $route/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Constraints and layers
# ----------------------------------------------------------------------------
route_setup

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The route is kept even when it overflows, so that the congestion can be
# read, and the overflow is judged below.
proc route_globally {report} {
  tee -variable ::route_messages [list global_route -allow_congestion -verbose -congestion_report_file $report]
  set overflow ""
  foreach line [split $::route_messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line - total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    utl::error FLW 51 "no total overflow found in the global route report"
  }
  return $overflow
}

pin_access
set congestion $reports/congestion.rpt
set overflow [route_globally $congestion]
puts "global route: overflow $overflow"

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Both repairs are bounded by the buffer and utilization limits, so that a
# missed clock cannot grow the netlist without end. Resized and new cells
# are legalized and only their nets are routed again.
# Repeaters on the SRAM pin nets can land deep in the channels beside the
# SRAMs, which have no rows, so legalization may move a cell up to 60 um
# (ROUTE_MAX_DISPLACEMENT) in place of its default of 27 um.
if {$overflow == 0} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  global_route -start_incremental
  detailed_placement -max_displacement $::env(ROUTE_MAX_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

  # Buffer removal joined two repeater chains into nets of 139 and 198 um,
  # which read 152 and 174 ps (run R7), so repeaters stay.
  estimate_parasitics -global_routing
  repair_timing -setup -hold -skip_buffer_removal \
    -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -max_buffer_percent $::env(ROUTE_MAX_BUFFER_PERCENT) \
    -max_utilization $::env(ROUTE_MAX_UTILIZATION)
  global_route -start_incremental
  detailed_placement -max_displacement $::env(ROUTE_MAX_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

  # Hold buffers and resized drivers come after the slew repair, and left
  # 96 of R7's 117 extracted misses already over the target at this point.
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  global_route -start_incremental
  detailed_placement -max_displacement $::env(ROUTE_MAX_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_slew.rpt

  check_placement -verbose
  set congestion $reports/congestion_final.rpt
  set overflow [route_globally $congestion]
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Global route reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/global_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_electrical.rpt
tee -file $reports/global_wire_length.rpt {report_wire_length -net * -global_route -summary}

set summary [open $reports/global_summary.rpt w]
summary_line $summary overflow $overflow
summary_line $summary slew_violations [sta::max_slew_violation_count]
summary_line $summary setup_wns_ps [sta::worst_slack -max]
summary_line $summary setup_tns_ps [sta::total_negative_slack -max]
summary_line $summary hold_worst_ps [sta::worst_slack -min]
summary_line $summary instances [llength [[ord::get_db_block] getInsts]]
close $summary
puts [exec cat $reports/global_summary.rpt]

# An overflowing route is kept under its own name for inspection, since make
# deletes the target of a failed stage.
if {$overflow > 0} {
  write_db $route/8_global_route_overflow.odb
  utl::error FLW 52 "global route overflows by $overflow, see $congestion"
}
# The trunk guides that the global router left below the trunk layers are
# moved up for the trunk route (trunk_route.tcl), and the leaf guides above
# the leaf layers down.
restrict_trunk_guides
restrict_leaf_guides
write_db $route/8_global_route.odb
