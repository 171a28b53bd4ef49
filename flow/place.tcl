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

# The two cell rows between the south SRAM row's halo and the core edge are
# left to the cells that only they can take: the SRAM leaves and gates of the
# clock tree, and the hold buffers and repeaters at the SRAM pins. A soft
# blockage keeps the global placer out of them; the legalizer, the tree and
# the repairs ignore soft blockages. Left open, the placer filled the rows
# under lane 3's SRAMs with input registers and their logic (run R16: 26.7
# of 59.4 um2 at placement, 45.6 after the ECO), and the ECO's repeaters
# were then moved up to 36.4 um along them, past the data slew limit.
# SOFT_EDGE_STRIPS names the edges. The north strip stays open: with both
# blocked (trials T33 and T35), the tree got an eleventh stage, from a
# seventh in its region 1 0, and 379.9 ps of insertion delay at global
# route, against ten stages with the south strip alone (trial T36).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set strip_max [expr {$::env(SRAM_EDGE_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set strips [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
  set box [$inst getBBox]
  foreach {edge y0 y1} [list south [$core yMin] [expr {[$box yMin] - $halo}] \
                             north [expr {[$box yMax] + $halo}] [$core yMax]] {
    if {$edge ni $::env(SOFT_EDGE_STRIPS)} { continue }
    if {$y1 <= $y0 || $y1 - $y0 >= $strip_max} { continue }
    set key [list $edge $y0 $y1]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    if {[dict exists $strips $key]} {
      lassign [dict get $strips $key] a b
      set x0 [expr {min($x0, $a)}]
      set x1 [expr {max($x1, $b)}]
    }
    dict set strips $key [list $x0 $x1]
  }
}
dict for {key xs} $strips {
  lassign $key edge y0 y1
  lassign $xs x0 x1
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "place: soft blockage over the %s edge strip, %.2f to %.2f um by %.3f to %.3f um" \
    $edge [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
if {[dict size $strips] == 0} {
  utl::error FLW 143 "no edge strip of $::env(SOFT_EDGE_STRIPS) found between an SRAM row and the core edge"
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
