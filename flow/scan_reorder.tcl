# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock arrival
# ============================================================================

set block [ord::get_db_block]
set ::dbu  [$block getDbUnitsPerMicron]
set ::band $::env(SCAN_REORDER_BAND)

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------
proc reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port of a net through clock gates, buffers and inverters, as
# {port path}, where path lists the tree cells from the port down to the
# net's driver. {} where the net does not reach a port.
proc reorder_clock_root {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $path]
      }
    }
    set driver [reorder_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*              { set pin CLK }
      BUF* - HB* - INV* { set pin A }
      default           { return {} }
    }
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm $pin] getNet]
  }
  return {}
}

# Scan inputs and scan_out ports reached from a net through buffers, as
# {iterm-or-bterm pin-on-net}. The second item is the pin on the given net
# that leads there, which the tail moves to the new last flop.
proc reorder_scan_loads {net} {
  set found {}
  set pending [list [list $net ""]]
  for {set guard 0} {[llength $pending] > 0 && $guard < 256} {incr guard} {
    set pending [lassign $pending item]
    lassign $item here entry
    foreach bterm [$here getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        lappend found [list $bterm [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$here getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set first [expr {$entry eq "" ? $iterm : $entry}]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $first]
      } elseif {[reorder_is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} { continue }
        # A buffer that also drives other loads stays where it is, so the
        # path moves from the pin after it (R19: a repair buffer on the
        # reg_clk chain's tail also fed the register address and moved with
        # the tail to another flop).
        set loads [llength [$out getBTerms]]
        foreach other [$out getITerms] { if {![$other isOutputSignal]} { incr loads } }
        lappend pending [list $out [expr {$loads > 1 ? "" : $first}]]
      }
    }
  }
  return $found
}

# Chains from each scan_in port to its scan_out port, as {flops tail_pin}
proc reorder_trace {block index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 90 "no net on scan_in\[$index\]"
  }
  set net [$scan_in getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set loads [reorder_scan_loads $net]
    if {[llength $loads] != 1} {
      set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$index\]"}]
      utl::error FLW 90 "chain $index: [llength $loads] scan loads $where"
    }
    lassign [lindex $loads 0] load entry
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        utl::error FLW 90 "chain $index ends on [$load getName]"
      }
      return [list $flops $entry]
    }
    set inst [$load getInst]
    if {[dict exists $seen $inst]} {
      utl::error FLW 90 "chain $index loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 90 "chain $index: [$inst getName]/QN is open"
    }
  }
}

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc reorder_port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_pin {inst pin} {
  set sta_pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/$pin"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    utl::error FLW 96 "no timing pin [$inst getName]/$pin"
  }
  return $sta_pin
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set chain_clocks {}
foreach pair $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $pair :] clock count
  for {set i 0} {$i < $count} {incr i} { lappend chain_clocks $clock }
}

set chains {}
set tails {}
foreach clock $chain_clocks {
  lassign [reorder_trace $block [llength $chains]] flops tail
  lappend chains $flops
  lappend tails $tail
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} { dict set scan_flops $inst 1 }
}

# ----------------------------------------------------------------------------
# Clock arrival, leaf net and tree path of every scan flop
# ----------------------------------------------------------------------------
# Arrivals are the latest over both corners.
set ::arrival [dict create]
set ::leaf_of [dict create]
set ::leaf_path [dict create]
set ::clock_of [dict create]
foreach inst [dict keys $scan_flops] {
  set net [[$inst findITerm CLK] getNet]
  set root [reorder_clock_root $net]
  if {$root eq ""} {
    utl::error FLW 95 "[$inst getName]: clock not traced to a port"
  }
  lassign $root clock path
  dict set ::clock_of $inst $clock
  dict set ::leaf_of $inst $net
  dict set ::leaf_path $net [lmap node $path {$node getId}]
  dict set ::arrival $inst [get_property [reorder_pin $inst CLK] arrival_max_rise]
}

