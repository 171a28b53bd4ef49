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
#                    and with each leaf wire above the leaf layers, of this
#                    round and the earlier ones, closed on its layer, grown
#                    by LEAF_MEND_CLEARANCE. MEND_DB is written again.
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
set closed_path $folder/${tag}_leaf_closed.txt

proc read_mend_db {} {
  read_db $::db_path
  set ::block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
  set_thread_count $::env(NUM_THREADS)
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
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$dbnet getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $highest} {
          lappend above [$layer getName]
          lappend boxes [list [$layer getName] {*}[lmap v [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
            {format %.3f [expr {$v / double([$block getDbUnitsPerMicron])}]}]]
        }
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
  set file [open $closed_path a]
  foreach item $leaves { puts $file $item }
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
set markers {}
set leaf_boxes {}
foreach item $items {
  if {[lindex $item 0] eq "leaf"} {
    set name [lindex $item 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no leaf net $name in $db_path" }
    dict set nets $name $net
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
dict for {name net} $nets {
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

# A leaf net that the router took above the leaf layers, on a short jog
# over an obstacle on the top leaf layer (5 nets in T60, 4 of them again when
# routed again with their guides alone held to the leaf layers), finds the
# layer closed over each such wire, grown by LEAF_MEND_CLEARANCE. The spots
# of every earlier round stay closed (TAG_leaf_closed.txt), since R19's two
# last leaf nets went back and forth between two tracks from one round to
# the next.
set grow [expr {round($::env(LEAF_MEND_CLEARANCE) * $dbu)}]
if {[file exists $closed_path]} {
  set file [open $closed_path]
  set leaf_boxes [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
}
foreach item $leaf_boxes {
  lassign $item - name layer x0 y0 x1 y1
  set box [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
                [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
  lappend keep_out [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
  puts "signal mend: leaf $name routed again, $layer closed over [lmap v $box {format %.3f [expr {$v / double($dbu)}]}]"
}

set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/${tag}_signal_mend_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach obstruction $keep_out { odb::dbObstruction_destroy $obstruction }
release_trunk $held

set unrouted [unrouted_net_count]
puts "signal mend: [dict size $nets] nets routed again, $violations router violations, $unrouted nets unrouted"
if {$unrouted > 0} { utl::error FLW 138 "signal mend: $unrouted nets without a wire" }
write_db $db_path
