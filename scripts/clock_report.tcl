# ============================================================================
# clock_report.tcl : clock latency, skew, slew and clock layers
# ============================================================================

source flow/common.tcl

set failures 0

proc verdict {pass name text} {
  puts "[expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} { incr ::failures }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# Edge of the clock pin that launches the register's output
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Late arrival at the pin in ps, counted from the clock's own edge
proc latency {pin clock} {
  set edge [active_edge $pin]
  if {$edge eq ""} { error "[get_full_name $pin] launches nothing" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] - name mark]} {
    error "[get_full_name $pin] has no propagated clock arrival ([$path tag])"
  }
  if {$name ne $clock} { error "[get_full_name $pin] is clocked by $name, not by $clock" }
  set source [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  return [sta::time_sta_ui [expr {[$path arrival] - $source}]]
}

# ----------------------------------------------------------------------------
# Wire segments
# ----------------------------------------------------------------------------
# {layer is_via box} of every shape in a net's wire
proc wire_shapes {dbnet} {
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        lappend shapes [list via 1 $box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] 0 $box]
      }
    }
  }
  return $shapes
}

# Boxes of a net's pins
proc pin_boxes {dbnet} {
  set boxes {}
  foreach term [concat [$dbnet getITerms] [$dbnet getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Gap between a box and the nearest pin box, x and y gaps added
proc pin_distance {box boxes} {
  lassign $box x0 y0 x1 y1
  set nearest ""
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    set gap [expr {max(0, $a0 - $x1, $x0 - $a1) + max(0, $b0 - $y1, $y0 - $b1)}]
    if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
  }
  return $nearest
}

proc shape_length {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0)}]
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
# A trunk net climbs from each M1 pin to the lowest trunk layer through one
# via stack. On each layer of the stack the upper via must sit on a track of
# the layer above, which crosses this one, so the two vias stand at most one
# pitch of the layer above apart. The longest legal segment on a layer is
# that pitch plus half of each via's metal pad along the layer, cut and
# enclosure, from the kit's default vias, and at least the minimum-area
# length. A stack segment lies within the sum of the longest segments of the
# layers below it from its pin. Returns {layer {length reach}} in dbu.
proc pin_access_limits {trunk_layers} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set lowest ""
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name in the technology" }
    set level [$layer getRoutingLevel]
    if {$lowest eq "" || $level < $lowest} { set lowest $level }
  }

  set limits [dict create]
  set reach 0
  for {set level 1} {$level < $lowest} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "x" : "y"}]
    set pads [dict create below 0 above 0]
    foreach via [$tech getVias] {
      if {![$via isDefault]} { continue }
      set bottom [[$via getBottomLayer] getRoutingLevel]
      if {$bottom == $level - 1} { set side below } elseif {$bottom == $level} { set side above } else { continue }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} { continue }
        set extent [expr {$axis eq "x" ? [$box getDX] : [$box getDY]}]
        dict set pads $side [expr {max([dict get $pads $side], $extent)}]
      }
    }
    if {[dict get $pads above] == 0 || ($level > 1 && [dict get $pads below] == 0)} {
      error "no default via lands on $name from both sides"
    }

    # The pin layer carries no wire of its own, only the pad of its via.
    if {$level == 1} {
      dict set limits $name [list [dict get $pads above] 0]
      continue
    }
    set upper [$tech findRoutingLayer [expr {$level + 1}]]
    set via_length [expr {[$upper getPitch] + ([dict get $pads below] + [dict get $pads above] + 1) / 2}]
    set area_length [expr {int(ceil([$layer getArea] * $dbu * $dbu / [$layer getWidth]))}]
    set length [expr {max($via_length, $area_length)}]
    dict set limits $name [list $length $reach]
    set reach [expr {$reach + $length}]
  }
  return $limits
}

# A segment below the trunk layers that belongs to a pin's via stack
proc is_pin_access {layer box pins limits} {
  if {![dict exists $limits $layer]} { return 0 }
  lassign [dict get $limits $layer] length reach
  return [expr {[shape_length $box] <= $length && [pin_distance $box $pins] <= $reach}]
}

