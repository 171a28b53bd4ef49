# ============================================================================
# trunk_route.tcl : clock trunk nets routed alone through pin corridors
# ============================================================================

source flow/common.tcl

set route $::env(BUILD_DIR)/route
set reports $route/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Router access points
# ----------------------------------------------------------------------------
# The router reads the design once a session, so the access points that the
# corridors are planned on come from a session of their own, and the route
# below sees the obstructions made after them.
if {$::env(TRUNK_STEP) eq "access"} {
  read_db $route/8_global_route.odb
  set_thread_count $::env(NUM_THREADS)
  pin_access
  write_db $route/8_1_access.odb
  exit
}

# ----------------------------------------------------------------------------
# Trunk markers
# ----------------------------------------------------------------------------
# The routed trunk, read without obstructions, as the router's checker sees
# it. Markers are recorded and left to the detailed route's count and the
# sign-off's DRC, since the held trunk is not routed again.
if {$::env(TRUNK_STEP) eq "check"} {
  read_db $route/8_2_trunk.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set_thread_count $::env(NUM_THREADS)
  drt::check_drc_cmd $reports/trunk_check.rpt [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
  set file [open $reports/trunk_check.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  set summary [open $reports/trunk_route.rpt a]
  summary_line $summary trunk_markers $markers
  close $summary
  puts [exec cat $reports/trunk_route.rpt]
  if {$markers > 0} {
    utl::warn FLW 134 "$markers markers on the routed trunk, see $reports/trunk_check.rpt"
  }
  exit
}

read_db $route/8_1_access.odb
read_kit_libs
route_setup
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

lassign [clock_network {clk reg_clk}] trunks
set trunk_nets [lmap net $trunks {sta::sta_to_db_net $net}]
set is_trunk [dict create]
foreach dbnet $trunk_nets { dict set is_trunk [$dbnet getName] 1 }

# ----------------------------------------------------------------------------
# Other nets held
# ----------------------------------------------------------------------------
# The router leaves a net without guides unrouted, so the other nets' guides
# are kept aside for the trunk route and restored after it. Held as special
# nets instead, they crashed the router as it wrote its access points back
# (trial T11, a segmentation fault in dbITerm::setAccessPoint).
set held {}
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $is_trunk [$net getName]]} { continue }
  lappend held $net
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  $net clearGuides
}
puts "trunk route: [llength $trunk_nets] trunk nets, [llength $held] other nets held"

# ----------------------------------------------------------------------------
# Pin corridors
# ----------------------------------------------------------------------------
# Each trunk pin gets one stack from the router's access point to M6, and
# M2 to M5 are closed around it. A corridor is the stack's landing on each
# layer, stretched along the layer to the pin-access limit of the clock
# report, and grown by the clearance that the router keeps to an
# obstruction, which it takes for wide metal. The router then draws every
# stack in its own corridor.
source flow/trunk_stacks.tcl

# Pin shapes on the corridor layers stay open, those of the held nets too,
# since an obstruction over a pin of a net counts as a short.
set holes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer rect
      set name [$shape_layer getName]
      if {![info exists limit($name)]} { continue }
      dict lappend holes $name [grown $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
}

