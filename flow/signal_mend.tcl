# ============================================================================
# signal_mend.tcl : signal nets that the router left beside the held trunk
# ============================================================================
# Two steps, each in a session of its own, on the routed database MEND_DB:
#
#   MEND_STEP=check  the router's checker over the die, with the trunk
#                    attached, as a later stage reads the design. Every
#                    marker between a trunk net and another net is written to
#                    MEND_DB's folder as TAG_signal_mend.txt ({net layer x0 y0
#                    x1 y1} a line), and so is every wire of a clock leaf net
#                    above the leaf layers ({leaf net layer x0 y0 x1 y1}). Both are
#                    counted in reports/TAG_signal_mend.rpt, whose last line
#                    is "nets_to_mend N"; TAG is MEND_TAG.
#   MEND_STEP=route  the nets of TAG_signal_mend.txt lose their wires and are
#                    routed again with the trunk held as in the signal route,
#                    with each marker's box, grown by the reach of its
#                    layer's end-of-line and corner rules, closed on its
#                    layer, so that the new route keeps away from the spot,
#                    and with every free track piece of the layer above the
#                    leaf layers closed around each leaf net's guides
#                    (close_free_tracks). MEND_DB is written again.
#
# The one trunk-to-signal marker that the held route of T18 and T19 left is
# of this kind: a corner-spacing marker on M3 between a trunk via pad and
# patches of a short signal wire below its own via (RECT shapes of the
# router's wiring, which came closer to the hold's obstruction than the
# router keeps its wire segments). The signal net alone, routed again with
# the spot closed, cleared it in T22 and T24.

source flow/common.tcl

set db_path $::env(MEND_DB)
set folder [file dirname $db_path]
set reports $folder/reports
file mkdir $reports
set tag $::env(MEND_TAG)
set list_path $folder/${tag}_signal_mend.txt

proc read_mend_db {} {
  read_db $::db_path
  set ::block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
  set_thread_count $::env(NUM_THREADS)
}

# Shapes of a net's wire, as {via owner x0 y0 x1 y1}: "via" 1 with the via
# (tech or block via) as owner, else 0 with the routing layer
proc net_pieces {net} {
  set pieces {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend pieces [list 1 $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend pieces [list 0 [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $pieces
}

# Obstructions over every free track piece of a horizontal routing layer
# within the boxes ({x0 y0 x1 y1} in database units); returns them. A piece
# keeps the layer's spacing from every shape on the layer beside it (the
# wide spacing where that shape is wider than a wire) and the layer's
# largest end-of-line and corner reach (hold_clearance) along its track:
# wires and the layer's via pads of every net, special wires (the power grid
# and the held trunk), obstructions and pins of the block. Pieces shorter
# than the layer's minimum area allows are left open.
proc close_free_tracks {layer boxes} {
  set block [ord::get_db_block]
  set name [$layer getName]
  if {[$layer getDirection] ne "HORIZONTAL"} { error "close_free_tracks: $name is not a horizontal layer" }
  set width [$layer getWidth]
  set half [expr {$width / 2}]
  lassign [hold_clearance $layer] along
  set along [expr {max($along, [$layer getSpacing])}]
  set shortest [expr {int(ceil([$layer getArea] * pow([$block getDbUnitsPerMicron], 2) / $width))}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no track grid on $name" }
  set tracks [$grid getGridY]
  set longest 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set longest [expr {max($longest, $x1 - $x0, $y1 - $y0)}]
  }
  set wide [$layer getSpacing $longest $longest]

  # Shapes on the layer near any box
  set ::close_reach [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $wide - $along}] [expr {$y0 - $wide - $along}] [expr {$x1 + $wide + $along}] [expr {$y1 + $wide + $along}]
  }]
  set ::close_shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            close_via $via $layer [$sbox xMin] [$sbox yMin]
          } elseif {[$sbox getTechLayer] eq $layer} {
            close_shape [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          }
        }
      }
    }
    if {[$net getWire] eq "NULL"} { continue }
    foreach item [net_pieces $net] {
      lassign $item via owner x0 y0 x1 y1
      if {$via} {
        close_via $owner $layer $x0 $y0
      } elseif {$owner eq $layer} {
        close_shape $x0 $y0 $x1 $y1
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} { continue }
    close_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} { continue }
        close_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  # A macro with geometry of its own on the layer would need its boxes
  # placed by its orientation; the kit's SRAM has none above M4.
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [dict exists $masters [$master getName]]} { continue }
    dict set masters [$master getName] 1
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] { set geometry [concat $geometry [$mpin getGeometry]] }
    }
    foreach box $geometry {
      if {[$box getTechLayer] eq $layer} { error "macro [$master getName] has geometry on $name" }
    }
  }

  # Free pieces of each track within each box
  set made {}
  foreach box $boxes {
    lassign $box a0 c0 a1 c1
    foreach track $tracks {
      if {$track - $half < $c0 || $track + $half > $c1} { continue }
      set taken {}
      foreach shape $::close_shapes {
        lassign $shape s0 t0 s1 t1
        if {$t0 - $wide >= $track + $half || $t1 + $wide <= $track - $half} { continue }
        set space [$layer getSpacing [expr {max($width, $t1 - $t0)}] [expr {$s1 - $s0}]]
        if {$t0 - $space < $track + $half && $t1 + $space > $track - $half} {
          lappend taken [list [expr {$s0 - $along}] [expr {$s1 + $along}]]
        }
      }
      set from $a0
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span s0 s1
        if {$s0 - $from >= $shortest} { lappend made [list $from $s0 $track] }
        set from [expr {max($from, $s1)}]
      }
      if {$a1 - $from >= $shortest} { lappend made [list $from $a1 $track] }
    }
  }
  set obstructions {}
  foreach item $made {
    lassign $item s0 s1 track
    lappend obstructions [odb::dbObstruction_create $block $layer $s0 [expr {$track - $half}] $s1 [expr {$track + $half}]]
  }
  return $obstructions
}

