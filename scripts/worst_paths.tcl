# ============================================================================
# worst_paths.tcl : worst setup or hold paths with units and distance
# ============================================================================

source flow/common.tcl

set database $::env(WORST_PATHS_DB)
set spef     $::env(WORST_PATHS_SPEF)
set corner   $::env(WORST_PATHS_CORNER)
set count    [expr {[info exists ::env(WORST_PATHS_COUNT)] ? $::env(WORST_PATHS_COUNT) : 5}]
foreach file [list $database $spef] {
  if {![file exists $file]} { utl::error FLW 130 "no file $file" }
}

# One corner in the session: SS for setup, FF for hold
read_db $database
read_corner_libs $corner
set check [expr {$corner eq "ss" ? "max" : "min"}]
set ::env(SIGNOFF_ROLE) [expr {$corner eq "ss" ? "slow" : "fast"}]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_timing_constraints $::env(SDC_FILE)
read_spef $spef

# Unit of a pin: the instance name up to its second level, or the port
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return "port [get_full_name $pin]" }
  set parts [split [get_full_name [get_cells -of_objects $pin]] .]
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

proc location_of {pin} {
  if {[get_property $pin is_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} { utl::error FLW 132 "no timed path in $database" }
puts [format "%-3s %9s  %-34s %-34s %9s  %s" "#" slack_ps start_unit end_unit um endpoint]
set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
set rank 0
foreach item [lrange $ranked 0 [expr {$count - 1}]] {
  set path [lindex $item 1]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  lassign [location_of $start] x0 y0
  lassign [location_of $end] x1 y1
  puts [format "%-3d %9.1f  %-34s %-34s %9.1f  %s" [incr rank] [get_property $path slack] \
    [unit_of $start] [unit_of $end] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [get_full_name $end]]
  puts [format "    from %s (%.1f, %.1f) to (%.1f, %.1f)" [get_full_name $start] $x0 $y0 $x1 $y1]
}
