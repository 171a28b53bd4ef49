# ============================================================================
# trial_check.tcl : the router's checker on a trial's routed database
# ============================================================================
# Read in a session of its own, so that the checker sees the routed design
# as a later stage does: no obstruction, no held net. It writes the
# checker's markers, counts them by class (type and layer) and by the nets
# that they join (trunk to trunk, trunk to another net, neither), extracts
# the design and counts the trunk nets that the SPEF carries with resistance
# and capacitance.

source flow/common.tcl

# TRIAL_DB (default: the build's detailed route) is read; the reports and
# the SPEF go to TRIAL_OUT (default: the build's route folder).
set route $::env(BUILD_DIR)/route
set database [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "$route/9_route.odb"}]
if {[info exists ::env(TRIAL_OUT)]} { set route $::env(TRIAL_OUT) }
set reports $route/reports
file mkdir $reports
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
drt::check_drc_cmd $reports/trial_check.rpt [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
set file [open $reports/trial_check.rpt]
set text [read $file]
close $file

# Names without their escapes, as the checker's report and the SPEF's name
# map write them differently
set trunk [dict create]
foreach net [$block getNets] {
  if {[is_trunk $net]} { dict set trunk [string map {\\ {}} [$net getName]] 1 }
}
source flow/trial_markers.tcl
lassign [marker_classes $text $trunk] markers classes

# ----------------------------------------------------------------------------
# Parasitics of the trunk nets
# ----------------------------------------------------------------------------
read_kit_corners
route_setup
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $route/trial.spef
# Read line by line: the name map, then each *D_NET with its total
# capacitance and whether its *RES section holds a resistor.
set names [dict create]
set rc [dict create]
set file [open $route/trial.spef]
set current ""
set section ""
while {[gets $file line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && $current eq ""} {
    dict set names "*$index" [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> current cap]} {
    set section ""
    dict set rc $current [list $cap 0]
  } elseif {$line eq "*RES"} {
    set section res
  } elseif {[regexp {^\*(CONN|CAP|END)} $line -> section]} {
    if {$section eq "END"} { set current "" }
  } elseif {$section eq "res" && $current ne "" && [regexp {^\d+ } $line]} {
    dict set rc $current [list [lindex [dict get $rc $current] 0] 1]
  }
}
close $file
set with_rc 0
dict for {key value} $rc {
  set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
  lassign $value cap res
  if {[dict exists $trunk $name] && $cap > 0 && $res} { incr with_rc }
}

set summary [open $reports/trial_check_summary.rpt w]
summary_line $summary checker_markers $markers
summary_line $summary trunk_nets [dict size $trunk]
summary_line $summary trunk_nets_with_rc_in_spef $with_rc
summary_line $summary unrouted_nets [unrouted_net_count]
foreach key [lsort [dict keys $classes]] {
  lassign [split $key |] pair type layer
  puts $summary [format "%-12s %-24s %-4s %6d" $pair $type $layer [dict get $classes $key]]
}
close $summary
puts [exec cat $reports/trial_check_summary.rpt]
