# ============================================================================
# trunk_mend.tcl : routed trunk nets whose stack left its planned track
# ============================================================================
# One round, in a session of its own (the router reads the design once a
# session). The trunk route's database ($route/8_2_trunk.odb) is read and
# every trunk net with a segment below M6 that is not a pin's stack landing
# within the clock report's pin-access limits is found, and so is every
# pair of trunk nets in a short in the router checker's report of this
# database ($reports/trunk_mend_check.rpt, written by the session before).
# In R13 there were three such segments, M5 landings of 0.132 to 0.148 um,
# each M5-M6 via two M6 tracks from the one nearest its M4-M5 via; for two
# of them another trunk net's M6 wire runs along that nearest track (the
# third's cause was not found). In R17 the trunk route left one short on M6
# between two trunk nets. Those nets lose their wires and are planned and
# routed again alone, with the rest of the trunk held (hold_trunk) and its
# routed shapes counted as obstacles by the plan, so that no stack is
# planned under another net's wire. Where the held shapes leave a pin of
# such a net without a clear stack (trial T40: two pins in a cluster of five
# clock gates, whose off segments three rounds could not mend), the held
# nets with a shape within reach of that pin are routed again with it. With
# no such net the database is left as it is. Writes a summary line
# "mended_nets N" (N = 0 when nothing was found) to $reports/trunk_mend.rpt.
source flow/common.tcl

set route $::env(BUILD_DIR)/route
set reports $route/reports
file mkdir $reports
read_db $route/8_2_trunk.odb
read_kit_libs
route_setup
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Segments off the trunk layers
# ----------------------------------------------------------------------------
# The clock report's rule: a segment below M6 is a pin's stack landing if it
# is no longer than its layer's limit and lies within the sum of the limits
# of the layers below it from one of the net's pins (x and y gaps added).
set reach_at [dict create]
set sum 0
foreach {name length} $::env(TRUNK_ACCESS_LIMITS) {
  dict set limit_at $name [expr {round($length * $dbu)}]
  dict set reach_at $name $sum
  set sum [expr {$sum + round($length * $dbu)}]
}
set trunk_layers $::env(CLOCK_TRUNK_LAYERS)

