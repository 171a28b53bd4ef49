# ============================================================================
# clock_report.tcl : clock latency, skew, slew and trunk layers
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

# Boxes of a net's pins, grown by reach
proc pin_boxes {dbnet reach} {
  set boxes {}
  foreach iterm [$dbnet getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$dbnet getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc inside_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} { return 1 }
  }
  return 0
}

proc shape_length {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x1 - $x0, $y1 - $y0)}]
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
  if {$fault ni {none trunk_layer}} { error "no fault $fault" }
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

  # Layers of the routed clock nets
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round([setting CLOCK_PIN_REACH 1.0] * $dbu)}]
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
    puts "INFO layers: no clock net of $database is routed, layers not checked"
    return
  }
  verdict [expr {[llength $unrouted] == 0}] "routed clock nets" \
    "$wired of [expr {[llength $trunks] + [llength $leaves]}] clock nets have wires"
  foreach name [lrange $unrouted 0 9] { puts "     no wire: $name" }

  if {$fault eq "trunk_layer"} {
    # Moves the longest trunk segment to the top leaf layer, in this session only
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
    puts "fault: segment of [[lindex $item 0] getName] on [lindex $shape 0] moved to [lindex $leaf_layers end]"
  }

  set off_trunk {}
  set access 0
  set trunk_length 0
  foreach item $trunk_shapes {
    lassign $item dbnet shapes
    set pins [pin_boxes $dbnet $reach]
    foreach shape $shapes {
      lassign $shape layer is_via box
      if {$is_via} { continue }
      set trunk_length [expr {$trunk_length + [shape_length $box]}]
      if {$layer in $trunk_layers} { continue }
      if {[inside_any $box $pins]} { incr access; continue }
      lappend off_trunk [list [$dbnet getName] $layer [expr {[shape_length $box] / double($dbu)}]]
    }
  }
  verdict [expr {[llength $off_trunk] == 0 && [llength $trunk_shapes] == [llength $trunks]}] "trunk layers" [format \
    "%d of %d trunk nets routed, %.1f um of wire, %d segments off %s, %d pin access segments within %.1f um of a pin" \
    [llength $trunk_shapes] [llength $trunks] [expr {$trunk_length / double($dbu)}] [llength $off_trunk] \
    [join $trunk_layers /] $access [expr {$reach / double($dbu)}]]
  foreach item [lrange $off_trunk 0 9] {
    puts [format "     %s on %s, %.2f um" {*}$item]
  }

  set off_leaf 0
  set off_length 0
  set leaf_length 0
  foreach item $leaf_shapes {
    lassign $item dbnet shapes
    set pins [pin_boxes $dbnet $reach]
    foreach shape $shapes {
      lassign $shape layer is_via box
      if {$is_via} { continue }
      set leaf_length [expr {$leaf_length + [shape_length $box]}]
      if {$layer in $leaf_layers || [inside_any $box $pins]} { continue }
      incr off_leaf
      set off_length [expr {$off_length + [shape_length $box]}]
    }
  }
  puts [format "INFO leaf layers: %d leaf nets, %.1f um of wire, %d segments (%.1f um) off %s" \
    [llength $leaf_shapes] [expr {$leaf_length / double($dbu)}] $off_leaf \
    [expr {$off_length / double($dbu)}] [join $leaf_layers /]]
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