proc reorder_hold_misses {flops} {
  set count 0
  foreach inst $flops {
    if {[get_property [reorder_pin $inst SI] slack_min] < $::env(CTS_HOLD_MARGIN)} { incr count }
  }
  return $count
}
set misses_before [reorder_hold_misses [dict keys $scan_flops]]

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
# Flops go by leaf net, in bands of SCAN_REORDER_BAND ps by decreasing
# arrival. Inside a band the walk follows the clock tree depth first and
# takes, at every tree cell, the branch with the flop nearest to the last
# one. Inside a leaf it goes to the nearest flop each time.
proc reorder_units_near {units here} {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $units]} {incr i} {
      set distance [reorder_distance $here [reorder_center [lindex $units $i 0]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}$unit
    set here [reorder_center [lindex $unit end]]
  }
  return [list $order $here]
}

proc reorder_walk_node {node} {
  if {[dict exists $::walk_units $node]} {
    lassign [reorder_units_near [dict get $::walk_units $node] $::walk_here] order ::walk_here
    lappend ::walk_order {*}$order
    return
  }
  set left [dict get $::walk_children $node]
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $left]} {incr i} {
      foreach point [dict get $::walk_points [lindex $left $i]] {
        set distance [reorder_distance $::walk_here $point]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
    }
    set child [lindex $left $best]
    set left [lreplace $left $best $best]
    reorder_walk_node $child
  }
}

# Groups are {leaf units}. Returns {flops last_position}.
proc reorder_walk {groups here} {
  set ::walk_children [dict create]
  set ::walk_points [dict create]
  set ::walk_units [dict create]
  foreach group $groups {
    lassign $group leaf units
    set parent root
    foreach node [concat [dict get $::leaf_path $leaf] [list leaf_$leaf]] {
      if {![dict exists $::walk_children $parent] || $node ni [dict get $::walk_children $parent]} {
        dict lappend ::walk_children $parent $node
      }
      foreach unit $units {
        dict lappend ::walk_points $node [reorder_center [lindex $unit 0]]
      }
      set parent $node
    }
    dict set ::walk_units leaf_$leaf $units
  }
  set ::walk_order {}
  set ::walk_here $here
  reorder_walk_node root
  return [list $::walk_order $::walk_here]
}

# A synchronizer's first stage stays straight before its second stage and
# travels with it, in the first stage's leaf.
proc reorder_chain {flops start} {
  set pair_second [dict create]
  set paired [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {![string match *sync_meta* $name]} { continue }
    set second [[ord::get_db_block] findInst [string map {sync_meta sync_out} $name]]
    if {$second eq "NULL" || $second ni $flops} {
      utl::error FLW 97 "$name: second stage not in its chain"
    }
    dict set pair_second $inst $second
    dict set paired $second 1
  }

  set groups [dict create]
  foreach inst $flops {
    if {[dict exists $paired $inst]} { continue }
    set members [list $inst]
    if {[dict exists $pair_second $inst]} { lappend members [dict get $pair_second $inst] }
    dict lappend groups [dict get $::leaf_of $inst] $members
  }

  set keyed {}
  dict for {leaf units} $groups {
    set sum 0.0
    foreach unit $units { set sum [expr {$sum + [dict get $::arrival [lindex $unit 0]]}] }
    lappend keyed [list [expr {$sum / [llength $units]}] $leaf $units]
  }

  set bands {}
  set top ""
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    if {$top eq "" || [lindex $item 0] < $top - $::band} {
      lappend bands {}
      set top [lindex $item 0]
    }
    lset bands end [concat [lindex $bands end] [list [lrange $item 1 2]]]
  }

  set order {}
  set here $start
  foreach groups $bands {
    lassign [reorder_walk $groups $here] part here
    lappend order {*}$part
  }
  return $order
}

set reordered {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend reordered [reorder_chain [lindex $chains $index] \
    [reorder_port_center $block "scan_in\[$index\]"]]
}

# ----------------------------------------------------------------------------
# Fault injection for scan_reorder_fault
# ----------------------------------------------------------------------------
# lose drops the last flop of chain 0, duplicate lists the first flop of
# chain 0 twice, mix moves the first flop of the last chain into chain 0,
# and open_si leaves one scan input of chain 0 open after rewiring.
set reorder_fault [expr {[info exists ::env(SCAN_REORDER_FAULT)] ? $::env(SCAN_REORDER_FAULT) : ""}]
if {$reorder_fault ni {"" lose duplicate mix open_si}} {
  utl::error FLW 99 "no reorder fault $reorder_fault"
}
switch $reorder_fault {
  lose {
    lset reordered 0 [lrange [lindex $reordered 0] 0 end-1]
  }
  duplicate {
    lset reordered 0 [linsert [lindex $reordered 0] 1 [lindex $reordered 0 0]]
  }
  mix {
    set moved [lindex $reordered end 0]
    lset reordered end [lrange [lindex $reordered end] 1 end]
    lset reordered 0 [linsert [lindex $reordered 0] 1 $moved]
  }
}
if {$reorder_fault ne ""} {
  puts "scan_reorder: fault $reorder_fault"
}

