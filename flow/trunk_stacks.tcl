# ============================================================================
# trunk_stacks.tcl : via stacks from clock trunk pins to M6
# ============================================================================
# Sourced with block and tech set.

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
# M2 and M3 power shapes are rails and via pads of minimum width.
foreach name {M2 M3} { set clearance(power,$name) 20 }
foreach name {M4 M5 M6 M7} { set clearance(power,$name) 80 }
foreach name {M2 M3 M4 M5 M6 M7} {
  set clearance(trunk,$name) [$layer($name) getPitch]
  set end_clearance($name) [expr {2 * [$layer($name) getPitch]}]
}
# On its own M6 track a stack's pad keeps TRUNK_PAD_APART from other trunk
# shapes, since each net's M6 wire leaves its pad along that track: in trial
# T42 the trunk route ran the M6 wire of one net through the pad of another
# net's stack 0.19 um away on the same track, a short that its iterations
# left.
set pad_apart [expr {round($::env(TRUNK_PAD_APART) * $dbu)}]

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
          if {$name eq "M6" && $along < $::pad_apart} { return 1 }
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
# Starts are {layer x y} of the first via; without them every point of the
# pin's M1 and M2 shapes on a track is tried.
proc pin_stacks {iterm owner {limit 12} {given {}}} {
  set starts $given
  if {[llength $given] > 0} { set geometries {} } else { set geometries [$iterm getGeometries] }
  foreach item $geometries {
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
# Corridors
# ----------------------------------------------------------------------------
# The trunk route closes M2 to M5 but for a corridor over each stack: the
# stack's landing on each layer, stretched along the layer to the pin-access
# limit of the clock report, and grown by the clearance that the router
# keeps to an obstruction, which it takes for wide metal.
# A landing may lie as far from its pin as the landings below it are long.
set ::reach [dict create]
set distance 0
foreach {name length} $::env(TRUNK_ACCESS_LIMITS) {
  set ::limit($name) [expr {round($length * $dbu)}]
  dict set ::reach $name $distance
  set distance [expr {$distance + $limit($name)}]
}
foreach {name along across} $::env(TRUNK_CORRIDOR_MARGINS) {
  set ::margin($name,along) [expr {round($along * $dbu)}]
  set ::margin($name,across) [expr {round($across * $dbu)}]
}

# Box grown by the layer's margins, and first along the layer to length
proc grown {name box {length 0}} {
  lassign $box x0 y0 x1 y1
  set along $::margin($name,along)
  set across $::margin($name,across)
  if {$::horizontal($name)} {
    set grow [expr {max(0, ($length - ($x1 - $x0)) / 2)}]
    return [list [expr {$x0 - $grow - $along}] [expr {$y0 - $across}] \
                 [expr {$x1 + $grow + $along}] [expr {$y1 + $across}]]
  }
  set grow [expr {max(0, ($length - ($y1 - $y0)) / 2)}]
  return [list [expr {$x0 - $across}] [expr {$y0 - $grow - $along}] \
               [expr {$x1 + $across}] [expr {$y1 + $grow + $along}]]
}

# Corridors of a stack, {layer box ...}. On the layers of
# TRUNK_CORRIDOR_UNSTRETCHED the corridor is the planned landing grown by the
# margins only: stretched to the limit, the M5 corridor let the router put
# the M6 via farther than one M6 pitch from the M4 via, and with the spacing
# that it gave up at a corridor's end, landings came out at 0.132 um (T12).
proc stack_corridors {stack} {
  set corridors {}
  foreach {name box} [lindex $stack 3] {
    if {![info exists ::limit($name)]} { continue }
    set length [expr {$name in $::env(TRUNK_CORRIDOR_UNSTRETCHED) ? 0 : $::limit($name)}]
    lappend corridors $name [grown $name $box $length]
  }
  return $corridors
}

proc boxes_meet {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b a0 b0 a1 b1
  return [expr {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1}]
}

# Whether a stack's corridors keep clear of those kept for other pins of its
# net
proc corridors_clear {net stack} {
  if {![dict exists $::own_corridors $net]} { return 1 }
  foreach {name box} [stack_corridors $stack] {
    foreach {other corridor} [dict get $::own_corridors $net] {
      if {$other eq $name && [boxes_meet $box $corridor]} { return 0 }
    }
  }
  return 1
}

# One stack for a pin from the router's preferred access point, else from
# any other point of the pin. A stack whose corridor meets a corridor of
# another pin of the same net is not taken: the router would join the two
# landings there into one wire longer than the pin-access limit (T12: M5
# segments of 0.132 and 0.264 um between a driver and a sink side by side).
# The stack's shapes are reserved and its corridors kept for the net.
# Returns {status pin stack owner}, status planned, elsewhere or failed.
set own_corridors [dict create]
proc plan_pin {iterm} {
  set net [[$iterm getNet] getName]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  # Each pin's stack is its own owner, so that the stacks of one net keep
  # the same clearance to each other as to other nets' stacks (T12: two
  # landings of one net 10 nm apart on M5, two M6 pads 26 nm apart).
  set owner "$net $pin"
  set points [$iterm getPrefAccessPoints]
  if {[llength $points] == 0} { return [list failed "$pin (no access point)" {} $owner] }
  lassign [[$iterm getInst] getLocation] lx ly
  lassign [[lindex $points 0] getPoint] ax ay
  set start [list [[[lindex $points 0] getLayer] getName] [expr {$ax + $lx}] [expr {$ay + $ly}]]
  set status planned
  set chosen {}
  foreach given [list [list $start] {}] {
    foreach stack [pin_stacks $iterm $owner 12 $given] {
      if {[corridors_clear $net $stack]} { set chosen $stack; break }
    }
    if {$chosen ne ""} { break }
    set status elsewhere
  }
  if {$chosen eq ""} { return [list failed "$pin (no clear stack)" {} $owner] }
  foreach {name box} [lindex $chosen 3] { add_shape $name $box $owner trunk }
  foreach {name box} [stack_corridors $chosen] { dict lappend ::own_corridors $net $name $box }
  set text [expr {$status eq "elsewhere" ? "$pin (no clear stack from [lrange $start 1 2])" : $pin}]
  return [list $status $text $chosen $owner]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Each layer of holes ({layer {box ...}}) is closed over the die but for its
# holes, in bands one row pair tall, each cut at the holes' edges. Returns
# the obstructions made.
proc close_layers {holes} {
  set block $::block
  set die [$block getDieArea]
  set die_x0 [$die xMin]; set die_y0 [$die yMin]; set die_x1 [$die xMax]; set die_y1 [$die yMax]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set made {}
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
            lappend made [odb::dbObstruction_create $block $::layer($name) $x $y0 $a0 $y1]
          }
          set x [expr {max($x, $a1)}]
        }
        if {$x < $die_x1} {
          lappend made [odb::dbObstruction_create $block $::layer($name) $x $y0 $die_x1 $y1]
        }
      }
    }
  }
  return $made
}

