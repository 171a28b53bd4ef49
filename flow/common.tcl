# ============================================================================
# common.tcl : views, checkpoints and SRAM lookup for every stage
# ============================================================================

proc read_kit_libs {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(SS_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_kit_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_kit_libs
}

proc read_checkpoint {odb} {
  read_db $odb
  read_kit_libs
}

# Slow and fast corners in one session, for hold repair at FF
proc read_kit_corners {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  # The RVT FF library gives XOR and XNOR cells a non-unate arc that the SS
  # library lacks. OpenSTA keeps the slow corner's arcs and warns per cell.
  suppress_message STA 1111
  define_corners slow fast
  foreach lib $::env(SS_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# One corner's libraries alone (ss or ff), for a timing view or report of
# that corner. With both corners loaded the fast view takes the slow
# delays.
proc read_corner_libs {corner} {
  if {$corner eq "ss"} {
    set libraries $::env(SS_LIB_FILES)
  } elseif {$corner eq "ff"} {
    set libraries $::env(FF_LIB_FILES)
  } else {
    utl::error FLW 13 "the corner must be ss or ff, not $corner"
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach lib $libraries {
    read_liberty $lib
  }
}

# Nets of the trees from the clock ports, through buffers, inverters and
# clock gates, as {trunks leaves sinks}. A leaf net has a register or SRAM
# clock pin among its loads, as the global router counts them, and a sink is
# {pin clock}.
proc clock_network {ports} {
  set trunks {}
  set leaves {}
  set sinks {}
  set pending {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on clock port $port" }
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $net] != 1} { error "no net on clock port $port" }
    lappend pending [list $net $port]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net clock
    set name [get_full_name $net]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    set leaf 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_property $pin is_register_clock]} {
        set leaf 1
        lappend sinks [list $pin $clock]
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cells -of_objects $inst]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
          && ![string match ICG* [get_name $cell]]} {
        error "clock $clock reaches [get_full_name $inst] ([get_name $cell]), which is neither a register, a buffer, an inverter nor a clock gate"
      }
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] == 1} { lappend pending [list $next $clock] }
      }
    }
    if {$leaf} { lappend leaves $net } else { lappend trunks $net }
  }
  return [list $trunks $leaves $sinks]
}

# Lane and guest of an SRAM from its hierarchical name, for example
# g_lane[2].u_bank.g_guest[1].u_sram.u_macro gives {2 1}.
proc sram_lane_guest {name} {
  if {![regexp {lane[^0-9]*([0-9]+)(.*)$} $name - lane rest]} {
    utl::error FLW 10 "no lane index in SRAM name $name"
  }
  if {![regexp {guest[^0-9]*([0-9]+)} $rest - guest]
      && ![regexp {\[([0-9]+)\]} $rest - guest]} {
    utl::error FLW 11 "no guest index in SRAM name $name"
  }
  if {$lane > 3 || $guest > 3} {
    utl::error FLW 12 "lane or guest out of range in SRAM name $name"
  }
  return [list $lane $guest]
}

# An asynchronous flop whose reset or set pin is on a reset port
proc is_reset_synchronizer {inst} {
  if {![string match DFFASR* [[$inst getMaster] getName]]} { return 0 }
  foreach pin {RESETN SETN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::env(RESET_PORTS)} { return 1 }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Entry checks of the placement stage
# ----------------------------------------------------------------------------
# Reading the SDC fails on any object or exception that matches nothing.
proc read_timing_constraints {sdc} {
  tee -variable ::flow_messages -quiet [list read_sdc $sdc]
  set messages $::flow_messages
  puts -nonewline $messages
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects|matches nothing} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  if {[llength $unmatched] > 0} {
    utl::error FLW 30 "[llength $unmatched] constraints match nothing in $sdc:\n[join $unmatched \n]"
  }
}

