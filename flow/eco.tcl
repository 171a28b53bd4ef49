# ============================================================================
# eco.tcl : slew repair on the routed database
# ============================================================================

source flow/common.tcl

# Master and origin of every instance, by name
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $snapshot
}

# The routed database becomes the stage's result as it is
proc pass_through {status message} {
  set summary [open $::reports/route_summary.rpt a]
  puts $summary [format "%-24s %s" eco_status $status]
  close $summary
  puts "eco: $message, routed database passed through unchanged"
  file copy -force $::routed $::route/9_1_eco.odb
  # A copy keeps the routed database's date, which make would take as stale.
  file mtime $::route/9_1_eco.odb [clock seconds]
  exit
}

# The ECO gives way when the router cannot finish cleanly or timing fails
# after it, so that the final views and sign-off still run and read the
# slew misses.
proc give_way {reason} {
  pass_through "failed, $reason" "FAIL, $reason"
}

set route $::env(BUILD_DIR)/route
set routed $route/9_route.odb
set reports $route/eco_reports
file mkdir $reports
file delete -force $reports/route_summary.rpt

# Extraction rewrites the wires and drops the router's patches, after which
# the ECO route breaks up the untouched nets. The routed database is
# therefore extracted in a session of its own.
set routed_spef $route/9_route.spef
if {![file exists $routed_spef] || [file mtime $routed_spef] < [file mtime $routed]} {
  set script [open $route/9_route_extract.tcl w]
  puts $script "read_db $routed"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $routed_spef"
  close $script
  exec openroad -exit -no_init -threads $::env(NUM_THREADS) -log $route/9_route_extract.log \
    $route/9_route_extract.tcl >@ stdout 2>@ stderr
}

read_db $routed
read_kit_corners

# ----------------------------------------------------------------------------
# Constraints and layers
# ----------------------------------------------------------------------------
route_setup

# ----------------------------------------------------------------------------
# Extracted timing before the change
# ----------------------------------------------------------------------------
# Nets that the repair adds or changes lose the extracted values and fall
# back to this estimate. Without one they were timed with no wire at all, so
# repair_timing missed the new repeaters' cost (run E3).
estimate_parasitics -placement
read_spef_corners $routed_spef
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.rpt
timing_summary $reports/summary_before.rpt
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# A routed database with no slew or capacitance miss passes through as it is.
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  pass_through "not needed" "no slew or capacitance miss on the extracted route"
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The route stage repaired on global-route parasitics, and extraction then
# read up to 157 ps against the 90 ps limit. The margins cover the gap
# between the new nets' placement estimate and their extraction.
set before [instance_snapshot]
set net_pins [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
protect_trunk 1 drivers
# A repair that stops on a tool error leaves the routed database as it is.
if {[catch {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)

  # Repeaters on near-critical nets cost setup (run E2 went from +16.4 ps to
  # -27.0 ps with repair_design alone), so timing is repaired before anything
  # moves. Hold is mended only where it fails. Buffer removal stays off,
  # because the incremental router cannot merge the routes of a removed
  # buffer's nets as read from the routed database (GRT-0703 in run R6).
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 1 \
    -skip_buffer_removal

  # Upsizing for setup leaves a few new slew misses (7 in a trial on R4's
  # database), so each repair runs once more.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 1 \
    -skip_buffer_removal
  puts "eco: [sta::max_slew_violation_count] slew misses and [format %.1f [sta::worst_slack -max]] ps setup before the route"
  repair_timing -hold -hold_margin 0 -max_buffer_percent 1
} message]} {
  give_way "the repair stopped: $message"
}
protect_trunk 0 drivers

# Only new and resized cells may move: the rest are locked while the
# legalizer runs and released after it.
set locked {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized instances"
if {[llength $changed] == 0} {
  give_way "repair_design changed no cell"
}

# The trunk's via stacks were routed for its cells as they stand.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_trunk [$iterm getNet]]} {
      give_way "the repair changed [$inst getName] on trunk net [[$iterm getNet] getName]"
    }
  }
}

# A new cell that abuts an untouched one can take that cell's only pin
# access (DRT-1231 in run E1), so new and resized cells keep one site clear
# on each side while they are legalized.
set padded [get_cells -quiet [lmap inst $changed {$inst getName}]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement -max_displacement $::env(ROUTE_MAX_DISPLACEMENT)
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
proc mark_instance_nets {dirty_name inst kept_types} {
  upvar $dirty_name dirty
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni $kept_types && ![is_trunk $net]} {
      dict set dirty [$net getName] $net
    }
  }
}

# Nets on a new, resized or moved cell, or whose pin count changed, lose
# their wires and are routed again. Supply nets stay. A new cell can take
# the only pin access of its neighbour, and the router then stops with
# DRT-1231 on that untouched pin, so the signal nets of cells within a row
# and 0.5 um of a changed cell are routed again too. Their clock nets keep
# the tree's wires, and the trunk nets their own.
set dirty [dict create]
set rows [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
foreach inst $changed {
  mark_instance_nets dirty $inst {POWER GROUND}
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} { continue }
    foreach neighbour [dict get $rows $y] {
      lassign $neighbour xmin xmax other
      if {$xmax >= [$box xMin] - $reach && $xmin <= [$box xMax] + $reach} {
        mark_instance_nets dirty $other {POWER GROUND CLOCK}
      }
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
    if {[is_trunk $net]} { give_way "the repair changed the pins of trunk net $name" }
    dict set dirty $name $net
  }
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $dirty] nets changed, $destroyed wires removed"
if {[catch {global_route -end_incremental -congestion_report_file $reports/congestion.rpt} message]} {
  give_way "the incremental global route stopped: $message"
}
restrict_leaf_guides