# ----------------------------------------------------------------------------
# Checks before rewiring
# ----------------------------------------------------------------------------
set faults {}
for {set index 0} {$index < [llength $reordered]} {incr index} {
  set clock [lindex $chain_clocks $index]
  foreach inst [lindex $reordered $index] {
    if {[dict get $::clock_of $inst] ne $clock} {
      lappend faults "chain $index ($clock): [$inst getName] on [dict get $::clock_of $inst]"
    }
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 91 "clocks mixed in a chain: [join [lrange $faults 0 9] {; }]"
}

set count [dict create]
foreach chain $reordered {
  foreach inst $chain { dict incr count $inst }
}
set faults {}
foreach inst [dict keys $scan_flops] {
  if {![dict exists $count $inst]} {
    lappend faults "[$inst getName] lost"
  } elseif {[dict get $count $inst] > 1} {
    lappend faults "[$inst getName] listed [dict get $count $inst] times"
  }
}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set before [lsort [lindex $chains $index]]
  set after  [lsort -unique [lindex $reordered $index]]
  if {$before ne $after} {
    lappend faults "chain $index changed its flops"
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 92 "scan flops lost or duplicated: [join [lrange $faults 0 9] {; }]"
}

# ----------------------------------------------------------------------------
# Rewire
# ----------------------------------------------------------------------------
# SI pins move between the flops' own QN nets, which also carry their
# functional loads, so no net is deleted. A repair buffer left without a
# load by the move is removed with its output net.
proc reorder_remove_dead_buffer {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return }
    set driver $iterm
  }
  if {$driver eq "" || ![reorder_is_buffer [$driver getInst]]} { return }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { reorder_remove_dead_buffer $input }
}

set removed_buffers [llength [$block getInsts]]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set old [lindex $chains $index]
  set new [lindex $reordered $index]
  set head_net [[[lindex $old 0] findITerm SI] getNet]

  set emptied {}
  foreach inst $old {
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne $head_net} { lappend emptied [$net getName] }
  }

  set tail [lindex $tails $index]
  set tail_net [[[lindex $new end] findITerm QN] getNet]
  $tail disconnect
  $tail connect $tail_net

  set net $head_net
  foreach inst $new {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { reorder_remove_dead_buffer $net }
  }
}
set removed_buffers [expr {$removed_buffers - [llength [$block getInsts]]}]

if {$reorder_fault eq "open_si"} {
  set opened [lindex $reordered 0 [expr {[llength [lindex $reordered 0]] / 2}]]
  [$opened findITerm SI] disconnect
  puts "scan_reorder: fault, [$opened getName]/SI left open"
}

# ----------------------------------------------------------------------------
# Checks after rewiring
# ----------------------------------------------------------------------------
set open_si {}
foreach inst [dict keys $scan_flops] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open_si [$inst getName]
  }
}
if {[llength $open_si] > 0} {
  utl::error FLW 93 "[llength $open_si] scan flops with SI open: [join [lrange $open_si 0 9] {, }]"
}

set faults {}
for {set index 0} {$index < [llength $reordered]} {incr index} {
  set traced [lindex [reorder_trace $block $index] 0]
  if {$traced ne [lindex $reordered $index]} {
    lappend faults "chain $index traces [llength $traced] flops, not its [llength [lindex $reordered $index]] in order"
  }
  set chain [lindex $reordered $index]
  if {[string match *sync_meta* [[lindex $chain end] getName]]} {
    lappend faults "chain $index ends on [[lindex $chain end] getName]"
  }
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    set name [[lindex $chain $i] getName]
    if {[string match *sync_meta* $name]
        && [[lindex $chain $i+1] getName] ne [string map {sync_meta sync_out} $name]} {
      lappend faults "$name not followed by its second stage"
    }
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 94 "scan chain faults after rewiring: [join [lrange $faults 0 9] {; }]"
}