# Scan inputs left open for stitching, and the first stage of a reset
# synchronizer fed straight from a reset pin, are the only endpoints allowed
# without a constraint. The reset pins have no clock, so OpenSTA sees no path
# into a data pin that they drive. The SDC bounds them with set_max_delay,
# and the sign-off's constrained check judges that bound.
proc check_unconstrained_endpoints {} {
  tee -variable ::flow_messages -quiet {check_setup -verbose -unconstrained_endpoints}
  set report $::flow_messages
  set open_si [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} {
      dict set open_si "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  set reset_loads [dict create]
  foreach port {rst_n reg_rst_n} {
    foreach pin [get_pins -quiet -of_objects [get_nets $port]] {
      if {[get_property $pin direction] eq "input"} {
        dict set reset_loads [string map {\\ {}} [get_full_name $pin]] 1
      }
    }
  }
  set open_scan 0
  set reset_first 0
  set unconstrained {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line - endpoint]} { continue }
    if {[dict exists $open_si [string map {\\ {}} $endpoint]]} {
      incr open_scan
      continue
    }
    if {[dict exists $reset_loads [string map {\\ {}} $endpoint]]} {
      incr reset_first
      continue
    }
    lappend unconstrained $endpoint
  }
  puts "entry check: $open_scan open scan inputs, $reset_first reset synchronizer inputs, [llength $unconstrained] unconstrained endpoints"
  if {[llength $unconstrained] > 0} {
    utl::error FLW 31 "unconstrained endpoints: [join [lrange $unconstrained 0 19] {, }]"
  }
}

# Every macro is fixed inside the core, on the site grid in x, and
# overlaps no other macro or its halo.
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend faults "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst} { continue }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  puts "entry check: [llength $macros] macros, [llength $faults] faults"
  if {[llength $faults] > 0} {
    utl::error FLW 32 "illegal macros: [join $faults {, }]"
  }
}

# Every supply pin is on its net, and each net is one connected grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 33 "[llength $open] supply pins unconnected: [join [lrange $open 0 9] {, }]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "entry check: supplies connected"
}

# ----------------------------------------------------------------------------
# Stage summaries
# ----------------------------------------------------------------------------
# Summary line, with INF for a slack that has no path
proc summary_line {file name value} {
  if {[string is double -strict $value] && abs($value) > 1e20} {
    set value INF
  } elseif {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  puts $file [format "%-24s %s" $name $value]
}

# ----------------------------------------------------------------------------
# Placement summary
# ----------------------------------------------------------------------------
proc report_place_summary {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      incr taps
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]

  # The flow SDC leaves scan_en free, so the scan enable tree is timed at the
  # functional period. The functional figures hold it at 0, as func mode does.
  set scan_enable [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 0 $scan_enable
  set func_wns [sta::worst_slack -max]
  set func_tns [sta::total_negative_slack -max]
  unset_case_analysis $scan_enable

  set file [open $path w]
  puts $file [format "%-24s %d" placed_cells $cells]
  puts $file [format "%-24s %d" tap_cells $taps]
  puts $file [format "%-24s %.1f" cell_area_um2 $cell_area]
  puts $file [format "%-24s %.1f" macro_area_um2 $macro_area]
  puts $file [format "%-24s %.1f" core_area_um2 $core_area]
  puts $file [format "%-24s %.2f" utilization_pct $utilization]
  puts $file [format "%-24s %.2f" slvt_pct $slvt_pct]
  puts $file [format "%-24s %.1f" setup_wns_ps $wns]
  puts $file [format "%-24s %.1f" setup_tns_ps $tns]
  puts $file [format "%-24s %.1f" func_setup_wns_ps $func_wns]
  puts $file [format "%-24s %.1f" func_setup_tns_ps $func_tns]
  close $file
  puts [exec cat $path]
  if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    utl::warn FLW 40 [format "SLVT share %.1f%% is over %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
  }
}

# Signal nets with two or more pins and no wire
proc unrouted_net_count {} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  return $unrouted
}

# Constraints, parasitics estimate and routing layers after the clock tree
proc route_setup {} {
  set ::clock_tree_built 1
  read_timing_constraints $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)

  # M8 and M9 carry the power grid only.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # The clock stage's layer rules put the trunk nets on M6 and M7. They come
  # after the general ranges, so that they take precedence.
  source flow/clock_layers.tcl
}

# Extracted parasitics for both corners
proc read_spef_corners {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc timing_summary {path} {
  set scan_enable [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 0 $scan_enable
  set func_wns [sta::worst_slack -max]
  unset_case_analysis $scan_enable

  set file [open $path w]
  summary_line $file slew_violations [sta::max_slew_violation_count]
  summary_line $file cap_violations [sta::max_capacitance_violation_count]
  summary_line $file setup_wns_ps [sta::worst_slack -max]
  summary_line $file setup_tns_ps [sta::total_negative_slack -max]
  summary_line $file func_setup_wns_ps $func_wns
  summary_line $file hold_worst_ps [sta::worst_slack -min]
  summary_line $file instances [llength [[ord::get_db_block] getInsts]]
  close $file
  puts [exec cat $path]
}
