# ============================================================================
# trunk.tcl : clock trunk wiring on M6 and M7
# ============================================================================

source flow/common.tcl

set cts $::env(BUILD_DIR)/cts
read_db $cts/7_cts.odb
read_kit_libs

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Layers, vias and tracks
# ----------------------------------------------------------------------------
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer($name) [$tech findLayer $name]
  set width($name) [$layer($name) getWidth]
  set horizontal($name) [expr {[$layer($name) getDirection] eq "HORIZONTAL"}]
}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
  set via($name) [$tech findVia $name]
  if {$via($name) eq "NULL"} { utl::error FLW 120 "no via $name in the technology" }
  foreach box [$via($name) getBoxes] {
    set owner [$box getTechLayer]
    if {[$owner getType] ne "ROUTING"} { continue }
    set pad($name,[$owner getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Minimum length of a wire of each layer, from its minimum area
set dbu [$tech getDbUnitsPerMicron]
foreach name {M2 M3 M4 M5 M6 M7} {
  set min_length($name) [expr {int(ceil([$layer($name) getArea] * $dbu * $dbu / $width($name)))}]
}

# Track coordinates of a layer between lo and hi, across its direction
proc tracks {name lo hi} {
  set grid [$::block findTrackGrid $::layer($name)]
  if {$::horizontal($name)} {
    set count [$grid getNumGridPatternsY]
    set getter getGridPatternY
  } else {
    set count [$grid getNumGridPatternsX]
    set getter getGridPatternX
  }
  set found {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $getter $index] origin number step
    set first [expr {max(0, int(ceil(($lo - $origin) / double($step))))}]
    for {set k $first} {$k < $number} {incr k} {
      set coordinate [expr {$origin + $k * $step}]
      if {$coordinate > $hi} { break }
      lappend found $coordinate
    }
  }
  return [lsort -integer -unique $found]
}

# ----------------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------------
# Shapes are binned by layer. Power and macro shapes keep a wide-metal
# clearance, trunk shapes of other nets one track pitch, so that no trunk
# wire ends beside another one on the next track.
set bin 2000
foreach name {M2 M3} { set clearance(power,$name) 40 }
foreach name {M4 M5 M6 M7} { set clearance(power,$name) 80 }
foreach name {M2 M3 M4 M5 M6 M7} {
  set clearance(trunk,$name) [$layer($name) getPitch]
  set end_clearance($name) [expr {2 * [$layer($name) getPitch]}]
}

proc add_shape {name box owner kind} {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      lappend ::shapes($name,$bx,$by) [list $x0 $y0 $x1 $y1 $owner $kind]
    }
  }
}

proc blocked {name box owner} {
  lassign $box x0 y0 x1 y1
  set reach 160
  for {set bx [expr {($x0 - $reach) / $::bin}]} {$bx <= ($x1 + $reach) / $::bin} {incr bx} {
    for {set by [expr {($y0 - $reach) / $::bin}]} {$by <= ($y1 + $reach) / $::bin} {incr by} {
      if {![info exists ::shapes($name,$bx,$by)]} { continue }
      foreach shape $::shapes($name,$bx,$by) {
        lassign $shape a0 b0 a1 b1 other kind
        if {$other eq $owner} { continue }
        if {$kind eq "power"} {
          set gap $::clearance(power,$name)
          if {$a0 - $x1 < $gap && $x0 - $a1 < $gap && $b0 - $y1 < $gap && $y0 - $b1 < $gap} { return 1 }
          continue
        }
        if {$::horizontal($name)} {
          set across [expr {max($b0 - $y1, $y0 - $b1)}]
          set along  [expr {max($a0 - $x1, $x0 - $a1)}]
          set ends   [list $a0 $a1 $x0 $x1]
        } else {
          set across [expr {max($a0 - $x1, $x0 - $a1)}]
          set along  [expr {max($b0 - $y1, $y0 - $b1)}]
          set ends   [list $b0 $b1 $y0 $y1]
        }
        if {$across >= $::clearance(trunk,$name)} { continue }
        if {$across < [$::layer($name) getSpacing]} {
          if {$along < $::end_clearance($name)} { return 1 }
          continue
        }
        # Next track: no line end of one within reach of a line end of the other
        if {$along < $::end_clearance($name)} {
          lassign $ends e0 e1 f0 f1
          foreach e [list $e0 $e1] {
            foreach f [list $f0 $f1] {
              if {abs($e - $f) < $::end_clearance($name)} { return 1 }
            }
          }
          if {$along >= 0} { return 1 }
        }
      }
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set name [[$sbox getTechLayer] getName]
        if {[info exists clearance(power,$name)]} {
          add_shape $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $net_name power
        }
        continue
      }
      set power_via [$sbox getTechVia]
      if {$power_via eq "NULL"} { set power_via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] vx vy
      foreach box [$power_via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {![info exists clearance(power,$name)]} { continue }
        add_shape $name [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]] $net_name power
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach name {M2 M3 M4} {
    add_shape $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName] power
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {![info exists clearance(power,$name)]} { continue }
      add_shape $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$bterm getNet] getName] power
    }
  }
}

