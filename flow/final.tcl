# ============================================================================
# final.tcl : fill, final views and extracted timing
# ============================================================================

source flow/common.tcl

read_db $::env(BUILD_DIR)/route/9_1_eco.odb
read_kit_corners
set final $::env(BUILD_DIR)/final
set reports $final/reports
file mkdir $reports

set ::clock_tree_built 1
read_timing_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells added after routing can break spacing to
# the wires already in place.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $final/$::env(DESIGN_NAME).v

# ----------------------------------------------------------------------------
# Cell and area report
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count($type)
  set cell_area($type) [expr {[info exists cell_area($type)] ? $cell_area($type) + $area : $area}]
}
set file [open $reports/cells.rpt w]
puts $file [format "%-20s %8s %12s" class cells area_um2]
foreach type [lsort [array names cell_count]] {
  puts $file [format "%-20s %8d %12.1f" $type $cell_count($type) $cell_area($type)]
}
close $file
puts [exec cat $reports/cells.rpt]
report_design_area

# ----------------------------------------------------------------------------
# Extracted timing, setup at SS and hold at both corners
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$::env(DESIGN_NAME).spef

# Read once for each corner, since a single read leaves fast-corner hold off.
read_spef -corner slow $final/$::env(DESIGN_NAME).spef
read_spef -corner fast $final/$::env(DESIGN_NAME).spef

report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/setup_worst.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/hold_worst_fast.rpt
report_checks -path_delay min -scenes slow -fields {slew cap fanout} -digits 1 > $reports/hold_worst_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end > $reports/setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
set func_wns [sta::worst_slack -max]
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

set summary [open $reports/timing_summary.rpt w]
summary_line $summary setup_wns_ps [sta::worst_slack -max]
summary_line $summary setup_tns_ps [sta::total_negative_slack -max]
summary_line $summary func_setup_wns_ps $func_wns
summary_line $summary hold_worst_ps [sta::worst_slack -min]
summary_line $summary hold_total_ps [sta::total_negative_slack -min]
close $summary
puts [exec cat $reports/timing_summary.rpt]