set planned 0
set failed {}
set elsewhere {}
foreach dbnet $trunk_nets {
  foreach iterm [$dbnet getITerms] {
    lassign [plan_pin $iterm] status pin stack
    if {$status eq "elsewhere"} { lappend elsewhere $pin }
    if {$status eq "failed"} {
      # The corridor layers are left open over the pin, within the reach of
      # a stack, and the clock report judges what the router draws there.
      lappend failed $pin
      set box [$iterm getBBox]
      foreach name [dict keys $reach] {
        set grow [expr {[dict get $reach $name] + $limit($name)}]
        dict lappend holes $name [grown $name [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                                   [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]]
      }
      continue
    }
    foreach {name box} [stack_corridors $stack] { dict lappend holes $name $box }
    incr planned
  }
}
puts "trunk route: $planned stacks planned, [llength $elsewhere] of them away from the access point, [llength $failed] pins left open"
foreach pin [lrange $elsewhere 0 19] { puts "  stack away from the access point: $pin" }
foreach pin [lrange $failed 0 19] { puts "  left open: $pin" }

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Each layer is closed over the die but for the corridors, in bands one
# row pair tall, each cut at the corridors' edges.
set die [$block getDieArea]
set die_x0 [$die xMin]; set die_y0 [$die yMin]; set die_x1 [$die xMax]; set die_y1 [$die yMax]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set obstructions 0
dict for {name boxes} $holes {
  set by_band [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set index [expr {($y0 - $die_y0) / $band}]} {$index <= ($y1 - $die_y0) / $band} {incr index} {
      dict lappend by_band $index $box
    }
  }
  for {set index 0} {$die_y0 + $index * $band < $die_y1} {incr index} {
    set band_y0 [expr {$die_y0 + $index * $band}]
    set band_y1 [expr {min($die_y1, $band_y0 + $band)}]
    set here [expr {[dict exists $by_band $index] ? [dict get $by_band $index] : {}}]
    set cuts [list $band_y0 $band_y1]
    foreach box $here {
      foreach y [list [lindex $box 1] [lindex $box 3]] {
        if {$y > $band_y0 && $y < $band_y1} { lappend cuts $y }
      }
    }
    set cuts [lsort -integer -unique $cuts]
    foreach y0 [lrange $cuts 0 end-1] y1 [lrange $cuts 1 end] {
      set spans {}
      foreach box $here {
        lassign $box a0 b0 a1 b1
        if {$b0 <= $y0 && $b1 >= $y1} { lappend spans [list $a0 $a1] }
      }
      set x $die_x0
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span a0 a1
        if {$a0 > $x} {
          odb::dbObstruction_create $block $layer($name) $x $y0 $a0 $y1
          incr obstructions
        }
        set x [expr {max($x, $a1)}]
      }
      if {$x < $die_x1} {
        odb::dbObstruction_create $block $layer($name) $x $y0 $die_x1 $y1
        incr obstructions
      }
    }
  }
}
puts "trunk route: $obstructions obstructions on [join [dict keys $holes] {, }]"

# ----------------------------------------------------------------------------
# Detailed route of the trunk
# ----------------------------------------------------------------------------
# The router also counts shorts of one nanometre where two obstructions meet
# beside a corridor, which it cannot mend and which go with the
# obstructions. Its own count is therefore recorded only, the number of
# iterations is bounded, and the trunk's markers are counted afterwards by
# the router's checker in a session without obstructions (TRUNK_STEP=check).
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/trunk_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)
set violations [drt::detailed_route_num_drvs]

foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
foreach item $guides {
  lassign $item net guide_layer via_layer x0 y0 x1 y1 term
  set guide [odb::dbGuide_create $net $guide_layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$term} { $guide setIsConnectedToTerm 1 }
}

# The later routes hold every net so marked as fixed wiring.
set unrouted 0
foreach dbnet $trunk_nets {
  if {[$dbnet getWire] eq "NULL"} { incr unrouted }
  odb::dbBoolProperty_create $dbnet clock_trunk 1
}

set summary [open $reports/trunk_route.rpt w]
summary_line $summary trunk_nets [llength $trunk_nets]
summary_line $summary stacks_planned $planned
summary_line $summary stacks_off_access_point [llength $elsewhere]
summary_line $summary pins_left_open [llength $failed]
summary_line $summary obstructions $obstructions
summary_line $summary router_violations $violations
summary_line $summary unrouted_trunk_nets $unrouted
close $summary
puts [exec cat $reports/trunk_route.rpt]

if {$unrouted > 0} {
  write_db $route/8_2_trunk_failed.odb
  utl::error FLW 130 "trunk route: $unrouted trunk nets without a wire"
}
write_db $route/8_2_trunk.odb