# Pin shapes on the corridor layers stay open, those of the held nets too,
# since an obstruction over a pin of a net counts as a short. Returns holes
# {layer {box ...}}.
proc pin_holes {} {
  set holes [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        set name [$shape_layer getName]
        if {![info exists ::limit($name)]} { continue }
        dict lappend holes $name [grown $name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }
  }
  return $holes
}

# Plans a stack for each pin of the nets and adds its corridors to holes;
# a pin without a stack leaves the corridor layers open over it, within the
# reach of a stack. Prints the count under label. Returns {holes planned
# elsewhere failed}.
proc plan_nets {nets holes label} {
  set planned 0
  set failed {}
  set elsewhere {}
  foreach dbnet $nets {
    foreach iterm [$dbnet getITerms] {
      lassign [plan_pin $iterm] status pin stack
      if {$status eq "elsewhere"} { lappend elsewhere $pin }
      if {$status eq "failed"} {
        # The clock report judges what the router draws there.
        lappend failed $pin
        set box [$iterm getBBox]
        foreach name [dict keys $::reach] {
          set grow [expr {[dict get $::reach $name] + $::limit($name)}]
          dict lappend holes $name [grown $name [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                                     [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]]
        }
        continue
      }
      foreach {name box} [stack_corridors $stack] { dict lappend holes $name $box }
      incr planned
    }
  }
  puts "$label: [llength $nets] nets, $planned stacks planned, [llength $elsewhere] of them away from the access point, [llength $failed] pins left open"
  foreach pin [lrange $elsewhere 0 19] { puts "  stack away from the access point: $pin" }
  foreach pin [lrange $failed 0 19] { puts "  left open: $pin" }
  return [list $holes $planned $elsewhere $failed]
}
