# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock root of a net, through clock gates, buffers and inverters
# ----------------------------------------------------------------------------
# Returns {port inversions}, or {} where the net is not driven from a port
# through those cells alone.
proc scan_clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      ICG*       { set pin CLK }
      BUF* - HB* { set pin A }
      INV*       { set pin A; incr inversions }
      default    { return {} }
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set chain_clocks {}
foreach pair $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $pair :] clock count
  dict set chain_clocks $clock $count
}

set flops_by_clock [dict create]
set clock_of [dict create]
set root_of_net [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} { continue }
  if {[$si getNet] ne "NULL"} {
    utl::error FLW 70 "[$inst getName]/SI is already connected"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_of_net $clock_net]} {
    dict set root_of_net $clock_net [scan_clock_root $clock_net]
  }
  set root [dict get $root_of_net $clock_net]
  if {$root eq ""} {
    utl::error FLW 71 "[$inst getName]: clock not traced to a port"
  }
  lassign $root clock inversions
  if {$inversions % 2} {
    utl::error FLW 72 "[$inst getName]: clock $clock arrives inverted"
  }
  if {![dict exists $chain_clocks $clock]} {
    utl::error FLW 73 "[$inst getName]: clock $clock has no scan chain"
  }
  dict lappend flops_by_clock $clock $inst
  dict set clock_of $inst $clock
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A synchronizer's first stage is stitched straight into its own second
# stage. Its output then reaches no other flop, and no chain ends on it.
set pair_second [dict create]
set paired [dict create]
foreach inst [dict keys $clock_of] {
  set name [$inst getName]
  if {![string match *sync_meta* $name]} { continue }
  set second [$block findInst [string map {sync_meta sync_out} $name]]
  if {$second eq "NULL" || ![dict exists $clock_of $second]} {
    utl::error FLW 74 "$name: no second stage"
  }
  if {[dict get $clock_of $second] ne [dict get $clock_of $inst]} {
    utl::error FLW 75 "$name: second stage on another clock"
  }
  dict set pair_second $inst $second
  dict set paired $second 1
}

# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------
# The scan ports sit together on one edge and are timed at the core period,
# so every chain runs out from them through one wedge of flops and back
# through the next, and starts and ends beside its ports. Inside a wedge the
# flops go in bands of distance from the ports, serpentine across each band.
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_wedge_order {units anchor band outward} {
  lassign $anchor anchor_x anchor_y
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set radius [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    set angle  [expr {atan2($y - $anchor_y, $x - $anchor_x)}]
    set index  [expr {int($radius / $band)}]
    set across [expr {$index % 2 ? -$angle : $angle}]
    lappend keyed [list [expr {$outward ? $index : -$index}] $across $unit]
  }
  set ordered [lsort -real -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

set anchor_x 0.0
set anchor_y 0.0
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} { continue }
  set box [$bterm getBBox]
  set anchor_x [expr {$anchor_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set anchor_y [expr {$anchor_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr ports
}
if {$ports == 0} {
  utl::error FLW 76 "no scan_in or scan_out ports"
}
set anchor [list [expr {$anchor_x / $ports}] [expr {$anchor_y / $ports}]]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Clocks take chain numbers in the order of SCAN_CHAIN_CLOCKS. A clock's
# flops are cut by angle around the ports into two wedges a chain, of equal
# flop counts. Band width sqrt(3 A / N) balances the zigzag inside a band
# against the run along it.
set chains {}
set chain_clock {}
foreach clock [dict keys $chain_clocks] {
  set count [dict get $chain_clocks $clock]
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 77 "no scan flops on clock $clock"
  }
  set total [llength [dict get $flops_by_clock $clock]]
  if {$total < 2 * $count} {
    utl::error FLW 78 "$total scan flops on clock $clock for $count chains"
  }

  set units {}
  foreach inst [dict get $flops_by_clock $clock] {
    if {[dict exists $paired $inst]} { continue }
    set members [list $inst]
    if {[dict exists $pair_second $inst]} {
      lappend members [dict get $pair_second $inst]
    }
    lassign [scan_center [lindex $members end]] x y
    set angle [expr {atan2($y - [lindex $anchor 1], $x - [lindex $anchor 0])}]
    lappend units [list $x $y $members $angle]
  }

  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                         * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / $total))}]

  set wedges {}
  set wedge {}
  set done 0
  foreach unit [lsort -real -index 3 $units] {
    lappend wedge $unit
    incr done [llength [lindex $unit 2]]
    if {[llength $wedges] < 2 * $count - 1 && $done >= ([llength $wedges] + 1) * $total / (2.0 * $count)} {
      lappend wedges $wedge
      set wedge {}
    }
  }
  lappend wedges $wedge

  foreach {out back} $wedges {
    set chain {}
    foreach unit [concat [scan_wedge_order $out $anchor $band 1] [scan_wedge_order $back $anchor $band 0]] {
      lappend chain {*}[lindex $unit 2]
    }
    lappend chains $chain
    lappend chain_clock $clock
  }
}