# A shape for close_free_tracks where it lies near one of its boxes
proc close_shape {x0 y0 x1 y1} {
  foreach box $::close_reach {
    lassign $box bx0 by0 bx1 by1
    if {$x1 < $bx0 || $x0 > $bx1 || $y1 < $by0 || $y0 > $by1} { continue }
    lappend ::close_shapes [list $x0 $y0 $x1 $y1]
    return
  }
}

# The pads of a via on a layer, the via placed with its outline's lower left
# corner at x y
proc close_via {via layer x y} {
  if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} { return }
  set outline [$via getBBox]
  set dx [expr {$x - [$outline xMin]}]
  set dy [expr {$y - [$outline yMin]}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} { continue }
    close_shape [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }
}

if {$::env(MEND_STEP) eq "check"} {
  read_mend_db
  read_kit_libs
  route_setup
  set die [$block getDieArea]
  set report $reports/${tag}_signal_mend_check.rpt
  drt::check_drc_cmd $report [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
  # Names without their escapes, as the checker writes them
  set by_name [dict create]
  foreach net [$block getNets] { dict set by_name [string map {\\ {}} [$net getName]] $net }
  set file [open $report]
  set text [read $file]
  close $file
  source flow/trial_markers.tcl
  if {[catch {read_markers $text} all]} { error "$report: $all" }
  set markers [llength $all]
  set found {}
  foreach marker $all {
    lassign $marker type nets layer x0 y0 x1 y1
    set trunk 0
    set others {}
    foreach name $nets {
      if {![dict exists $by_name $name]} { error "the checker names net $name, which the database has not" }
      if {[is_trunk [dict get $by_name $name]]} { incr trunk } else { lappend others $name }
    }
    if {$trunk == 0 || [llength $others] == 0} { continue }
    foreach name $others {
      lappend found [list [[dict get $by_name $name] getName] $layer $x0 $y0 $x1 $y1]
    }
  }

  # Leaf nets above the leaf layers
  set highest [tcl::mathfunc::max {*}[lmap name $::env(CLOCK_LEAF_LAYERS) {[$tech findLayer $name] getRoutingLevel}]]
  set leaves {}
  lassign [clock_network {clk reg_clk}] - leaf_nets
  foreach net $leaf_nets {
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getWire] eq "NULL"} { continue }
    set above {}
    set boxes {}
    foreach item [net_pieces $dbnet] {
      lassign $item via owner x0 y0 x1 y1
      set layer [expr {$via ? [$owner getTopLayer] : $owner}]
      if {[$layer getRoutingLevel] > $highest} {
        lappend above [$layer getName]
        lappend boxes [list [$layer getName] {*}[lmap v [list $x0 $y0 $x1 $y1] \
          {format %.3f [expr {$v / double([$block getDbUnitsPerMicron])}]}]]
      }
    }
    if {[llength $above] > 0} {
      foreach box $boxes { lappend leaves [list leaf [$dbnet getName] {*}$box] }
      puts "  leaf [$dbnet getName]: [llength $above] shapes on [join [lsort -unique $above] /]"
    }
  }

  set file [open $list_path w]
  foreach item [concat $found $leaves] { puts $file $item }
  close $file
  set summary [open $reports/${tag}_signal_mend.rpt a]
  summary_line $summary checker_markers $markers
  summary_line $summary trunk_signal_markers [llength $found]
  set leaf_count [llength [lsort -unique [lmap item $leaves {lindex $item 1}]]]
  summary_line $summary leaf_nets_above $leaf_count
  summary_line $summary nets_to_mend [expr {[llength $found] + $leaf_count}]
  close $summary
  puts "signal mend: $markers checker markers, [llength $found] between the trunk and another net,\
    $leaf_count leaf nets above [lindex $::env(CLOCK_LEAF_LAYERS) end]"
  foreach item [lrange $found 0 19] { puts "  $item" }
  exit
}