# ----------------------------------------------------------------------------
# Via stacks
# ----------------------------------------------------------------------------
# A stack climbs from the pin to M6 with one short landing wire on each
# layer, since the M3 and M5 tracks never meet, nor the M4 and M6 tracks.
# Each landing stays within one pitch of the layer above, the pin-access
# limit of the clock report, and is stretched to its minimum area.

# Wire from (x0 y0) to (x1 y1), extended at the far end to the minimum length
proc landing {name x0 y0 x1 y1} {
  set half [expr {$::width($name) / 2}]
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set extension [expr {max($half, $::min_length($name) - $span - $half)}]
  if {$::horizontal($name)} {
    set sign [expr {$x1 >= $x0 ? 1 : -1}]
    set box [list [expr {min($x0 - $sign * $half, $x1 + $sign * $extension)}] [expr {$y0 - $half}] \
                  [expr {max($x0 - $sign * $half, $x1 + $sign * $extension)}] [expr {$y0 + $half}]]
  } else {
    set sign [expr {$y1 >= $y0 ? 1 : -1}]
    set box [list [expr {$x0 - $half}] [expr {min($y0 - $sign * $half, $y1 + $sign * $extension)}] \
                  [expr {$x0 + $half}] [expr {max($y0 - $sign * $half, $y1 + $sign * $extension)}]]
  }
  return [list $box $extension]
}