# ----------------------------------------------------------------------------
# Detailed route, one session an attempt
# ----------------------------------------------------------------------------
# A pin that still loses its access stops the router with DRT-1231, on an
# untouched cell too (run R4, the SE pin of a flop whose D net was routed
# again). A second route in the same session then kept the first one's
# markers through all its iterations (run R5, 3,929 violations), so every
# attempt routes the unrouted database in a session of its own. The nets of
# each cell that the router names are unrouted before the next attempt. A
# cell named twice, or an error that names none, ends the ECO.
proc cells_without_access {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\]? Pin (\S+)/\S+ does not have access point} $line - name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc unroute_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { give_way "DRT-1231 names $name, which is not in the design" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![is_trunk $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc summary_value {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$name +(\\S+)\$" $text - value]} {
    error "$path has no $name line"
  }
  return $value
}

# Gives way on a route with violations or open nets, else returns its
# antenna count
proc route_result_antennas {context} {
  set result $::reports/route_result.rpt
  set violations [summary_value $result drc_violations]
  set unrouted [summary_value $result unrouted_nets]
  if {$violations > 0 || $unrouted > 0} {
    give_way "$violations routing violations and $unrouted unrouted nets$context"
  }
  return [summary_value $result antenna_violations]
}

set route_status failed
set named [dict create]
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  file delete -force $route/9_1_eco_routed.odb $reports/route_result.rpt $reports/summary_after.rpt
  write_db $route/9_1_eco_unrouted.odb
  set log $route/9_1_eco_route_$attempt.log
  set failed [catch {exec openroad -exit -no_init -threads $::env(NUM_THREADS) -log $log \
    flow/eco_route.tcl >@ stdout 2>@ stderr} message]
  if {!$failed && [file exists $reports/route_result.rpt]} {
    set route_status routed
    break
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {DRT-1231} $text]} {
    give_way "the route session of attempt $attempt failed without DRT-1231 ($message)"
  }
  set cells [cells_without_access $text]
  if {[llength $cells] == 0} {
    give_way "DRT-1231 in attempt $attempt without a cell name"
  }
  foreach name $cells {
    if {[dict exists $named $name]} {
      give_way "DRT-1231 again on $name in attempt $attempt"
    }
    dict set named $name $attempt
    unroute_cell $name
  }
  puts "eco: detailed route attempt $attempt stopped on DRT-1231, nets of [join $cells {, }] unrouted"
}

if {$route_status ne "routed"} {
  give_way "DRT-1231 in each of $::env(ECO_ROUTE_ATTEMPTS) attempts"
}
puts "eco: detailed route ended in attempt $attempt"

set antennas [route_result_antennas ""]

# ----------------------------------------------------------------------------
# Threshold swaps for setup after the route
# ----------------------------------------------------------------------------
# The repair's new nets are timed before the route without their wires, so
# a repeater on a near-critical path reads too fast: R7's worst path lost
# 57 ps between the estimate and the extraction, most of it on two new nets.
# Setup lost that way is won back on the extracted route by threshold swaps,
# which move no cell, and only the swapped cells' nets are routed again.
set setup_after [summary_value $reports/summary_after.rpt setup_wns_ps]
set hold_after [summary_value $reports/summary_after.rpt hold_worst_ps]
set swap_status "not needed"
if {$setup_after < $::env(ECO_SETUP_MARGIN) && $hold_after >= 0} {
  file delete -force $route/9_1_eco_swapped.odb
  if {[catch {exec openroad -exit -no_init -threads $::env(NUM_THREADS) -log $route/9_1_eco_swap.log \
      flow/eco_swap.tcl >@ stdout 2>@ stderr} message] || ![file exists $route/9_1_eco_swapped.odb]} {
    give_way "the threshold swap session failed ($message)"
  }
  file delete -force $route/9_1_eco_routed.odb $reports/route_result.rpt $reports/summary_after.rpt
  set ::env(ECO_ROUTE_INPUT) $route/9_1_eco_swapped.odb
  if {[catch {exec openroad -exit -no_init -threads $::env(NUM_THREADS) -log $route/9_1_eco_route_swap.log \
      flow/eco_route.tcl >@ stdout 2>@ stderr} message] || ![file exists $reports/route_result.rpt]} {
    give_way "the route after the threshold swaps failed ($message)"
  }
  set antennas [route_result_antennas " after the threshold swaps"]
  set swap_status [format "from %.1f ps" $setup_after]
  set setup_after [summary_value $reports/summary_after.rpt setup_wns_ps]
  set hold_after [summary_value $reports/summary_after.rpt hold_worst_ps]
  puts "eco: threshold swaps took setup $swap_status to $setup_after ps"
}

# The ECO must not turn met timing into a miss.
if {($setup_after < 0 && $setup_before >= 0) || ($hold_after < 0 && $hold_before >= 0)} {
  give_way [format "setup %.1f ps and hold %.1f ps after the ECO against %.1f and %.1f before" \
    $setup_after $hold_after $setup_before $hold_before]
}

set summary [open $reports/route_summary.rpt w]
puts $summary [format "%-24s %s" eco_status applied]
summary_line $summary changed_instances [llength $changed]
summary_line $summary rerouted_nets [dict size $dirty]
summary_line $summary route_attempts $attempt
puts $summary [format "%-24s %s" threshold_swaps $swap_status]
puts $summary [exec cat $reports/route_result.rpt]
close $summary
puts [exec cat $reports/route_summary.rpt]

file rename -force $route/9_1_eco_routed.odb $route/9_1_eco.odb
file delete -force $route/9_1_eco_unrouted.odb $route/9_1_eco_swapped.odb

if {$antennas > 0} {
  utl::warn FLW 60 "$antennas antenna violations after the ECO route"
}