# ----------------------------------------------------------------------------
# Route the named nets again
# ----------------------------------------------------------------------------
# A pin that loses its access stops the router with DRT-1231, on an
# untouched cell too (the ECO's runs R4 and R5; here the SE pin of a lane 3
# FIFO flop in trial T22). As in the ECO (flow/eco.tcl), every attempt
# routes in a session of its own (MEND_STEP=route_once), and the signal nets
# of each cell that the router names lose their wires before the next
# attempt ("cell NAME" lines added to the list). A cell named twice, or an
# error that names none, stops the step.
if {$::env(MEND_STEP) eq "route"} {
  set named [dict create]
  for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    set log $folder/${tag}_mend_route_attempt$attempt.log
    set failed [catch {exec env MEND_STEP=route_once openroad -exit -no_init -threads $::env(NUM_THREADS) \
      -log $log flow/signal_mend.tcl >@ stdout 2>@ stderr} message]
    if {!$failed} { exit }
    set file [open $log]
    set text [read $file]
    close $file
    set cells {}
    foreach line [split $text "\n"] {
      if {[regexp {DRT-1231\]? Pin (\S+)/\S+ does not have access point} $line - name]} { lappend cells $name }
    }
    set cells [lsort -unique $cells]
    if {[llength $cells] == 0} { utl::error FLW 139 "signal mend: attempt $attempt failed without DRT-1231 ($message)" }
    set file [open $list_path a]
    foreach name $cells {
      if {[dict exists $named $name]} { utl::error FLW 140 "signal mend: DRT-1231 again on $name in attempt $attempt" }
      dict set named $name $attempt
      puts $file [list cell $name]
    }
    close $file
    puts "signal mend: attempt $attempt stopped on DRT-1231, nets of [join $cells {, }] routed again next"
  }
  utl::error FLW 141 "signal mend: DRT-1231 in each of $::env(ECO_ROUTE_ATTEMPTS) attempts"
}

if {$::env(MEND_STEP) ne "route_once"} { error "MEND_STEP is $::env(MEND_STEP), not check, route or route_once" }

read_mend_db
read_kit_libs
route_setup
set dbu [$block getDbUnitsPerMicron]
set file [open $list_path]
set items [split [string trim [read $file]] "\n"]
close $file
if {[llength $items] == 0} { error "$list_path names no net" }

