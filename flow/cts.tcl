# ============================================================================
# cts.tcl : clock trees, SRAM clock leaves and timing repair
# ============================================================================

source flow/common.tcl

read_db $::env(BUILD_DIR)/place/6_place.odb
read_kit_corners
set cts $::env(BUILD_DIR)/cts
set reports $cts/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints and parasitics estimate
# ----------------------------------------------------------------------------
read_timing_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on
# M2 to M7, and M5 (19 ohm/um) is close to its mean.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from their input registers. Each gets its own leaf further down.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} {
    utl::error FLW 60 "[$inst getName]/clk is not on the clk net"
  }
  $clock_pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off clk"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFER) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load \
  {*}$::env(CTS_ARGS)

# Each clock port drives one root buffer at its pin. Without it the port
# drives the long wire to the tree's root, whose slew breaks the clock limit.
set core [$block getCoreArea]
foreach port {clk reg_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell $::env(CTS_PORT_BUFFER) -net $port -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_root
}

# ----------------------------------------------------------------------------
# SRAM leaves
# ----------------------------------------------------------------------------
# Each SRAM gets its own leaf buffer, on the trunk net two buffer stages above
# most of its input registers, so that the SRAM shares their clock path down
# to that net. One stage below the net, against the registers' two, makes up
# for the long wire from the leaf buffer to the SRAM's clock pin.
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]

# Clock buffer that drives the net of an input pin, or NULL
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} { return NULL }
  return [$driver getInst]
}

set sram_index 0
foreach cell [get_cells -filter "ref_name==$::env(SRAM_MASTER)"] {
  set sram [sta::sta_to_db_inst $cell]
  set name [$sram getName]
  set registers [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} { continue }
    foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      dict set registers [get_full_name $start] [sta::sta_to_db_inst $start]
    }
  }

  set trunk_count [dict create]
  foreach inst [dict values $registers] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { continue }
    set leaf [clock_driver $clock_pin]
    if {$leaf eq "NULL"} { continue }
    set branch [clock_driver [$leaf findITerm A]]
    if {$branch eq "NULL"} { continue }
    dict incr trunk_count [[[$branch findITerm A] getNet] getName]
  }
  if {[dict size $trunk_count] == 0} {
    utl::error FLW 62 "no clocked input registers found for $name"
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $trunk_count]
  lassign $ranked trunk_name shared
  set trunk [$block findNet $trunk_name]

  # The leaf buffer goes to the rows nearest the clock pin: beyond the
  # macro's outer edge where the core leaves rows there, else at the mouth
  # of the pin channel on the core band side.
  set box [$sram getBBox]
  set pin_box [[$sram findITerm clk] getBBox]
  set height [$sram_master getHeight]
  set x [$pin_box xCenter]
  set north [expr {[$pin_box yCenter] > ([$box yMin] + [$box yMax]) / 2}]
  if {$north && [$core yMax] - [$box yMax] >= $halo + $height} {
    set y [expr {[$box yMax] + $halo}]
  } elseif {!$north && [$box yMin] - [$core yMin] >= $halo + $height} {
    set y [expr {[$box yMin] - $halo - $height}]
  } elseif {$north} {
    set y [expr {[$box yMin] - $halo - $height}]
  } else {
    set y [expr {[$box yMax] + $halo}]
  }
  [$sram findITerm clk] connect $trunk
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -net $trunk_name \
    -load_pins [get_pins -of_objects $cell -filter "is_register_clock"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
  puts [format "cts: %s on %s with %d of its %d input registers, leaf %.1f um from its pin" \
    $name $trunk_name $shared [dict size $registers] \
    [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / double($dbu)}]]
  incr sram_index
}

# ----------------------------------------------------------------------------
# Propagated clocks and port budgets
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_timing_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The tree builder leaves long trunk nets over the 45 ps clock limit. Their
# drivers step up the buffer list, and a trunk net still over the limit with
# the largest buffer gets a repeater halfway to the centre of its loads. A
# leaf is only resized: its loads are the sinks, and the SRAM leaves are long
# because no row lies near an SRAM clock pin.
set slew_limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CTS_SLEW_MARGIN)}]
set sizes $::env(CTS_SLEW_BUFFERS)
set repeaters 0
set resized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [clock_network {clk reg_clk}] trunks leaves
  set over {}
  foreach net [concat $trunks $leaves] {
    set leaf [expr {[lsearch -exact $leaves $net] >= 0}]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_limit} { lappend over [list $net $leaf] }
  }
  puts "cts: clock slew pass $pass, [llength $over] nets over $slew_limit ps"
  if {[llength $over] == 0} { break }

  foreach item $over {
    lassign $item net leaf
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { continue }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set step [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$step >= 0 && $step < [llength $sizes] - 1} {
      replace_cell $cell [lindex [get_lib_cells */[lindex $sizes $step+1]] 0]
      incr resized
      continue
    }
    if {$leaf || ($step < 0 && ![string match ICG* [[$inst getMaster] getName]])} { continue }
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [$inst getLocation] driver_x driver_y
    set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
    set dbnet [sta::sta_to_db_net $net]
    set loads [lsearch -all -inline -not -exact [$dbnet getITerms] [$dbnet getFirstOutput]]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] clkbuf_slew_$repeaters]
    set out [odb::dbNet_create $block clknet_slew_$repeaters]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $dbnet
    [$repeater findITerm Y] connect $out
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    incr repeaters
  }
  estimate_parasitics -placement
}
puts "cts: clock slew repair resized $resized drivers and added $repeaters repeaters"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

proc report_stage {path} {
  set file [open $path w]
  foreach {scene side} {slow max slow min fast min} {
    set handle [sta::find_scene $scene]
    puts $file [format "%-24s %.1f" ${scene}_${side}_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]]
    puts $file [format "%-24s %.1f" ${scene}_${side}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]]
  }
  close $file
  puts [exec cat $path]
}

report_stage $reports/timing_before_repair.rpt
report_clock_latency -scenes slow > $reports/clock_latency_before_repair.rpt

write_db $cts/7_1_tree.odb
if {[info exists ::env(STOP_AFTER_TREE)]} {
  exit
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $reports/timing.rpt
report_place_summary $reports/cts_summary.rpt
report_clock_latency -scenes slow > $reports/clock_latency.rpt
report_clock_skew -setup -scenes slow > $reports/clock_skew.rpt
report_clock_skew -hold -scenes fast >> $reports/clock_skew.rpt
report_cts -out_file $reports/cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end > $reports/setup_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/setup_worst.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end > $reports/hold_endpoints.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/hold_worst.rpt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $cts/7_cts.odb