# ----------------------------------------------------------------------------
# Fault injection for scan_stitch_fault
# ----------------------------------------------------------------------------
# mix moves the first flop of the last chain into chain 0, and open_si
# leaves one scan input of chain 0 open. The checks below must stop both.
set stitch_fault [expr {[info exists ::env(SCAN_STITCH_FAULT)] ? $::env(SCAN_STITCH_FAULT) : ""}]
if {$stitch_fault ni {"" mix open_si}} {
  utl::error FLW 82 "no stitch fault $stitch_fault"
}
if {$stitch_fault eq "mix"} {
  set moved [lindex $chains end 0]
  lset chains end [lrange [lindex $chains end] 1 end]
  lset chains 0 [linsert [lindex $chains 0] 1 $moved]
  puts "scan_stitch: fault, [$moved getName] moved into chain 0"
}

# ----------------------------------------------------------------------------
# Scan out ports freed from their constants
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, so each port arrives driven by a tie cell,
# usually through a buffer. Drivers left without a load are removed.
proc scan_remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return }
    set driver $iterm
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} { return }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead_driver $input
  }
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 79 "no port $name"
  }
  return $bterm
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set stitched_flops 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]

  set scan_in [scan_port $block "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      $qn connect $net
    }
    incr stitched_flops
  }

  set scan_out [scan_port $block "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    scan_remove_dead_driver $old
  }
  $scan_out connect $net
}

if {$stitch_fault eq "open_si"} {
  set opened [lindex $chains 0 [expr {[llength [lindex $chains 0]] / 2}]]
  [$opened findITerm SI] disconnect
  puts "scan_stitch: fault, [$opened getName]/SI left open"
}

# ----------------------------------------------------------------------------
# Checks after stitching
# ----------------------------------------------------------------------------
set open_si {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  set si [$inst findITerm SI]
  if {$se eq "NULL" || $si eq "NULL"} { continue }
  if {[$se getNet] ne "NULL" && [$si getNet] eq "NULL"} {
    lappend open_si [$inst getName]
  }
}
if {[llength $open_si] > 0} {
  utl::error FLW 80 "[llength $open_si] scan flops with SI open: [join [lrange $open_si 0 9] {, }]"
}

set faults {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set clock [lindex $chain_clock $index]
  set chain [lindex $chains $index]
  foreach inst $chain {
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {[lindex $root 0] ne $clock} {
      lappend faults "chain $index ($clock): [$inst getName] on [lindex $root 0]"
    }
  }
  if {[string match *sync_meta* [[lindex $chain end] getName]]} {
    lappend faults "chain $index ends on [[lindex $chain end] getName]"
  }
}
dict for {first second} $pair_second {
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $second} {
      lappend faults "[$first getName] feeds [[$iterm getInst] getName]/SI"
    }
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 81 "scan chain faults: [join [lrange $faults 0 9] {; }]"
}

# ----------------------------------------------------------------------------
# Chain report and chain list
# ----------------------------------------------------------------------------
# Every SDFH stage inverts, so a chain's parity is its length modulo 2.
file mkdir $::env(BUILD_DIR)/place/reports
set report [open $::env(BUILD_DIR)/place/reports/scan_chains.rpt w]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl"
proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set lines [list [format "%-6s %-8s %7s %7s %11s %11s %11s" \
  chain clock length parity si_wire_um head_um tail_um]]
set clock_lengths [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set clock [lindex $chain_clock $index]
  set chain [lindex $chains $index]
  set length [llength $chain]
  set parity [expr {$length % 2}]
  dict lappend clock_lengths $clock $length

  set wire 0
  set previous ""
  foreach inst $chain {
    set here [scan_center $inst]
    if {$previous ne ""} {
      set wire [expr {$wire + [scan_distance $previous $here]}]
    }
    set previous $here
  }
  set head [scan_distance [scan_port_center $block "scan_in\[$index\]"] [scan_center [lindex $chain 0]]]
  set tail [scan_distance [scan_center [lindex $chain end]] [scan_port_center $block "scan_out\[$index\]"]]
  lappend lines [format "%-6d %-8s %7d %7d %11.1f %11.1f %11.1f" $index $clock $length $parity \
    [expr {double($wire) / $dbu}] [expr {double($head) / $dbu}] [expr {double($tail) / $dbu}]]

  puts $chain_file "chain $index $clock $length $parity"
  foreach inst $chain {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file

lappend lines ""
dict for {clock lengths} $clock_lengths {
  lappend lines [format "%-8s %d chains, %d to %d flops" $clock [llength $lengths] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
lappend lines [format "%-8s %d flops stitched, %d synchronizer pairs kept together" \
  total $stitched_flops [dict size $pair_second]]
puts $report [join $lines \n]
close $report
puts "scan_stitch:\n[join $lines \n]"