proc pad_box {via_name name x y} {
  lassign $::pad($via_name,$name) a0 b0 a1 b1
  return [list [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
}

proc merge {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}

# Nearest tracks of a layer to a coordinate, within a distance
proc near_tracks {name at distance} {
  set found [tracks $name [expr {$at - $distance}] [expr {$at + $distance}]]
  return [lsort -command [list by_distance $at] $found]
}
proc by_distance {at a b} {
  return [expr {abs($a - $at) - abs($b - $at)}]
}

# Stacks of one pin as a list of {top_x top_y levels shapes}: levels is the
# list of {via x y extension} from M6 down to the pin, shapes {layer box}.
proc pin_stacks {iterm owner {limit 12}} {
  set starts {}
  foreach item [$iterm getGeometries] {
    lassign $item shape_layer rect
    set name [$shape_layer getName]
    set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
    if {$name eq "M1" && $x1 - $x0 >= 18 && $y1 - $y0 >= 22} {
      set x [expr {($x0 + $x1) / 2}]
      foreach y [tracks M2 [expr {$y0 + 11}] [expr {$y1 - 11}]] { lappend starts [list M1 $x $y] }
    } elseif {$name eq "M2" && $x1 - $x0 >= 28} {
      set y [expr {($y0 + $y1) / 2}]
      if {[tracks M2 $y $y] eq ""} { continue }
      foreach x [tracks M3 [expr {$x0 + 14}] [expr {$x1 - 14}]] { lappend starts [list M2 $x $y] }
    }
  }
  set stacks {}
  set tops [dict create]
  foreach start $starts {
    lassign $start base xp y2
    if {$base eq "M1"} {
      set x3_options [near_tracks M3 $xp 36]
    } else {
      set x3_options [list $xp]
    }
    foreach x3 $x3_options {
      set shapes2 {}
      if {$base eq "M1"} {
        if {$x3 == $xp} { continue }
        lassign [landing M2 $x3 $y2 $xp $y2] box2 ext2
        set shapes2 [list M2 [merge [list $box2 [pad_box VIA12 M2 $xp $y2] [pad_box VIA23 M2 $x3 $y2]]]]
        if {[blocked M2 [lindex $shapes2 1] $owner]} { continue }
      } else {
        set ext2 0
        if {[blocked M2 [pad_box VIA23 M2 $x3 $y2] $owner]} { continue }
      }
      foreach y4 [near_tracks M4 $y2 45] {
        lassign [landing M3 $x3 $y4 $x3 $y2] box3 ext3
        set box3 [merge [list $box3 [pad_box VIA23 M3 $x3 $y2] [pad_box VIA34 M3 $x3 $y4]]]
        if {[blocked M3 $box3 $owner]} { continue }
        foreach x5 [near_tracks M5 $x3 60] {
          lassign [landing M4 $x5 $y4 $x3 $y4] box4 ext4
          set box4 [merge [list $box4 [pad_box VIA34 M4 $x3 $y4] [pad_box VIA45 M4 $x5 $y4]]]
          if {[blocked M4 $box4 $owner]} { continue }
          foreach y6 [near_tracks M6 $y4 80] {
            if {[dict exists $tops "$x5 $y6"]} { continue }
            lassign [landing M5 $x5 $y6 $x5 $y4] box5 ext5
            set box5 [merge [list $box5 [pad_box VIA45 M5 $x5 $y4] [pad_box VIA56 M5 $x5 $y6]]]
            if {[blocked M5 $box5 $owner]} { continue }
            set box6 [pad_box VIA56 M6 $x5 $y6]
            if {[blocked M6 $box6 $owner]} { continue }
            dict set tops "$x5 $y6" 1
            set levels [list [list VIA56 $x5 $y4 $ext5] [list VIA45 $x3 $y4 $ext4] [list VIA34 $x3 $y2 $ext3]]
            if {$base eq "M1"} {
              lappend levels [list VIA23 $xp $y2 $ext2] [list VIA12 {} {} {}]
            } else {
              lappend levels [list VIA23 {} {} {}]
            }
            set shapes [concat $shapes2 [list M3 $box3 M4 $box4 M5 $box5 M6 $box6]]
            lappend stacks [list $x5 $y6 $levels $shapes]
            if {[llength $stacks] >= $limit} { return $stacks }
          }
        }
      }
    }
  }
  return $stacks
}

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

# Each pin of a trunk cell reserves one stack, in turn, so that the stacks
# of one cell clear each other. Returns 0 and reserves nothing when a pin
# has no clear stack.
set reserved [dict create]
proc unreserve {iterms} {
  foreach iterm $iterms {
    if {![dict exists $::reserved $iterm]} { continue }
    set owner [[$iterm getNet] getName]
    foreach {name box} [lindex [dict get $::reserved $iterm] 3] {
      lassign $box x0 y0 x1 y1
      for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
          set key $name,$bx,$by
          set index [lsearch -exact $::shapes($key) [list $x0 $y0 $x1 $y1 $owner trunk]]
          set ::shapes($key) [lreplace $::shapes($key) $index $index]
        }
      }
    }
    dict unset ::reserved $iterm
  }
}
proc reserve_cell {name} {
  set done {}
  foreach iterm [dict get $::trunk_insts $name] {
    set owner [[$iterm getNet] getName]
    set stacks [pin_stacks $iterm $owner 1]
    if {[llength $stacks] == 0} {
      unreserve $done
      return 0
    }
    set stack [lindex $stacks 0]
    foreach {layer_name box} [lindex $stack 3] { add_shape $layer_name $box $owner trunk }
    dict set ::reserved $iterm $stack
    lappend done $iterm
  }
  return 1
}

