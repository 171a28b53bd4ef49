# ============================================================================
# trunk.tcl : clock trunk cells on sites with clear via stacks
# ============================================================================

source flow/common.tcl

# Two kinds of pass (TRUNK_PASS):
#   place: from the clock tree's database, trunk cells are moved to sites
#          where each of their pins has a clear stack from the access points
#          that the router picks for its class of cell, pin and offset;
#   check: on the trunk stage's own database, in a session of its own, the
#          stacks are planned as the trunk route plans them, from the access
#          points that the router picks on this placement, and a cell with a
#          pin left without a stack is moved again (T12: one clock gate's
#          output, whose access point differed from its class's), and so is
#          a cell with a pin whose only stack starts away from its access
#          point: the router still enters the pin there, and its wire to
#          such a stack can run over the pin-access limits (run R20: 17
#          such pins at the trunk route, and clkbuf_tree_647/Y's landing on
#          M3 at 0.087 um after the mend).
set pass [expr {[info exists ::env(TRUNK_PASS)] ? $::env(TRUNK_PASS) : "place"}]
if {$pass ni {place check}} { utl::error FLW 138 "TRUNK_PASS is $pass, not place or check" }
set cts $::env(BUILD_DIR)/cts
read_db [expr {$pass eq "place" ? "$cts/7_cts.odb" : "$cts/7_2_trunk.odb"}]
read_kit_libs

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Router access points
# ----------------------------------------------------------------------------
# The detailed router enters each pin at an access point of its own, which
# depends on the cell, its orientation and its offset to the M1 tracks
# (108 nm, two sites). The points that it picks on the placed design give
# the starts of the stacks at any site.
set_thread_count $::env(NUM_THREADS)
pin_access
set access_points [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] lx ly
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] ax ay
      set key [list $master [$inst getOrient] [expr {$lx % 108}] [[$iterm getMTerm] getName]]
      set start [list [[$point getLayer] getName] $ax $ay]
      if {![dict exists $access_points $key] || $start ni [dict get $access_points $key]} {
        dict lappend access_points $key $start
      }
    }
  }
}
puts "trunk: [dict size $access_points] access point classes"

# A class that the design does not show falls back to every point on the
# pin's shapes, which the empty start stands for.
proc access_class {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] lx ly
  return [list [[$inst getMaster] getName] [$inst getOrient] [expr {$lx % 108}] [[$iterm getMTerm] getName]]
}
proc predicted_starts {iterm} {
  lassign [[$iterm getInst] getLocation] lx ly
  set key [access_class $iterm]
  if {![dict exists $::access_points $key]} {
    return [list ""]
  }
  return [lmap start [dict get $::access_points $key] {
    lassign $start layer ax ay
    list $layer [expr {$ax + $lx}] [expr {$ay + $ly}]
  }]
}
source flow/trunk_stacks.tcl

# ----------------------------------------------------------------------------
# Trunk nets and their pins
# ----------------------------------------------------------------------------
lassign [clock_network {clk reg_clk}] trunks
set trunk_nets [lmap net $trunks {sta::sta_to_db_net $net}]
set trunk_insts [dict create]
foreach dbnet $trunk_nets {
  foreach iterm [$dbnet getITerms] {
    dict lappend trunk_insts [[$iterm getInst] getName] $iterm
  }
}
puts "trunk: [llength $trunk_nets] nets, [dict size $trunk_insts] cells"

# ----------------------------------------------------------------------------
# Trunk cell placement
# ----------------------------------------------------------------------------
# A trunk cell whose pins find no clear stack where it stands is moved to the
# nearest site, in its own row or the rows next to it, where each of them
# does. Trunk cells are then fixed, and the other cells are legalized around
# them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  dict lappend rows $y [list [$row getOrient] [$box xMin] [$box xMax]]
}