proc off_segments {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set off {}
  foreach item [wire_boxes $net] {
    lassign $item owner is_via x0 y0 x1 y1
    if {$is_via} { continue }
    set name [$owner getName]
    if {$name in $::trunk_layers} { continue }
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set nearest ""
    foreach pin $pins {
      lassign $pin a0 b0 a1 b1
      set gap [expr {max(0, $a0 - $x1, $x0 - $a1) + max(0, $b0 - $y1, $y0 - $b1)}]
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    if {[dict exists $::limit_at $name] && $length <= [dict get $::limit_at $name] \
          && $nearest <= [dict get $::reach_at $name]} { continue }
    lappend off [list $name $x0 $y0 $x1 $y1 $length $nearest]
  }
  return $off
}

set trunk_nets {}
set mend {}
foreach net [$block getNets] {
  if {![is_trunk $net]} { continue }
  lappend trunk_nets $net
  set off [off_segments $net]
  if {[llength $off] == 0} { continue }
  lappend mend $net
  foreach item $off {
    lassign $item name x0 y0 x1 y1 length nearest
    puts [format "trunk mend: %s on %s, %.3f um, %.3f um from a pin, at (%.3f %.3f)" [$net getName] $name \
      [expr {$length / double($dbu)}] [expr {$nearest / double($dbu)}] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }
}

# Shorts between trunk nets, from the checker's report of this database,
# read by read_markers (flow/trial_markers.tcl), which gives the net names
# without their escapes, as the checker writes them
set check_report $reports/trunk_mend_check.rpt
if {![file exists $check_report]} { utl::error FLW 145 "trunk mend: no checker report $check_report" }
set file [open $check_report]
set text [read $file]
close $file
source flow/trial_markers.tcl
if {[catch {read_markers $text} markers]} { utl::error FLW 146 "trunk mend: $check_report: $markers" }
set by_name [dict create]
foreach net [$block getNets] { dict set by_name [string map {\\ {}} [$net getName]] $net }
set shorts 0
foreach marker $markers {
  lassign $marker type names marker_layer x0 y0 x1 y1
  if {$type ne "Short"} { continue }
  set nets {}
  foreach name $names {
    if {![dict exists $by_name $name]} { utl::error FLW 146 "trunk mend: the checker names net $name, which the database has not" }
    set net [dict get $by_name $name]
    if {[is_trunk $net]} { lappend nets $net }
  }
  if {[llength $nets] < 2} { continue }
  incr shorts
  foreach net $nets {
    puts "trunk mend: [$net getName] in a short with another trunk net, $marker_layer ($x0 $y0) - ($x1 $y1)"
    if {$net ni $mend} { lappend mend $net }
  }
}
puts "trunk mend: $shorts shorts between trunk nets in $check_report"
set summary [open $reports/trunk_mend.rpt a]
summary_line $summary mended_nets [llength $mend]
close $summary
if {[llength $mend] == 0} {
  puts "trunk mend: every trunk segment below [join $trunk_layers /] is a pin's stack landing"
  exit
}

# ----------------------------------------------------------------------------
# The nets to mend, unrouted; the rest of the trunk held
# ----------------------------------------------------------------------------
source flow/trunk_stacks.tcl

# The held trunk's routed shapes are obstacles to the new stacks, the M6
# wires among them. A trial plan finds the pins that they leave without a
# clear stack; the held nets with a shape within reach of such a pin join
# the nets to mend, and the trial is made again, at most
# TRUNK_MEND_WIDEN times. The plan's own state is set back after each trial.
set held_boxes [dict create]
foreach net $trunk_nets {
  set boxes {}
  foreach box [trunk_hold_boxes $net M2 0] {
    lassign $box box_layer a0 b0 a1 b1
    set name [$box_layer getName]
    if {$name in {M2 M3 M4 M5 M6 M7}} { lappend boxes [list $name $a0 $b0 $a1 $b1] }
  }
  dict set held_boxes [$net getName] $boxes
}
set base_shapes [array get shapes]
proc hold_shapes {mend} {
  array unset ::shapes
  array set ::shapes $::base_shapes
  set ::own_corridors [dict create]
  set names [lmap net $mend {$net getName}]
  dict for {name boxes} $::held_boxes {
    if {$name in $names} { continue }
    foreach box $boxes { add_shape [lindex $box 0] [lrange $box 1 4] $name trunk }
  }
}
# Stacks reach about 0.2 um from their pin (pin_stacks); the search looks
# twice as far.
set blocker_reach [expr {round(0.4 * $dbu)}]
for {set widen 0} {$widen <= $::env(TRUNK_MEND_WIDEN)} {incr widen} {
  hold_shapes $mend
  set open {}
  foreach net $mend {
    foreach iterm [$net getITerms] {
      if {[lindex [plan_pin $iterm] 0] eq "failed"} { lappend open $iterm }
    }
  }
  if {[llength $open] == 0 || $widen == $::env(TRUNK_MEND_WIDEN)} { break }
  set added {}
  foreach iterm $open {
    set pin [$iterm getBBox]
    set x0 [expr {[$pin xMin] - $blocker_reach}]; set y0 [expr {[$pin yMin] - $blocker_reach}]
    set x1 [expr {[$pin xMax] + $blocker_reach}]; set y1 [expr {[$pin yMax] + $blocker_reach}]
    foreach net $trunk_nets {
      if {$net in $mend || $net in $added} { continue }
      foreach box [dict get $held_boxes [$net getName]] {
        lassign $box name a0 b0 a1 b1
        if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} { lappend added $net; break }
      }
    }
  }
  if {[llength $added] == 0} { break }
  puts "trunk mend: [llength $open] pins without a clear stack, so [llength $added] held nets join: [lmap net $added {$net getName}]"
  set mend [concat $mend $added]
}
hold_shapes $mend
set mend_names [lmap net $mend {$net getName}]

foreach net $mend {
  odb::dbWire_destroy [$net getWire]
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net clock_trunk]
}

# Every other net, held trunk nets among them, loses its guides for the
# route, as in the trunk route, and gets them back after it. Set aside
# before hold_trunk, which would drop the held nets' guides, so that a later
# round can route such a net again: on run R17's trunk database after its
# three rounds, the nets of the short had lost their guides as held nets and
# the router left them without a wire (trials T41 and T48).
set skip [dict create]
foreach net $mend { dict set skip [$net getName] 1 }
set guides [lindex [set_aside_guides $skip] 0]
set held_trunk [hold_trunk]
set left 0
foreach net [$block getNets] { incr left [llength [$net getGuides]] }
puts "trunk mend: [llength $guides] guides of other nets kept aside, $left guides left for the route"

set holes [pin_holes]
lassign [plan_nets $mend $holes "trunk mend"] holes planned elsewhere failed
set closed [close_layers $holes]

# ----------------------------------------------------------------------------
# Route, release and write
# ----------------------------------------------------------------------------
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/trunk_mend_drc.rpt -verbose 1 \
  -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)
foreach obstruction $closed { odb::dbObstruction_destroy $obstruction }
release_trunk $held_trunk
restore_guides $guides
set unrouted 0
foreach net $mend {
  if {[$net getWire] eq "NULL"} { incr unrouted }
  odb::dbBoolProperty_create $net clock_trunk 1
}
# A round that leaves a net without a wire is not written: the database of
# the round before stands, and the summary line "unrouted_nets N" stops the
# rounds.
if {$unrouted > 0} {
  utl::warn FLW 137 "trunk mend: $unrouted of [llength $mend] nets without a wire, the database is left as it was"
  set summary [open $reports/trunk_mend.rpt a]
  summary_line $summary unrouted_nets $unrouted
  close $summary
  exit
}
set still 0
foreach net $mend { incr still [llength [off_segments $net]] }
puts "trunk mend: [llength $mend] nets routed again, $still segments still off [join $trunk_layers /]"
write_db $route/8_2_trunk.odb