# Nets of the markers, and the signal nets of the cells that the router
# named in an earlier attempt, lose their wires.
set nets [dict create]
set leaf_nets [dict create]
set markers {}
foreach item $items {
  if {[lindex $item 0] eq "leaf"} {
    set name [lindex $item 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no leaf net $name in $db_path" }
    dict set leaf_nets $name $net
    continue
  }
  if {[lindex $item 0] eq "cell"} {
    set name [lindex $item 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "DRT-1231 names $name, which is not in $db_path" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![is_trunk $net]} {
        dict set nets [$net getName] $net
      }
    }
    continue
  }
  lappend markers $item
  lassign $item name layer x0 y0 x1 y1
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in $db_path" }
  dict set nets $name $net
}
dict for {name net} [dict merge $nets $leaf_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set held [hold_trunk]

set keep_out {}
foreach item $markers {
  lassign $item name layer x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  lassign [hold_clearance $tech_layer] along across zone
  set grow [expr {max($along, [$tech_layer getSpacing])}]
  set box [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
                [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
  lappend keep_out [odb::dbObstruction_create $block $tech_layer {*}$box]
  puts "signal mend: $name routed again, $layer closed over [lmap v $box {format %.3f [expr {$v / double($dbu)}]}]"
}

# A leaf net that the router took above the leaf layers, on a short jog over
# an obstacle on the top leaf layer (5 nets in T60, 4 of them again when
# routed again with their guides alone held to the leaf layers; in R19 the
# last two stepped one M6 track a round when each such spot was closed), is
# routed again with every free track of the layer above the leaf layers
# closed over its guides and LEAF_MEND_REACH around them
# (close_free_tracks), since the router also leaves the guides: in trial
# T64 on R19's ECO database, with the free tracks over the guides alone
# closed, one of the two nets jogged on M6 0.23 um beyond them. Wires of
# other nets keep their tracks, so that no closure lies over or beside
# them; the router may still move such a net and give its track to the
# leaf net (T64, last try). The router
# cannot take a layer range of its own for some nets (set_routing_layers
# -signal M2-M5 stops it with DRT-0415 on the nets routed above M5).
if {[dict size $leaf_nets] > 0} {
  set above [$tech findRoutingLayer [expr {[[$tech findLayer [lindex $::env(CLOCK_LEAF_LAYERS) end]] getRoutingLevel] + 1}]]
  set boxes {}
  dict for {name net} $leaf_nets {
    set box ""
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {$box eq ""} {
        set box [list [$g xMin] [$g yMin] [$g xMax] [$g yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$g xMin])}] [expr {min($y0, [$g yMin])}] \
                      [expr {max($x1, [$g xMax])}] [expr {max($y1, [$g yMax])}]]
      }
    }
    if {$box eq ""} { error "leaf net $name has no guides" }
    lassign $box x0 y0 x1 y1
    set reach [expr {round($::env(LEAF_MEND_REACH) * $dbu)}]
    set die [$block getDieArea]
    lappend boxes [list [expr {max([$die xMin], $x0 - $reach)}] [expr {max([$die yMin], $y0 - $reach)}] \
                        [expr {min([$die xMax], $x1 + $reach)}] [expr {min([$die yMax], $y1 + $reach)}]]
  }
  set closed [close_free_tracks $above $boxes]
  puts "signal mend: [dict size $leaf_nets] leaf nets routed again ([join [dict keys $leaf_nets] {, }]),\
    [llength $closed] free [$above getName] track pieces closed over their guides and $::env(LEAF_MEND_REACH) um around"
  set keep_out [concat $keep_out $closed]
}

set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/${tag}_signal_mend_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach obstruction $keep_out { odb::dbObstruction_destroy $obstruction }
release_trunk $held

set unrouted [unrouted_net_count]
puts "signal mend: [expr {[dict size $nets] + [dict size $leaf_nets]}] nets routed again, $violations router violations, $unrouted nets unrouted"
if {$unrouted > 0} { utl::error FLW 138 "signal mend: $unrouted nets without a wire" }
write_db $db_path