estimate_parasitics -placement
set misses_after [reorder_hold_misses [dict keys $scan_flops]]

# ----------------------------------------------------------------------------
# Report and chain list
# ----------------------------------------------------------------------------
# Every SDFH stage inverts, so a chain's parity is its length modulo 2. A
# rise is a scan hop into a flop clocked over 5 ps after the one before.
proc reorder_measure {block index chain} {
  set wire 0
  set rises 0
  set worst 0.0
  set previous ""
  foreach inst $chain {
    if {$previous ne ""} {
      set wire [expr {$wire + [reorder_distance [reorder_center $previous] [reorder_center $inst]]}]
      set rise [expr {[dict get $::arrival $inst] - [dict get $::arrival $previous]}]
      set worst [expr {max($worst, $rise)}]
      if {$rise > 5.0} { incr rises }
    }
    set previous $inst
  }
  set head [reorder_distance [reorder_port_center $block "scan_in\[$index\]"] [reorder_center [lindex $chain 0]]]
  set tail [reorder_distance [reorder_center [lindex $chain end]] [reorder_port_center $block "scan_out\[$index\]"]]
  set scale [expr {1.0 / $::dbu}]
  return [list [expr {$wire * $scale}] [expr {$head * $scale}] [expr {$tail * $scale}] $rises $worst]
}

set report_dir $::env(BUILD_DIR)/cts/reports
file mkdir $report_dir
set lines [list [format "%-6s %-8s %7s %7s %7s %10s %10s %8s %8s %7s %7s %8s %8s" \
  chain clock length parity leaves wire_before wire_after head tail \
  rises_before rises_after worst_before worst_after]]
lappend lines [format "%-6s %-8s %7s %7s %7s %10s %10s %8s %8s %7s %7s %8s %8s" \
  "" "" "" "" "" um um um um "" "" ps ps]
set totals {0 0 0 0}
for {set index 0} {$index < [llength $reordered]} {incr index} {
  set chain [lindex $reordered $index]
  lassign [reorder_measure $block $index [lindex $chains $index]] wire_before - - rises_before worst_before
  lassign [reorder_measure $block $index $chain] wire_after head tail rises_after worst_after
  set leaves [llength [lsort -unique [lmap inst $chain {dict get $::leaf_of $inst}]]]
  lappend lines [format "%-6d %-8s %7d %7d %7d %10.1f %10.1f %8.1f %8.1f %7d %7d %8.1f %8.1f" \
    $index [lindex $chain_clocks $index] [llength $chain] [expr {[llength $chain] % 2}] $leaves \
    $wire_before $wire_after $head $tail $rises_before $rises_after $worst_before $worst_after]
  set totals [list [expr {[lindex $totals 0] + $wire_before}] [expr {[lindex $totals 1] + $wire_after}] \
    [expr {[lindex $totals 2] + $rises_before}] [expr {[lindex $totals 3] + $rises_after}]]
}
lappend lines ""
lappend lines [format "%-36s %d" "scan flops" [dict size $scan_flops]]
lappend lines [format "%-36s %.1f ps" "arrival band" $::band]
lappend lines [format "%-36s %.1f to %.1f um" "scan wire between flops" [lindex $totals 0] [lindex $totals 1]]
lappend lines [format "%-36s %d to %d" "rises over 5 ps" [lindex $totals 2] [lindex $totals 3]]
lappend lines [format "%-36s %d to %d" "SI hold slack under $::env(CTS_HOLD_MARGIN) ps" $misses_before $misses_after]
lappend lines [format "%-36s %d" "repair buffers removed" $removed_buffers]
set report [open $report_dir/scan_reorder.rpt w]
puts $report [join $lines \n]
close $report
puts "scan_reorder:\n[join $lines \n]"

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), reordered by flow/scan_reorder.tcl"
for {set index 0} {$index < [llength $reordered]} {incr index} {
  set chain [lindex $reordered $index]
  puts $chain_file "chain $index [lindex $chain_clocks $index] [llength $chain] [expr {[llength $chain] % 2}]"
  foreach inst $chain {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
