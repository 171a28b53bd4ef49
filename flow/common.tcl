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

# ----------------------------------------------------------------------------
# Clock trunk held during routing
# ----------------------------------------------------------------------------
# The detailed router routes a net's wiring again rather than leave it, and
# a fixed wire type or dont-touch does not stop it. For each route after the
# trunk route, the trunk nets (property clock_trunk) lose their guides and
# have their wires detached, so that the router leaves them, and their
# shapes are held in their place (hold_trunk) as the router's blockage.
# Made special nets themselves, the trunk nets crashed the router at pin
# access or stopped it (T11, T13). Released, they are plain nets with their
# own wires again, for extraction, timing and LVS.
proc is_trunk {net} {
  return [expr {[odb::dbBoolProperty_find $net clock_trunk] ne "NULL"}]
}

# Shapes of a net's wire as {via_or_layer is_via x0 y0 x1 y1}
proc wire_boxes {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set owner [expr {[$shape isVia] ? [$shape getTechVia] : [$shape getTechLayer]}]
      lappend boxes [list $owner [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc wire_shape_count {net} {
  return [llength [wire_boxes $net]]
}

# Clearance that a held trunk shape keeps on its layer, {along across zone}
# in database units, read from the technology: the end-of-line keep-out
# (backward, side and forward extents), the end-of-line spacing (space,
# within, end-to-end) and the corner spacing (spacing, within). "along" runs
# in the layer's preferred direction. The router keeps the spacing of wide
# metal to an obstruction alongside it, but neither the keep-out nor the
# corner spacing (T14), nor more than the minimum spacing where the run
# beside it is short (T17: a signal corner 24 nm from a grown trunk
# obstruction on the next M5 track). So a held shape grows along its layer
# by "along" at both ends, and also across by "across" on each side over the
# first "zone" beyond each end, where a rule reaches farther across than the
# layer's minimum spacing.
proc layer_property_value {layer name keyword} {
  set prop [odb::dbStringProperty_find $layer $name]
  if {$prop eq "NULL"} { return 0 }
  set text [$prop getValue]
  if {![regexp "$keyword\\s+(\[0-9.\]+)" $text -> value]} {
    utl::error FLW 135 "[$layer getName] $name has no $keyword figure: $text"
  }
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc hold_clearance {layer} {
  set along 0
  set reach 0
  set zone 0
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    set along [expr {max($along, [$rule getForwardExt], [$rule getBackwardExt])}]
    set reach [expr {max($reach, [$rule getSideExt])}]
  }
  foreach rule [$layer getTechLayerSpacingEolRules] {
    set along [expr {max($along, [$rule getEolSpace], [$rule getEndToEndSpace])}]
    set reach [expr {max($reach, [$rule getEolWithin])}]
    set zone  [expr {max($zone, [$rule getEolSpace])}]
  }
  set corner [layer_property_value $layer LEF58_CORNERSPACING SPACING]
  set within 0
  foreach rule [$layer getTechLayerCornerSpacingRules] { set within [expr {max($within, [$rule getWithin])}] }
  set along [expr {max($along, $corner, $within)}]
  set reach [expr {max($reach, $corner)}]
  set zone  [expr {min($along, max($zone, $corner, $within))}]
  set across [expr {max(0, $reach - [$layer getSpacing])}]
  return [list $along $across [expr {$across > 0 ? $zone : 0}]]
}

# Boxes {layer x0 y0 x1 y1 via} of a held trunk net from layer "lowest" up:
# wire segments and the layers of its vias, but none that lies on the net's
# own pin shape on its layer. With "whole_vias", a via whose bottom layer is
# at or above "lowest" stays whole ({via x0 y0 x1 y1 via}); else "via" is NULL.
proc trunk_hold_boxes {net lowest whole_vias} {
  set lowest [[[ord::get_db_tech] findLayer $lowest] getNumber]
  set pins {}
  foreach iterm [$net getITerms] {
    foreach g [$iterm getGeometries] {
      lassign $g layer box
      lappend pins [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes {}
  foreach item [wire_boxes $net] {
    lassign $item owner is_via x0 y0 x1 y1
    if {$owner eq "NULL"} { utl::error FLW 132 "trunk net [$net getName] has a via that is not the kit's own" }
    if {$is_via && $whole_vias && [[$owner getBottomLayer] getNumber] >= $lowest} {
      lappend boxes [list $owner $x0 $y0 $x1 $y1 $owner]
      continue
    }
    set parts {}
    if {$is_via} {
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      foreach b [$owner getBoxes] {
        lappend parts [list [$b getTechLayer] [expr {$cx + [$b xMin]}] [expr {$cy + [$b yMin]}] \
                         [expr {$cx + [$b xMax]}] [expr {$cy + [$b yMax]}]]
      }
    } else {
      lappend parts [list $owner $x0 $y0 $x1 $y1]
    }
    foreach part $parts {
      lassign $part layer a0 b0 a1 b1
      if {[$layer getNumber] < $lowest} { continue }
      set on_pin 0
      foreach p $pins {
        lassign $p name p0 q0 p1 q1
        if {$name eq [$layer getName] && $a0 < $p1 && $p0 < $a1 && $b0 < $q1 && $q0 < $b1} { set on_pin 1 }
      }
      if {!$on_pin} { lappend boxes [concat $part NULL] }
    }
  }
  return $boxes
}

# The held trunk, in one of two ways (TRUNK_HOLD):
#   obstruct: each shape an obstruction grown by its layer's clearance
#   special:  all shapes copied into one pin-less special net, which the
#             router keeps its full rule set to, as to the power straps
# Either way the trunk nets' wires are detached and their guides removed,
# so that the router neither routes nor sees them as its own nets, and are
# attached again by release_trunk.
proc hold_trunk {} {
  set method [expr {[info exists ::env(TRUNK_HOLD)] ? $::env(TRUNK_HOLD) : "special"}]
  if {$method ni {obstruct special}} { utl::error FLW 136 "TRUNK_HOLD is $method, not obstruct or special" }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set clearance [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set clearance [$layer getName] [hold_clearance $layer] }
  }
  set nets {}
  set shapes 0
  set made {}
  if {$method eq "special"} {
    set hold [odb::dbNet_create $block trunk_hold]
    $hold setSpecial
    set swire [odb::dbSWire_create $hold ROUTED]
    lappend made $hold
  }
  foreach net [$block getNets] {
    if {![is_trunk $net]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { utl::error FLW 131 "trunk net [$net getName] has no wire to hold" }
    set special [expr {$method eq "special"}]
    foreach box [trunk_hold_boxes $net [expr {$special ? "M2" : "V1"}] $special] {
      lassign $box layer x0 y0 x1 y1 via
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] NONE
        incr shapes
        continue
      }
      if {$method eq "obstruct"} {
        set boxes [list [list $x0 $y0 $x1 $y1]]
        if {[$layer getType] eq "ROUTING"} {
          lassign [dict get $clearance [$layer getName]] along across zone
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set boxes [list [list [expr {$x0 - $along}] $y0 [expr {$x1 + $along}] $y1]]
            if {$across > 0} {
              lappend boxes [list [expr {$x0 - $zone}] [expr {$y0 - $across}] $x0 [expr {$y1 + $across}]] \
                            [list $x1 [expr {$y0 - $across}] [expr {$x1 + $zone}] [expr {$y1 + $across}]]
            }
          } else {
            set boxes [list [list $x0 [expr {$y0 - $along}] $x1 [expr {$y1 + $along}]]]
            if {$across > 0} {
              lappend boxes [list [expr {$x0 - $across}] [expr {$y0 - $zone}] [expr {$x1 + $across}] $y0] \
                            [list [expr {$x0 - $across}] $y1 [expr {$x1 + $across}] [expr {$y1 + $zone}]]
            }
          }
        }
        foreach box $boxes {
          lappend made [odb::dbObstruction_create $block $layer {*}$box]
        }
      } else {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr shapes
    }
    set count [wire_shape_count $net]
    $net clearGuides
    $wire detach
    lappend nets [list $net $wire $count]
  }
  if {$method eq "obstruct"} {
    foreach layer [dict keys $clearance] {
      lassign [dict get $clearance $layer] along across zone
      puts "trunk hold clearance $layer: along $along, across $across over $zone beyond each end"
    }
  }
  puts "trunk held ($method): [llength $nets] nets, $shapes shapes, wires detached"
  return [list $method $made $nets]
}

proc release_trunk {held} {
  lassign $held method made nets
  foreach object $made {
    if {$method eq "obstruct"} { odb::dbObstruction_destroy $object } else { odb::dbNet_destroy $object }
  }
  set changed {}
  foreach item $nets {
    lassign $item net wire count
    if {[$net getWire] ne "NULL"} { lappend changed [$net getName]; continue }
    $wire attach $net
    if {[wire_shape_count $net] != $count} { lappend changed [$net getName] }
  }
  if {[llength $changed] > 0} {
    utl::error FLW 133 "the route changed the wiring of [llength $changed] held trunk nets: [lrange $changed 0 4]"
  }
  puts "trunk released ($method): [llength $nets] nets, wiring unchanged"
}

# The trunk's cells and nets kept out of a repair (on 1) and given back (on
# 0): the repair neither resizes, swaps nor moves a trunk cell, nor buffers
# a trunk net, since the trunk's stacks were routed for its cells as they
# stand. With "all", every cell with a pin on a trunk net is dont-touch (the
# threshold swaps, which add no buffer). With "drivers", only the cells whose
# every signal pin is on a trunk net (the trunk's buffers) are: a dont-touch
# clock gate stopped repair_design as it buffered the gate's enable net
# (RSZ-3006 in trial T23), so the other trunk cells (clock gates and any
# flop on a trunk net) keep their masters on record, and a cell that the
# repair resized gets its master back when the protection ends.
proc protect_trunk {on {cells all}} {
  set count 0
  set nets 0
  set restored 0
  if {$on} { set ::trunk_masters [dict create] }
  foreach net [[ord::get_db_block] getNets] {
    if {![is_trunk $net]} { continue }
    $net setDoNotTouch $on
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set whole 1
      if {$cells eq "drivers"} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} { continue }
          if {![is_trunk $other_net]} { set whole 0 }
        }
      }
      if {$whole} {
        if {[$inst isDoNotTouch] != $on} { incr count }
        $inst setDoNotTouch $on
      } elseif {$on} {
        dict set ::trunk_masters [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  if {!$on && [info exists ::trunk_masters]} {
    set db [ord::get_db]
    dict for {name master} $::trunk_masters {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 142 "trunk cell $name was removed by the repair" }
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [$db findMaster $master]
        incr restored
      }
    }
    unset ::trunk_masters
  }
  puts "trunk [expr {$on ? "protected" : "released"}] ($cells): $nets nets, $count cells dont-touch, $restored masters given back"
}

# Detailed route of the whole design with the trunk held (hold_trunk) and
# released after it; returns the router's own count of violations.
proc held_detailed_route {drc_report} {
  set held [hold_trunk]
  set_thread_count $::env(NUM_THREADS)
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  release_trunk $held
  return $violations
}

# Guides of the signal nets that skip does not name ({net ...}: those that a
# route leaves to itself), taken off; returns {guides nets}, the guides as a
# list for restore_guides and the count of nets set aside. The router leaves
# a net without guides unrouted.
proc set_aside_guides {skip} {
  set guides {}
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $skip [$net getName]]} { continue }
    incr nets
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }
  return [list $guides $nets]
}

proc restore_guides {guides} {
  foreach item $guides {
    lassign $item net guide_layer via_layer x0 y0 x1 y1 term
    set guide [odb::dbGuide_create $net $guide_layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    if {$term} { $guide setIsConnectedToTerm 1 }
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