set moved 0
set unplaceable {}
dict for {name iterms} $trunk_insts {
  if {[reserve_cell $name]} { continue }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x0 y0
  set orient0 [$inst getOrient]
  set width_here [[$inst getMaster] getWidth]
  set candidates {}
  foreach dy {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
    set y [expr {$y0 + $dy * $row_height}]
    if {![dict exists $rows $y]} { continue }
    foreach segment [dict get $rows $y] {
      lassign $segment orient row_x0 row_x1
      for {set dx -40} {$dx <= 40} {incr dx} {
        set x [expr {$x0 + $dx * $site_width}]
        if {$x < $row_x0 || $x + $width_here > $row_x1} { continue }
        lappend candidates [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $x $y $orient]
      }
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    if {[overlaps $name $x [expr {$x + $width_here}] $y]} { continue }
    $inst setOrient [expr {$orient eq "MX" && $orient0 in {R180 MY} ? "R180" : ($orient eq "R0" && $orient0 in {R180 MY} ? "MY" : $orient)}]
    $inst setLocation $x $y
    if {[reserve_cell $name]} {
      release $name $y0
      occupy $name [list $x $y [expr {$x + $width_here}] [expr {$y + $row_height}]]
      incr moved
      set placed 1
      break
    }
  }
  if {!$placed} {
    $inst setOrient $orient0
    $inst setLocation $x0 $y0
    lappend unplaceable $name
  }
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

# ----------------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------------
# Each net is a spine with stubs. A net taller than wide has an M7 spine,
# which each stack top reaches by an M6 stub on its own track, or else by a
# step through M7 to a free M6 track nearby. A wider one has an M6 spine,
# which takes the stack tops on its own track directly and the others
# through an M6 jog to an M7 stub. The spine track nearest the pins' middle
# that every stub can reach is taken, nets with more pins first.
proc span_box {name at from to} {
  set half [expr {$::width($name) / 2}]
  set lo [expr {min($from, $to) - $half}]
  set hi [expr {max($from, $to) + $half}]
  if {$::horizontal($name)} {
    return [list $lo [expr {$at - $half}] $hi [expr {$at + $half}]]
  }
  return [list [expr {$at - $half}] $lo [expr {$at + $half}] $hi]
}

# Nodes of a net: {kind object {stacks}} for a pin, {port object x y layer}
proc net_nodes {dbnet} {
  set nodes {}
  foreach iterm [$dbnet getITerms] {
    if {![dict exists $::reserved $iterm]} { return [list "" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
    lappend nodes [list pin $iterm [list [dict get $::reserved $iterm]]]
  }
  foreach bterm [$dbnet getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend nodes [list port $bterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
  return [list $nodes ""]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A connection runs from a spine tap to a stack top as {tap ops shapes}: ops
# are the encoder steps after the tap, shapes the boxes to clear.
proc clear_shapes {shapes owner} {
  foreach {name box} $shapes {
    if {[blocked $name $box $owner]} { return 0 }
  }
  return 1
}

proc run_shape {name at from to pad_from pad_to} {
  return [merge [list [span_box $name $at $from $to] $pad_from $pad_to]]
}

# From a vertical spine at x: an M6 stub on the top's own track, or else a
# step through M7 to a free M6 track nearby
proc vertical_connection {owner x5 y6 x} {
  set top [pad_box VIA56 M6 $x5 $y6]
  set shapes [list M7 [pad_box VIA67 M7 $x $y6] \
                   M6 [run_shape M6 $y6 $x $x5 [pad_box VIA67 M6 $x $y6] $top]]
  if {[clear_shapes $shapes $owner]} {
    lassign [landing M6 $x $y6 $x5 $y6] - extension
    return [list $y6 [list [list via VIA67] [list point $x5 $y6 $extension]] $shapes]
  }
  set toward [expr {$x > $x5 ? 1 : -1}]
  foreach x7 [near_tracks M7 [expr {$x5 + $toward * 64}] 64] {
    if {$x7 == $x} { continue }
    foreach y_tap [near_tracks M6 $y6 960] {
      if {$y_tap == $y6} { continue }
      set shapes [list M7 [pad_box VIA67 M7 $x $y_tap] \
                       M6 [run_shape M6 $y_tap $x $x7 [pad_box VIA67 M6 $x $y_tap] [pad_box VIA67 M6 $x7 $y_tap]] \
                       M7 [run_shape M7 $x7 $y_tap $y6 [pad_box VIA67 M7 $x7 $y_tap] [pad_box VIA67 M7 $x7 $y6]] \
                       M6 [merge [list [lindex [landing M6 $x7 $y6 $x5 $y6] 0] [pad_box VIA67 M6 $x7 $y6] $top]]]
      if {![clear_shapes $shapes $owner]} { continue }
      lassign [landing M6 $x $y_tap $x7 $y_tap] - run_extension
      lassign [landing M7 $x7 $y_tap $x7 $y6] - step_extension
      lassign [landing M6 $x7 $y6 $x5 $y6] - jog_extension
      set ops [list [list via VIA67] [list point $x7 $y_tap $run_extension] \
                    [list via VIA67] [list point $x7 $y6 $step_extension] \
                    [list via VIA67] [list point $x5 $y6 $jog_extension]]
      return [list $y_tap $ops $shapes]
    }
  }
  return ""
}

# From a horizontal spine at y: the top itself when it is on the spine's
# track, or else an M6 jog to an M7 stub down to the spine
proc horizontal_connection {owner x5 y6 y} {
  if {$y6 == $y} { return [list $x5 {} {}] }
  set top [pad_box VIA56 M6 $x5 $y6]
  foreach x7 [near_tracks M7 $x5 640] {
    set shapes [list M6 [merge [list [lindex [landing M6 $x7 $y6 $x5 $y6] 0] [pad_box VIA67 M6 $x7 $y6] $top]] \
                     M7 [run_shape M7 $x7 $y $y6 [pad_box VIA67 M7 $x7 $y] [pad_box VIA67 M7 $x7 $y6]] \
                     M6 [pad_box VIA67 M6 $x7 $y]]
    if {![clear_shapes $shapes $owner]} { continue }
    lassign [landing M7 $x7 $y $x7 $y6] - step_extension
    lassign [landing M6 $x7 $y6 $x5 $y6] - jog_extension
    set ops [list [list via VIA67] [list point $x7 $y6 $step_extension] \
                  [list via VIA67] [list point $x5 $y6 $jog_extension]]
    return [list $x7 $ops $shapes]
  }
  return ""
}

# Spine on layer at coordinate, or "" when a node cannot reach it
proc spine_route {owner nodes spine_layer at} {
  set plan {}
  set taps {}
  foreach node $nodes {
    if {[lindex $node 0] eq "port"} {
      lassign $node - bterm px py name
      if {$name ne $spine_layer} { return "" }
      if {$spine_layer eq "M7" && $px != $at} { return "" }
      if {$spine_layer eq "M6" && $py != $at} { return "" }
      lappend taps [expr {$spine_layer eq "M7" ? $py : $px}]
      continue
    }
    lassign [lindex $node 2 0] x5 y6
    if {$spine_layer eq "M7"} {
      set connection [vertical_connection $owner $x5 $y6 $at]
    } else {
      set connection [horizontal_connection $owner $x5 $y6 $at]
    }
    if {$connection eq ""} { return "" }
    lappend plan [list $node $connection]
    lappend taps [lindex $connection 0]
  }
  set taps [lsort -integer -unique $taps]
  if {[llength $taps] < 2} { return "" }
  set spine [span_box $spine_layer $at [lindex $taps 0] [lindex $taps end]]
  if {[blocked $spine_layer $spine $owner]} { return "" }
  return [list $spine_layer $at $taps $plan]
}

proc route_net {dbnet nodes} {
  set owner [$dbnet getName]
  set xs {}
  set ys {}
  set forced ""
  foreach node $nodes {
    if {[lindex $node 0] eq "port"} {
      lassign $node - bterm px py name
      set forced [list $name $px $py]
      continue
    }
    lassign [lindex $node 2 0] x5 y6
    lappend xs $x5
    lappend ys $y6
  }
  set x_mid [median $xs]
  set y_mid [median $ys]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$forced ne ""} {
    lassign $forced name px py
    if {$name eq "M6"} { return [spine_route $owner $nodes M6 $py] }
    return [spine_route $owner $nodes M7 $px]
  }
  set orders [expr {$wide ? {horizontal vertical} : {vertical horizontal}}]
  foreach order $orders {
    if {$order eq "vertical"} {
      foreach x [near_tracks M7 $x_mid 6400] {
        set result [spine_route $owner $nodes M7 $x]
        if {$result ne ""} { return $result }
      }
    } else {
      foreach y [near_tracks M6 $y_mid 6400] {
        set result [spine_route $owner $nodes M6 $y]
        if {$result ne ""} { return $result }
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Wiring file
# ----------------------------------------------------------------------------
# One line a net: name, spine layer and track, taps, and for each pin the
# encoder steps from its tap down to the pin. The route stage writes the
# wires from it after its repairs.
proc record {owner name box} {
  add_shape $name $box $owner trunk
}

proc plan_line {dbnet route} {
  set owner [$dbnet getName]
  lassign $route spine_layer at taps plan
  record $owner $spine_layer [span_box $spine_layer $at [lindex $taps 0] [lindex $taps end]]
  set items {}
  foreach item $plan {
    lassign $item node connection
    lassign $connection tap ops shapes
    foreach {name box} $shapes { record $owner $name $box }
    lassign [lindex $node 2 0] x5 y6 levels
    foreach level $levels {
      lassign $level via_name x y extension
      lappend ops [list via $via_name]
      if {$x ne ""} { lappend ops [list point $x $y $extension] }
    }
    set iterm [lindex $node 1]
    set inst [$iterm getInst]
    lappend items [list $tap $ops [$inst getName] [[$iterm getMTerm] getName] \
                        [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $owner $spine_layer $at $taps $items]
}

set wiring [open $cts/trunk_wiring.txt w]
set failed {}
set routed 0
foreach dbnet [lsort -command {apply {{a b} {expr {[llength [$b getITerms]] - [llength [$a getITerms]]}}}} $trunk_nets] {
  lassign [net_nodes $dbnet] nodes missing
  if {$missing ne ""} {
    lappend failed [list [$dbnet getName] "no stack at $missing"]
    continue
  }
  set route [route_net $dbnet $nodes]
  if {$route eq ""} {
    lappend failed [list [$dbnet getName] "no spine track"]
    continue
  }
  puts $wiring [plan_line $dbnet $route]
  incr routed
}
close $wiring
puts "trunk: $routed of [llength $trunk_nets] nets planned, [llength $failed] left to the router"
foreach item $failed {
  utl::warn FLW 122 "trunk net [lindex $item 0] has no wiring: [lindex $item 1]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $cts/reports
set summary [open $cts/reports/trunk.rpt w]
summary_line $summary trunk_nets [llength $trunk_nets]
summary_line $summary trunk_cells [dict size $trunk_insts]
summary_line $summary cells_moved $moved
summary_line $summary cells_without_site [llength $unplaceable]
summary_line $summary nets_planned $routed
summary_line $summary nets_left_to_router [llength $failed]
close $summary
puts [exec cat $cts/reports/trunk.rpt]

write_db $cts/7_2_trunk.odb