# ----------------------------------------------------------------------------
# Global route guides
# ----------------------------------------------------------------------------
# Before detailed route the layers are judged on the guides. A trunk guide
# below the trunk layers must be a single gcell that holds one of the net's
# pins, as its via stack.
proc trunk_guides {trunks trunk_layers database} {
  set guided 0
  foreach net $trunks {
    if {[llength [[sta::sta_to_db_net $net] getGuides]] > 0} { incr guided }
  }
  if {$guided == 0} {
    puts "INFO layers: no clock net of $database is routed or guided, layers not checked"
    return
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "guides without a gcell grid in $database" }
  set gcell_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set gcell_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set away {}
  set counts [dict create]
  foreach net $trunks {
    set dbnet [sta::sta_to_db_net $net]
    set guides [$dbnet getGuides]
    if {[llength $guides] == 0} { continue }
    set pins [pin_boxes $dbnet]
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      dict incr counts $layer
      if {$layer in $trunk_layers} { continue }
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box dx] <= $gcell_x && [$box dy] <= $gcell_y && [pin_distance $corners $pins] == 0} { continue }
      lappend away [list [$dbnet getName] $layer [expr {[shape_length $corners] / double($dbu)}]]
    }
  }
  set names [lsort -unique [lmap item $away {lindex $item 0}]]
  verdict [expr {[llength $away] == 0 && $guided == [llength $trunks]}] "trunk guides" [format \
    "%d of %d trunk nets guided, %d guides off %s away from a pin, on %d nets" \
    $guided [llength $trunks] [llength $away] [join $trunk_layers /] [llength $names]]
  puts "     guides by layer: [lsort -stride 2 -index 0 $counts]"
  foreach item [lrange $away 0 9] {
    puts [format "     %s on %s, %.2f um" {*}$item]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc clock_report {} {
  set database [setting CLOCK_REPORT_DB]
  set limit    [setting CLOCK_LATENCY_LIMIT 350]
  set slew_limit [setting CLOCK_SLEW_LIMIT 45]
  set trunk_layers [setting CLOCK_TRUNK_LAYERS "M6 M7"]
  set leaf_layers  [setting CLOCK_LEAF_LAYERS "M2 M3 M4 M5"]
  set clocks [setting CLOCK_PORTS "clk reg_clk"]
  set routed [setting CLOCK_REPORT_ROUTED 0]
  set fault  [setting CLOCK_REPORT_FAULT none]
  if {$fault ni {none trunk_layer pin_access leaf_layer}} { error "no fault $fault" }
  if {![file exists $database]} { error "no database $database" }

  read_db $database
  read_kit_libs
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_ROLE) slow
  set ::clock_tree_built 1
  read_timing_constraints $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_REPORT_SPEF)]} { error "no parasitics $::env(CLOCK_REPORT_SPEF)" }
    read_spef $::env(CLOCK_REPORT_SPEF)
    puts "parasitics: $::env(CLOCK_REPORT_SPEF)"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "parasitics: global route estimate from the guides of $database"
  } else {
    set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
    estimate_parasitics -placement
    puts "parasitics: placement estimate, clock wires as [setting CTS_WIRE_LAYER]"
  }
  puts "database: $database, SS libraries, func mode, latency limit $limit ps, slew limit $slew_limit ps"

  foreach clock $clocks {
    set found [sta::find_clock $clock]
    if {$found eq "NULL"} { error "no clock $clock in $::env(SDC_FILE)" }
    if {![$found is_propagated]} { error "clock $clock is not propagated" }
  }
  sta::worst_slack_cmd max
  lassign [clock_network $clocks] trunks leaves sinks

  # Insertion delay and skew
  set latencies [dict create]
  foreach sink $sinks {
    lassign $sink pin clock
    set macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
    dict lappend latencies $clock [list [latency $pin $clock] [get_full_name $pin] $macro]
  }
  foreach clock $clocks {
    if {![dict exists $latencies $clock]} { error "clock $clock reaches no register" }
    set ranked [lsort -real -index 0 -decreasing [dict get $latencies $clock]]
    lassign [lindex $ranked 0] latest latest_pin
    lassign [lindex $ranked end] earliest earliest_pin
    set sram_pins [lsearch -all -inline -index 2 -exact $ranked 1]
    set over 0
    foreach item $ranked { if {[lindex $item 0] > $limit} { incr over } }
    verdict [expr {$over == 0}] "latency $clock" [format \
      "%d sinks, %d SRAMs, max %.1f ps at %s, limit %s ps, %d over" \
      [llength $ranked] [llength $sram_pins] $latest $latest_pin $limit $over]
    foreach item [lrange $ranked 0 4] {
      puts [format "     %7.1f ps  %s" {*}[lrange $item 0 1]]
    }
    if {[llength $sram_pins] > 0} {
      lassign [lindex $sram_pins 0] sram_latest sram_pin
      puts [format "     SRAMs from %.1f to %.1f ps, latest %s" [lindex $sram_pins end 0] $sram_latest $sram_pin]
    }
    puts [format "INFO skew %s: %.1f ps, from %.1f ps at %s to %.1f ps" \
      $clock [expr {$latest - $earliest}] $earliest $earliest_pin $latest]
  }

  # Clock slew at every pin of every clock net
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach net [concat $trunks $leaves] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
      if {$slew > $slew_limit} { lappend over [list $slew [get_full_name $pin]] }
    }
  }
  verdict [expr {[llength $over] == 0}] "clock slew" [format \
    "%d trunk and %d leaf nets, max %.1f ps at %s, limit %s ps, %d pins over" \
    [llength $trunks] [llength $leaves] $worst $worst_pin $slew_limit [llength $over]]
  foreach item [lrange [lsort -real -index 0 -decreasing $over] 0 9] {
    puts [format "     %7.1f ps  %s" {*}$item]
  }

  # Pin access limits
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limits [pin_access_limits $trunk_layers]
  dict for {layer limit} $limits {
    lassign $limit length reach
    puts [format "INFO pin access %s: segments up to %.3f um, within %.3f um of a pin" \
      $layer [expr {$length / double($dbu)}] [expr {$reach / double($dbu)}]]
  }

  # Layers of the routed clock nets
  set unrouted {}
  set wired 0
  set trunk_shapes {}
  foreach net $trunks {
    set dbnet [sta::sta_to_db_net $net]
    set shapes [wire_shapes $dbnet]
    if {[llength $shapes] == 0} { lappend unrouted [$dbnet getName]; continue }
    incr wired
    lappend trunk_shapes [list $dbnet $shapes]
  }
  set leaf_shapes {}
  foreach net $leaves {
    set dbnet [sta::sta_to_db_net $net]
    set shapes [wire_shapes $dbnet]
    if {[llength $shapes] == 0} { lappend unrouted [$dbnet getName]; continue }
    incr wired
    lappend leaf_shapes [list $dbnet $shapes]
  }
  if {$wired == 0 && !$routed} {
    trunk_guides $trunks $trunk_layers $database
    return
  }
  verdict [expr {[llength $unrouted] == 0}] "routed clock nets" \
    "$wired of [expr {[llength $trunks] + [llength $leaves]}] clock nets have wires"
  foreach name [lrange $unrouted 0 9] { puts "     no wire: $name" }

  # Faults, in this session only
  set faulted ""
  if {$fault eq "trunk_layer"} {
    # Moves the longest trunk segment to the top leaf layer
    set longest {-1 -1 -1}
    set index 0
    foreach item $trunk_shapes {
      set shape_index 0
      foreach shape [lindex $item 1] {
        set length [shape_length [lindex $shape 2]]
        if {![lindex $shape 1] && $length > [lindex $longest 0]} {
          set longest [list $length $index $shape_index]
        }
        incr shape_index
      }
      incr index
    }
    lassign $longest - index shape_index
    set item [lindex $trunk_shapes $index]
    set shape [lindex $item 1 $shape_index]
    lset trunk_shapes $index 1 $shape_index 0 [lindex $leaf_layers end]
    set faulted [list $index $shape_index]
    puts "fault: segment of [[lindex $item 0] getName] on [lindex $shape 0] moved to [lindex $leaf_layers end]"
  }
  if {$fault eq "pin_access"} {
    # Stretches the first pin access segment on the top stack layer to one
    # manufacturing grid past its limit
    set top [lindex [dict keys $limits] end]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set index 0
    foreach item $trunk_shapes {
      lassign $item dbnet shapes
      set pins [pin_boxes $dbnet]
      set shape_index 0
      foreach shape $shapes {
        lassign $shape layer is_via box
        if {!$is_via && $layer eq $top && [is_pin_access $layer $box $pins $limits]} {
          set faulted [list $index $shape_index]
          break
        }
        incr shape_index
      }
      if {$faulted ne ""} { break }
      incr index
    }
    if {$faulted eq ""} { error "no pin access segment on $top to stretch" }
    lassign $box x0 y0 x1 y1
    set horizontal [expr {[[[[ord::get_db] getTech] findLayer $top] getDirection] eq "HORIZONTAL"}]
    foreach extra [list 0 $grid] {
      set length [expr {[lindex [dict get $limits $top] 0] + $extra}]
      if {$horizontal} {
        set box [list $x0 $y0 [expr {$x0 + $length}] $y1]
      } else {
        set box [list $x0 $y0 $x1 [expr {$y0 + $length}]]
      }
      if {$extra == 0 && ![is_pin_access $top $box $pins $limits]} {
        error "a pin access segment at its limit is not taken as pin access"
      }
    }
    lset trunk_shapes [lindex $faulted 0] 1 [lindex $faulted 1] 2 $box
    puts [format "fault: pin access segment of %s on %s stretched to %.3f um" \
      [$dbnet getName] $top [expr {$length / double($dbu)}]]
  }

  if {$fault eq "leaf_layer"} {
    # Moves the longest leaf segment to the lowest trunk layer
    set longest {-1 -1 -1}
    set index 0
    foreach item $leaf_shapes {
      set shape_index 0
      foreach shape [lindex $item 1] {
        set length [shape_length [lindex $shape 2]]
        if {![lindex $shape 1] && $length > [lindex $longest 0]} {
          set longest [list $length $index $shape_index]
        }
        incr shape_index
      }
      incr index
    }
    lassign $longest - index shape_index
    set item [lindex $leaf_shapes $index]
    set shape [lindex $item 1 $shape_index]
    lset leaf_shapes $index 1 $shape_index 0 [lindex $trunk_layers 0]
    puts "fault: segment of [[lindex $item 0] getName] on [lindex $shape 0] moved to [lindex $trunk_layers 0]"
  }

  # Trunk segments below the trunk layers
  set off_trunk {}
  set access 0
  set trunk_length 0
  set segments {}
  set index 0
  foreach item $trunk_shapes {
    lassign $item dbnet shapes
    set pins [pin_boxes $dbnet]
    set shape_index 0
    foreach shape $shapes {
      lassign $shape layer is_via box
      set here [list $index $shape_index]
      incr shape_index
      if {$is_via} { continue }
      set trunk_length [expr {$trunk_length + [shape_length $box]}]
      if {$layer in $trunk_layers} { continue }
      set length [expr {[shape_length $box] / double($dbu)}]
      set distance [expr {[pin_distance $box $pins] / double($dbu)}]
      set class [expr {[is_pin_access $layer $box $pins $limits] ? "pin_access" : "off_trunk"}]
      lappend segments [list [$dbnet getName] $layer $length $distance $class]
      if {$class eq "pin_access"} { incr access; continue }
      set entry [list [$dbnet getName] $layer $length $distance]
      if {$here eq $faulted} {
        set off_trunk [linsert $off_trunk 0 [lappend entry "(fault)"]]
      } else {
        lappend off_trunk [lappend entry ""]
      }
    }
    incr index
  }
  verdict [expr {[llength $off_trunk] == 0 && [llength $trunk_shapes] == [llength $trunks]}] "trunk layers" [format \
    "%d of %d trunk nets routed, %.1f um of wire, %d segments off %s, %d pin access segments" \
    [llength $trunk_shapes] [llength $trunks] [expr {$trunk_length / double($dbu)}] [llength $off_trunk] \
    [join $trunk_layers /] $access]
  foreach item [lrange $off_trunk 0 9] {
    puts [format "     %s on %s, %.3f um, %.3f um from a pin %s" {*}$item]
  }

  # Segment list
  set listing [setting CLOCK_REPORT_SEGMENTS none]
  if {$listing ne "none"} {
    set file [open $listing w]
    puts $file [format "# %-40s %-5s %10s %10s  %s" net layer length_um pin_um class]
    foreach item [lsort -real -decreasing -index 2 $segments] {
      puts $file [format "%-42s %-5s %10.3f %10.3f  %s" {*}$item]
    }
    close $file
    puts "INFO segments: [llength $segments] trunk segments below [join $trunk_layers /] listed in $listing"
  }

  # Leaf segments off the leaf layers, pin access aside
  set off_leaf {}
  set off_length 0
  set leaf_length 0
  foreach item $leaf_shapes {
    lassign $item dbnet shapes
    set pins [pin_boxes $dbnet]
    foreach shape $shapes {
      lassign $shape layer is_via box
      if {$is_via} { continue }
      set leaf_length [expr {$leaf_length + [shape_length $box]}]
      if {$layer in $leaf_layers || [is_pin_access $layer $box $pins $limits]} { continue }
      set length [expr {[shape_length $box] / double($dbu)}]
      lappend off_leaf [list [$dbnet getName] $layer $length [expr {[pin_distance $box $pins] / double($dbu)}]]
      set off_length [expr {$off_length + [shape_length $box]}]
    }
  }
  verdict [expr {[llength $off_leaf] == 0 && [llength $leaf_shapes] == [llength $leaves]}] "leaf layers" [format \
    "%d of %d leaf nets routed, %.1f um of wire, %d segments (%.1f um) off %s" \
    [llength $leaf_shapes] [llength $leaves] [expr {$leaf_length / double($dbu)}] [llength $off_leaf] \
    [expr {$off_length / double($dbu)}] [join $leaf_layers /]]
  foreach item [lrange [lsort -real -decreasing -index 2 $off_leaf] 0 9] {
    puts [format "     %s on %s, %.3f um, %.3f um from a pin" {*}$item]
  }
}

if {[catch {clock_report} message]} {
  puts "FAIL clock report: $message"
  exit 1
}
if {$failures > 0} {
  puts "clock report: $failures checks failed"
  exit 1
}
puts "clock report: every check passed"
exit 0