# Fixed cells, macros and trunk cells by row
set occupied [dict create]
proc occupy {name box} {
  lassign $box x0 y0 x1 y1
  for {set y [expr {$y0 - ($y0 - [$::core yMin]) % $::row_height}]} {$y < $y1} {incr y $::row_height} {
    dict lappend ::occupied $y [list $x0 $x1 $name]
  }
}
proc release {name y} {
  dict set ::occupied $y [lsearch -all -inline -not -index 2 -exact [dict get $::occupied $y] $name]
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set fixed [expr {$status in {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]}]
  if {$fixed || [dict exists $trunk_insts [$inst getName]]} {
    set box [$inst getBBox]
    occupy [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {name x0 x1 y} {
  if {![dict exists $::occupied $y]} { return 0 }
  foreach item [dict get $::occupied $y] {
    lassign $item a0 a1 other
    if {$other ne $name && $a0 < $x1 && $x0 < $a1} { return 1 }
  }
  return 0
}

# Each pin of a trunk cell reserves one stack from every access point that
# the router may choose on it at this site, so that the stacks of one cell
# clear each other. Returns 0 and reserves nothing when one has no stack.
set reserved [dict create]
proc unreserve_stacks {items} {
  foreach item $items {
    lassign $item owner stack
    foreach {name box} [lindex $stack 3] {
      lassign $box x0 y0 x1 y1
      for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
          set key $name,$bx,$by
          set index [lsearch -exact $::shapes($key) [list $x0 $y0 $x1 $y1 $owner trunk]]
          set ::shapes($key) [lreplace $::shapes($key) $index $index]
        }
      }
    }
  }
}
proc unreserve {iterms} {
  foreach iterm $iterms {
    if {![dict exists $::reserved $iterm]} { continue }
    unreserve_stacks [dict get $::reserved $iterm]
    dict unset ::reserved $iterm
  }
}

# In a check pass a stack must also keep its corridors clear of those of its
# net's other pins, as the check's own planning demands: a cell moved by the
# stacks alone came back beside its net's driver, and its pin was left
# without a stack after the last pass (R17: clkbuf_tree_25/A, 0.8 um from
# the gate buffer that drives it, in all three passes).
proc reserve_cell {name} {
  set done {}
  set by_iterm [dict create]
  set corridors {}
  foreach iterm [dict get $::trunk_insts $name] {
    set owner [[$iterm getNet] getName]
    foreach start [predicted_starts $iterm] {
      set given [expr {$start eq "" ? {} : [list $start]}]
      set stack ""
      if {$::pass eq "check"} {
        foreach candidate [pin_stacks $iterm $owner 12 $given] {
          if {[corridors_clear $owner $candidate]} { set stack $candidate; break }
        }
      } else {
        set stack [lindex [pin_stacks $iterm $owner 1 $given] 0]
      }
      if {$stack eq ""} {
        unreserve_stacks $done
        return 0
      }
      foreach {layer_name box} [lindex $stack 3] { add_shape $layer_name $box $owner trunk }
      lappend done [list $owner $stack]
      dict lappend by_iterm $iterm [list $owner $stack]
      if {$::pass eq "check"} { lappend corridors $owner [stack_corridors $stack] }
    }
  }
  dict for {iterm items} $by_iterm { dict set ::reserved $iterm $items }
  foreach {net boxes} $corridors {
    foreach {layer_name box} $boxes { dict lappend ::own_corridors $net $layer_name $box }
  }
  return 1
}

# Moves a cell to the nearest site, in its own row or up to eight rows
# away and 40 sites along, where reserve_cell clears its pins' stacks.
proc move_cell {name} {
  set inst [$::block findInst $name]
  lassign [$inst getLocation] x0 y0
  set orient0 [$inst getOrient]
  set width_here [[$inst getMaster] getWidth]
  set candidates {}
  foreach dy {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set y [expr {$y0 + $dy * $::row_height}]
    if {![dict exists $::rows $y]} { continue }
    foreach segment [dict get $::rows $y] {
      lassign $segment orient row_x0 row_x1
      for {set dx -40} {$dx <= 40} {incr dx} {
        set x [expr {$x0 + $dx * $::site_width}]
        if {$x < $row_x0 || $x + $width_here > $row_x1} { continue }
        if {$dx == 0 && $dy == 0 && $::pass eq "check"} { continue }
        lappend candidates [list [expr {abs($dx) * $::site_width + abs($dy) * $::row_height}] $x $y $orient]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    if {[overlaps $name $x [expr {$x + $width_here}] $y]} { continue }
    $inst setOrient [expr {$orient eq "MX" && $orient0 in {R180 MY} ? "R180" : ($orient eq "R0" && $orient0 in {R180 MY} ? "MY" : $orient)}]
    $inst setLocation $x $y
    if {[reserve_cell $name]} {
      release $name $y0
      occupy $name [list $x $y [expr {$x + $width_here}] [expr {$y + $::row_height}]]
      return 1
    }
  }
  $inst setOrient $orient0
  $inst setLocation $x0 $y0
  return 0
}

set moved 0
set unplaceable {}
set unplanned {}
if {$pass eq "place"} {
  dict for {name iterms} $trunk_insts {
    if {[reserve_cell $name]} { continue }
    if {[move_cell $name]} { incr moved } else { lappend unplaceable $name }
  }
} else {
  # Stacks planned pin by pin in the trunk route's order
  set by_cell [dict create]
  set failing [dict create]
  set cell_corridors [dict create]
  foreach dbnet $trunk_nets {
    foreach iterm [$dbnet getITerms] {
      set name [[$iterm getInst] getName]
      lassign [plan_pin $iterm] status pin stack owner
      if {$status in {failed elsewhere}} {
        lappend unplanned $pin
        dict set failing $name 1
      }
      if {$status ne "failed"} {
        dict lappend by_cell $name [list $owner $stack]
        dict lappend cell_corridors $name [list [$dbnet getName] [stack_corridors $stack]]
      }
    }
  }
  # A failing cell gives up its planned stacks and their corridors before it
  # moves: the corridors kept are those of the other cells' planned pins.
  set own_corridors [dict create]
  dict for {name items} $cell_corridors {
    if {[dict exists $failing $name]} { continue }
    foreach item $items {
      lassign $item net boxes
      dict lappend own_corridors $net {*}$boxes
    }
  }
  foreach name [dict keys $failing] {
    if {[dict exists $by_cell $name]} { unreserve_stacks [dict get $by_cell $name] }
    [$block findInst $name] setPlacementStatus PLACED
    if {[move_cell $name]} { incr moved } else { lappend unplaceable $name }
  }
  puts "trunk check: [llength $unplanned] pins without a stack from their access point on [dict size $failing] cells"
  foreach pin [lrange $unplanned 0 19] { puts "  without a stack: $pin" }
}
puts "trunk: $moved cells moved to clear stack sites, [llength $unplaceable] without one"
foreach name $unplaceable {
  set inst [$block findInst $name]
  utl::warn FLW 121 "trunk cell $name ([[$inst getMaster] getName]) at [$inst getLocation] has no site with clear stacks within 8 rows and 40 sites"
}

# Trunk cells stay where they are from here on, and the other cells are
# legalized around the moved ones.
dict for {name iterms} $trunk_insts {
  [$block findInst $name] setPlacementStatus FIRM
}
detailed_placement
check_placement -verbose

set unknown_classes 0
dict for {name iterms} $trunk_insts {
  foreach iterm $iterms {
    if {![dict exists $access_points [access_class $iterm]]} { incr unknown_classes }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $cts/reports
set summary [open $cts/reports/[expr {$pass eq "place" ? "trunk.rpt" : "trunk_check.rpt"}] w]
summary_line $summary trunk_nets [llength $trunk_nets]
summary_line $summary trunk_cells [dict size $trunk_insts]
summary_line $summary cells_moved $moved
summary_line $summary cells_without_site [llength $unplaceable]
summary_line $summary pins_without_access_class $unknown_classes
if {$pass eq "check"} { summary_line $summary pins_without_stack [llength $unplanned] }
close $summary
puts [exec cat $cts/reports/[expr {$pass eq "place" ? "trunk.rpt" : "trunk_check.rpt"}]]
write_db $cts/7_2_trunk.odb
