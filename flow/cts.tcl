# ============================================================================
# cts.tcl : clock trunk, branches, leaves and timing repair
# ============================================================================

source flow/common.tcl

set cts $::env(BUILD_DIR)/cts
set reports $cts/reports
file mkdir $reports
set step $::env(CTS_STEP)
if {$step ni {tree repair}} {
  utl::error FLW 63 "CTS_STEP must be tree or repair, not $step"
}

# Centre of an instance, and the legal row and site near a point, inside
# the core (both steps; each sets core, site_width and row_height)
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snap_location {master x y} {
  set core $::core
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($::site_width)) * $::site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($::row_height)) * $::row_height}]
  return [list $x $y]
}

# ============================================================================
# Tree step: builds both clock trees in the placed database
# ============================================================================
if {$step eq "tree"} {

read_db $::env(BUILD_DIR)/place/6_place.odb
read_kit_libs

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Loads and buffers
# ----------------------------------------------------------------------------
set wire_cap    $::env(CTS_WIRE_CAP)
set buffers     $::env(CTS_BUFFERS)
set buffer_load $::env(CTS_BUFFER_LOADS)
set gate_buffers $::env(CTS_GATE_BUFFERS)
set gate_load   $::env(CTS_GATE_BUFFER_LOADS)
set long_wire   $::env(CTS_LONG_WIRE)
if {$::env(CTS_LONG_WIRE_BUFFER) ni $buffers} {
  utl::error FLW 86 "CTS_LONG_WIRE_BUFFER $::env(CTS_LONG_WIRE_BUFFER) is not one of CTS_BUFFERS"
}
set pin_caps [dict create]
set buffer_count 0

proc pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::pin_caps $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} { utl::error FLW 64 "no Liberty pin $key" }
    dict set ::pin_caps $key [get_property $lib_pin capacitance]
  }
  return [dict get $::pin_caps $key]
}

# An element is a clock input still to be driven: {iterm x y cap depth},
# where depth counts the buffer stages between the pin and the registers.
proc element {iterm depth} {
  lassign [centre [$iterm getInst]] x y
  return [list $iterm $x $y [pin_cap $iterm] $depth]
}

# Wire estimate of a net with its driver at the centre of its loads, in um
proc wire_length {count dx dy} {
  set dx [expr {$dx / double($::dbu)}]
  set dy [expr {$dy / double($::dbu)}]
  return [expr {max($dx + $dy, 0.75 * sqrt($count * $dx * $dy) + 0.5 * ($dx + $dy))}]
}

# Farthest Manhattan distance from a point to the loads of a driver's net
proc net_reach {out at} {
  lassign $at x y
  set reach 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [centre [$iterm getInst]] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $reach
}

# Point whose farthest Manhattan distance to the given points is least: the
# centre of their bounds in the coordinates x + y and x - y
proc minimax_point {points} {
  set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
  return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}

proc group_load {elements} {
  set xs [lmap item $elements {lindex $item 1}]
  set ys [lmap item $elements {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pins 0.0
  foreach item $elements { set pins [expr {$pins + [lindex $item 3]}] }
  return [list [expr {$pins + $::wire_cap * [wire_length [llength $elements] $dx $dy]}] $dx $dy]
}

proc pick_buffer {load masters limits} {
  foreach master $masters limit $limits {
    if {$limit eq "" || $load <= $limit} { return $master }
  }
}

# Gate buffer input load
# The clock gates stay ICGx1, whose GCLK slew at SS grows by about 14 ps per
# fF. In run R7 the 36 gates under a BUFx12f or larger (2.34 fF) read 40.7
# to 46.5 ps once routed, so no gate buffer may present more than
# CTS_GATE_INPUT_CAP.
foreach master $gate_buffers {
  set lib_pin [lindex [get_lib_pins -quiet */$master/A] 0]
  if {$lib_pin eq ""} { utl::error FLW 64 "no Liberty pin $master/A" }
  set cap [get_property $lib_pin capacitance]
  if {$cap > $::env(CTS_GATE_INPUT_CAP)} {
    utl::error FLW 83 [format "gate buffer %s has %.2f fF on A, over CTS_GATE_INPUT_CAP (%s fF)" \
      $master $cap $::env(CTS_GATE_INPUT_CAP)]
  }
}

# Groups of at most count elements, each under max_load fF and max_span um,
# cut across the longer side in proportion to the groups on each side
proc split_groups {elements count max_load max_span} {
  set size [llength $elements]
  lassign [group_load $elements] load dx dy
  if {$size == 1 || ($size <= $count && $load <= $max_load
      && ($dx + $dy) <= $max_span * $::dbu)} {
    return [list $elements]
  }
  set parts [expr {max(2, ($size + $count - 1) / $count)}]
  set left [expr {max(1, round($size * ($parts / 2) / double($parts)))}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $elements]
  return [concat \
    [split_groups [lrange $sorted 0 $left-1] $count $max_load $max_span] \
    [split_groups [lrange $sorted $left end] $count $max_load $max_span]]
}

# ----------------------------------------------------------------------------
# Blocked areas
# ----------------------------------------------------------------------------
# A buffer placed on an SRAM, its halo or a channel blockage is pushed out by
# the legalizer, by up to 23 um, which lengthens nets the tree has already
# sized. Such a buffer goes to the nearest free side instead.
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked_box {x y half_width half_height} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $half_width && $x < $x1 + $half_width
        && $y > $y0 - $half_height && $y < $y1 + $half_height} { return $box }
  }
  return ""
}

# Nearest centre to (x y), straight west, east, south or north, where the
# master clears every blocked box and stays inside the core
proc clear_point {master x y} {
  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  if {[blocked_box $x $y $half_width $half_height] eq ""} { return [list $x $y] }

  # A moved centre keeps one site or row clear of the box, so that rounding
  # to the row grid cannot bring the cell back onto it
  set best ""
  foreach {step_x step_y} {-1 0 1 0 0 -1 0 1} {
    set px $x
    set py $y
    while {[set box [blocked_box $px $py $half_width $half_height]] ne ""} {
      lassign $box x0 y0 x1 y1
      if {$step_x < 0} { set px [expr {$x0 - $half_width - $::site_width}] }
      if {$step_x > 0} { set px [expr {$x1 + $half_width + $::site_width}] }
      if {$step_y < 0} { set py [expr {$y0 - $half_height - $::row_height}] }
      if {$step_y > 0} { set py [expr {$y1 + $half_height + $::row_height}] }
    }
    if {$px - $half_width < [$::core xMin] || $px + $half_width > [$::core xMax]
        || $py - $half_height < [$::core yMin] || $py + $half_height > [$::core yMax]} { continue }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  if {$best eq ""} { return [list $x $y] }
  return [lrange $best 1 2]
}

# Buffers apart
# Leaf buffers of registers that lie intermixed have nearly one centre: in
# run R20 the leaf buffers of three entry gates of lane queue 2, whose
# registers share their rows, stood at one x in three adjacent rows, and
# the router, entering their inputs there, landed one trunk net on M5 over
# the pin-access limits (clknet_tree_379, 0.148 um), where the trunk stage
# had planned a clear stack for each pin. A tree buffer therefore takes the
# point nearest to its place, on a grid of CTS_BUFFER_APART um around it,
# that lies at least that far in x or in y from every tree buffer placed
# before it (apart_point, as the gates do). Buffers are binned by that grid,
# so that each test reads the nine bins around the point.
set buffer_apart [expr {round($::env(CTS_BUFFER_APART) * $dbu)}]
set buffer_bins [dict create]
set buffers_moved 0
proc buffer_clear {px py apart} {
  set bx [expr {$px / $::buffer_apart}]
  set by [expr {$py / $::buffer_apart}]
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [list [expr {$bx + $i}] [expr {$by + $j}]]
      if {![dict exists $::buffer_bins $key]} { continue }
      foreach point [dict get $::buffer_bins $key] {
        lassign $point qx qy
        if {abs($qx - $px) < $apart && abs($qy - $py) < $apart} { return 0 }
      }
    }
  }
  return 1
}
# A buffer that moves later (gate buffers of long top nets, far roots) keeps
# its first point in the bins.
proc note_buffer {inst} {
  lassign [centre $inst] x y
  dict lappend ::buffer_bins [list [expr {$x / $::buffer_apart}] [expr {$y / $::buffer_apart}]] [list $x $y]
}

# New buffer at (x y) driving the given inputs, which all share one net. The
# buffer's input joins that net. A buffer apart takes its point by
# apart_point from the other tree buffers. Returns the new buffer.
proc add_buffer {master_name x y iterms {apart 0}} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 65 "no cell $master_name" }
  set net [[lindex $iterms 0] getNet]
  set name clkbuf_tree_$::buffer_count
  set inst [odb::dbInst_create $::block $master $name]
  set out [odb::dbNet_create $::block clknet_tree_$::buffer_count]
  $out setSigType CLOCK
  incr ::buffer_count
  foreach iterm $iterms {
    if {[$iterm getNet] ne $net} { utl::error FLW 66 "$name: loads on more than one net" }
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lassign [clear_point $master $x $y] x y
  if {$apart} {
    lassign [apart_point $master $x $y $::env(CTS_BUFFER_APART) buffer_clear] apart_x apart_y
    if {$apart_x != $x || $apart_y != $y} { incr ::buffers_moved }
    set x $apart_x
    set y $apart_y
  }
  lassign [snap_location $master $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note_buffer $inst
  return $inst
}

# One buffer at the centre of a group, sized by its load. A tree net longer
# than CTS_LONG_WIRE takes at least CTS_LONG_WIRE_BUFFER, since its far end
# adds the wire's own slew to the driver's.
proc buffer_group {group depth {masters ""} {limits ""} {at ""} {apart 1}} {
  lassign [group_load $group] load dx dy
  if {$masters eq ""} {
    set masters $::buffers
    set limits $::buffer_load
    set strong [lsearch -exact $::buffers $::env(CTS_LONG_WIRE_BUFFER)]
    if {[wire_length [llength $group] $dx $dy] > $::long_wire
        && [lsearch -exact $masters [pick_buffer $load $masters $limits]] < $strong} {
      set masters [lindex $::buffers $strong]
      set limits {""}
    }
  }
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  if {$at eq ""} {
    set at [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  set inst [add_buffer [pick_buffer $load $masters $limits] {*}$at [lmap item $group {lindex $item 0}] $apart]
  return [element [$inst findITerm A] $depth]
}

# Point at most reach um from (x y) on the way to (to_x to_y). The straight
# line is taken where its point is clear of the SRAMs, else the bend that
# runs first along y or first along x, so that a pad does not land on an
# SRAM row and lose its step to the legalizer.
proc toward {x y to_x to_y reach} {
  set move [expr {$reach * $::dbu}]
  set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
  if {$distance <= $move} { return [list $to_x $to_y] }
  set fraction [expr {$move / double($distance)}]
  set points [list [list [expr {round($x + ($to_x - $x) * $fraction)}] [expr {round($y + ($to_y - $y) * $fraction)}]]]
  set sign_x [expr {$to_x >= $x ? 1 : -1}]
  set sign_y [expr {$to_y >= $y ? 1 : -1}]
  set along_y [expr {min(abs($to_y - $y), $move)}]
  lappend points [list [expr {round($x + $sign_x * ($move - $along_y))}] [expr {round($y + $sign_y * $along_y)}]]
  set along_x [expr {min(abs($to_x - $x), $move)}]
  lappend points [list [expr {round($x + $sign_x * $along_x)}] [expr {round($y + $sign_y * ($move - $along_x))}]]
  set pad [$::db findMaster $::env(CTS_PAD_BUFFER)]
  foreach point $points {
    if {[blocked_box {*}$point [expr {[$pad getWidth] / 2}] [expr {[$pad getHeight] / 2}]] eq ""} { return $point }
  }
  return [lindex $points 0]
}

# Bottom-up clustering of a set of elements to a single element. Elements
# of one depth are clustered together, so every register below sees the
# same number of buffer stages. The top buffer can be given its own cells
# and place.
proc build_tree {elements {masters ""} {limits ""} {at ""}} {
  set depth 0
  set span [expr {$::env(CTS_BRANCH_SPAN) * $::dbu}]
  set reach [expr {$::env(CTS_BRANCH_SPAN) / 2.0}]
  set anchor ""
  while {1} {
    if {[llength $elements] == 1 && $masters eq ""} { return [lindex $elements 0] }
    set level {}
    set rest {}
    foreach item $elements {
      if {[lindex $item 4] == $depth} { lappend level $item } else { lappend rest $item }
    }
    if {[llength $level] > 0} {
      if {$depth == 0} {
        set groups [split_groups $level $::env(CTS_LEAF_SINKS) $::env(CTS_LEAF_LOAD) $::env(CTS_LEAF_SPAN)]
      } else {
        set groups [split_groups $level $::env(CTS_BRANCH_LOADS) $::env(CTS_BRANCH_LOAD) $::env(CTS_BRANCH_SPAN)]
      }

      # Pads of far singletons
      # A lone element more than half a branch span from the others would be
      # padded in place on every pass and joined at the end over one long net
      # (139 by 52 um between one SRAM's input registers, 96.9 ps of slew once
      # routed). Its pad instead steps up to half a branch span toward their
      # centre, so the stages it needs anyway carry it across.
      set sum_x 0.0
      set sum_y 0.0
      foreach item $elements {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set count [llength $elements]
      set targets [dict create]
      foreach group $groups {
        if {[llength $group] != 1 || $count == 1} { continue }
        lassign [lindex $group 0] iterm x y
        set to_x [expr {round(($sum_x - $x) / ($count - 1))}]
        set to_y [expr {round(($sum_y - $y) / ($count - 1))}]
        if {abs($to_x - $x) + abs($to_y - $y) > $span / 2} {
          dict set targets $iterm [toward $x $y $to_x $to_y $reach]
        }
      }

      # Last elements apart
      # When every element is alone and nothing else is left, the level is
      # joined in one group where that net stays within the branch span, as
      # it then only passes CTS_BRANCH_LOAD. Otherwise every element is
      # padded one stage toward a fixed anchor, which shrinks the spread on
      # each pass. The number of such passes is bounded by the walk to the
      # anchor, after which the level is joined whatever its span, so the
      # loop always ends.
      if {$depth > 0 && [llength $rest] == 0 && [llength $groups] == [llength $level] && [llength $level] > 1} {
        set joined [split_groups $level $::env(CTS_BRANCH_LOADS) 1e6 1e6]
        set within 1
        foreach group $joined {
          lassign [group_load $group] - dx dy
          if {$dx + $dy > $span} { set within 0 }
        }
        if {$anchor eq ""} {
          set xs [lmap item $level {lindex $item 1}]
          set ys [lmap item $level {lindex $item 2}]
          set anchor [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                           [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
          set farthest 0
          foreach item $level {
            set farthest [expr {max($farthest, abs([lindex $item 1] - [lindex $anchor 0])
                                             + abs([lindex $item 2] - [lindex $anchor 1]))}]
          }
          set walks [expr {int(ceil($farthest / ($reach * $::dbu)))}]
        }
        if {$within || $walks == 0} {
          set groups $joined
        } else {
          incr walks -1
          set targets [dict create]
          foreach item $level {
            dict set targets [lindex $item 0] [toward {*}[lrange $item 1 2] {*}$anchor $reach]
          }
        }
      }

      # The top buffer with its own cells is a gate buffer, which stays at
      # its gate (the gate output is weak), so it is not moved apart.
      if {[llength $groups] == 1 && [llength $rest] == 0 && $masters ne ""} {
        return [buffer_group [lindex $groups 0] [expr {$depth + 1}] $masters $limits $at 0]
      }
      foreach group $groups {
        if {[llength $group] == 1} {
          set to ""
          if {[dict exists $targets [lindex $group 0 0]]} { set to [dict get $targets [lindex $group 0 0]] }
          lappend rest [buffer_group $group [expr {$depth + 1}] $::env(CTS_PAD_BUFFER) {""} $to]
        } else {
          lappend rest [buffer_group $group [expr {$depth + 1}]]
        }
      }
    }
    set elements $rest
    incr depth
  }
}

proc pad_to_depth {item depth {at ""}} {
  while {[lindex $item 4] < $depth} {
    set item [buffer_group [list $item] [expr {[lindex $item 4] + 1}] $::env(CTS_PAD_BUFFER) {""} $at]
  }
  return $item
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"
    && [regexp $::env(CTS_REGISTER_CELLS) [[[$iterm getInst] getMaster] getName]]}]
}

# Every clk load must be a register, a clock gate or an SRAM.
set clk_net [[$block findBTerm clk] getNet]
set sram_master [$db findMaster $::env(SRAM_MASTER)]
set srams {}
set all_gates {}
set registers {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$master eq $sram_master} {
    lappend srams $inst
  } elseif {[string match ICG* [$master getName]]} {
    lappend all_gates $inst
  } elseif {[is_register_clock $iterm]} {
    lappend registers $iterm
  } else {
    utl::error FLW 67 "clk reaches [$inst getName] ([$master getName])"
  }
}

# SRAM gates
# A gate that drives an SRAM drives nothing else. It becomes part of that
# SRAM's leaf, and the other gates get branches of their own.
set sram_gates [dict create]
set gates {}
set gate_of [dict create]
foreach gate $all_gates {
  set macros {}
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[$iterm getInst] getMaster] eq $sram_master} {
      lappend macros [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $macros] == 0} {
    lappend gates $gate
    foreach inst $loads { dict set gate_of [$inst getName] [$gate getName] }
    continue
  }
  if {[llength $macros] > 1 || [llength $loads] > 0} {
    utl::error FLW 87 "[$gate getName] drives an SRAM and [expr {[llength $macros] + [llength $loads] - 1}] other loads"
  }
  lappend srams [lindex $macros 0]
  dict set sram_gates [[lindex $macros 0] getName] $gate
}
puts "cts: clk drives [llength $registers] registers, [llength $gates] register clock gates,\
  [dict size $sram_gates] SRAM clock gates, [llength $srams] SRAMs"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# One column per SRAM pin channel, bounded halfway between channels, and
# CTS_WEST_COLUMNS columns over the west strip. Channel columns are cut in
# two at the core middle, west columns in CTS_WEST_ROWS.
set pin_xs [lsort -integer [lmap sram $srams {[[$sram findITerm clk] getBBox] xCenter}]]
set channels {}
set first [lindex $pin_xs 0]
set last $first
foreach x [lrange $pin_xs 1 end] {
  if {$x - $last > 2 * $::env(SRAM_CHANNEL) * $dbu} {
    lappend channels [expr {($first + $last) / 2}]
    set first $x
  }
  set last $x
}
lappend channels [expr {($first + $last) / 2}]
set strip_end [expr {[tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]] - $halo}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

set columns {}
set west_width [expr {($strip_end - [$core xMin]) / double($::env(CTS_WEST_COLUMNS))}]
for {set i 0} {$i < $::env(CTS_WEST_COLUMNS)} {incr i} {
  set x0 [expr {round([$core xMin] + $i * $west_width)}]
  set x1 [expr {round([$core xMin] + ($i + 1) * $west_width)}]
  lappend columns [list $x0 $x1 [expr {($x0 + $x1) / 2}] $::env(CTS_WEST_ROWS)]
}
set x0 $strip_end
foreach channel $channels next [lrange $channels 1 end] {
  set x1 [expr {$next eq "" ? [$core xMax] : ($channel + $next) / 2}]
  lappend columns [list $x0 $x1 $channel 2]
  set x0 $x1
}

proc column_of {x} {
  set index 0
  foreach column $::columns {
    if {$x < [lindex $column 1]} { return $index }
    incr index
  }
  return [expr {$index - 1}]
}

proc row_of {y rows} {
  set height [expr {([$::core yMax] - [$::core yMin]) / double($rows)}]
  return [expr {min($rows - 1, max(0, int(($y - [$::core yMin]) / $height)))}]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# Each clock gate drives its registers through a tree of their own, topped
# by one gate buffer. The gate output is weak (43 ps of slew into one
# BUFx24), so the gate buffer is the smallest that carries its load. A gate
# counts as CTS_GATE_STAGES buffer stages when it joins the tree above.
set gate_elements [dict create]

# Gates apart
# Gates whose registers share a region have nearly one centre, and each
# brings its gate buffer there: in trial T40 the twenty gates of the packet
# places stood within 6 by 3 um, with 15 trunk pins of other nets within
# 1 um of one pin, and five gates of one lane's deep reader within 2 um.
# There the trunk mend found no clear stack for a pin, which left two trunk
# segments off M6/M7 (T40), and the trunk route left a short between two
# trunk nets (run R17, same reader cluster). A gate therefore takes the
# point nearest to its centre, on a grid of CTS_GATE_APART um around it,
# that lies at least that far in x or in y from every gate placed before it,
# clear of the blocked areas and in the same region (below) as the centre.
# Moved across a region's edge, gates changed the regions' depths and gave
# the clock tree an eleventh stage (trial T42).
set gate_points {}
set moved_apart 0
proc gate_clear {px py apart} {
  foreach point $::gate_points {
    lassign $point gx gy
    if {abs($gx - $px) < $apart && abs($gy - $py) < $apart} { return 0 }
  }
  return 1
}

# Point nearest to (x y) on a grid of apart um around it, clear of the
# blocked areas, in the same region as (x y), for which the command clear,
# given the point and the grid in DBU, holds
proc apart_point {master x y {apart_um ""} {clear gate_clear}} {
  if {$apart_um eq ""} { set apart_um $::env(CTS_GATE_APART) }
  set apart [expr {round($apart_um * $::dbu)}]
  set half_width  [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  for {set distance 0} {$distance <= 16} {incr distance} {
    for {set i -$distance} {$i <= $distance} {incr i} {
      set rest [expr {$distance - abs($i)}]
      foreach j [lsort -unique -integer [list -$rest $rest]] {
        set px [expr {$x + $i * $apart}]
        set py [expr {$y + $j * $apart}]
        if {$px - $half_width < [$::core xMin] || $px + $half_width > [$::core xMax]
            || $py - $half_height < [$::core yMin] || $py + $half_height > [$::core yMax]} { continue }
        if {[blocked_box $px $py $half_width $half_height] ne ""} { continue }
        set column [column_of $px]
        if {$column != [column_of $x]} { continue }
        set rows [lindex $::columns $column 3]
        if {[row_of $py $rows] != [row_of $y $rows]} { continue }
        if {![{*}$clear $px $py $apart]} { continue }
        return [list $px $py]
      }
    }
  }
  utl::warn FLW 144 "no point $apart_um um apart from the others within 16 steps of ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
  return [list $x $y]
}

foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {![is_register_clock $iterm]} {
      utl::error FLW 68 "[$gate getName] drives [[$iterm getInst] getName], not a register"
    }
    lappend loads [element $iterm 0]
  }

  # The gate moves to the centre of its registers, so that its gate buffer
  # sits amid the leaves, on the nearest point apart from the gates placed
  # before it (apart_point). Legalization follows in the repair step.
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [apart_point [$gate getMaster] $x $y] apart_x apart_y
  if {$apart_x != $x || $apart_y != $y} { incr moved_apart }
  set x $apart_x
  set y $apart_y
  $gate setLocation {*}[snap_location [$gate getMaster] $x $y]
  set top [build_tree $loads $gate_buffers $gate_load [centre $gate]]

  # A gate buffer is never a long-wire buffer (CTS_GATE_INPUT_CAP), so a top
  # net that reaches more than CTS_LONG_WIRE from it is driven from its
  # middle instead: gate buffer and gate move to the point nearest to the
  # farthest of the net's loads. Where the net still reaches farther from
  # there, the gate buffer drives a CTS_LONG_WIRE_BUFFER at that point, one
  # stage more. From the centre of its registers, lane 1 guest 1's input gate
  # drove its top net (91.7 um wide) from the east end through a BUFx12, and
  # lane 0 guest 3's reached 70 um: 51.7 and 47.0 ps of slew at their far
  # loads in run R17. In trial T40 the first reaches 46.3 um from its moved
  # BUFx12 and the second 61.5 um from a BUFx16f, and the tree keeps ten
  # stages.
  set depth [lindex $top 4]
  set gate_buffer [[lindex $top 0] getInst]
  set out [$gate_buffer findITerm Y]
  set reach [net_reach $out [centre $gate_buffer]]
  if {$reach > $long_wire * $dbu} {
    set iterms [lmap iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set iterm
    }]
    lassign [apart_point [$gate getMaster] {*}[minimax_point [lmap iterm $iterms {centre [$iterm getInst]}]]] x y
    set master [$gate_buffer getMaster]
    lassign [snap_location $master {*}[clear_point $master $x $y]] x y
    $gate_buffer setLocation $x $y
    $gate setLocation {*}[snap_location [$gate getMaster] $x $y]
    set after [net_reach $out [centre $gate_buffer]]
    set note ""
    if {$after > $long_wire * $dbu} {
      set long [add_buffer $::env(CTS_LONG_WIRE_BUFFER) $x $y $iterms]
      incr depth
      set after [net_reach [$long findITerm Y] [centre $long]]
      set note ", through a $::env(CTS_LONG_WIRE_BUFFER)"
    }
    puts [format "cts: %s moves to the middle of its top net, which reached %.1f um and now %.1f um%s" \
      [$gate getName] [expr {$reach / double($dbu)}] [expr {$after / double($dbu)}] $note]
  }
  lappend gate_points [list $x $y]
  dict set gate_elements [$gate getName] [element [$gate findITerm CLK] [expr {$depth + $::env(CTS_GATE_STAGES)}]]
}
puts "cts: [llength $gates] gated branches, $buffer_count buffers, $moved_apart gates moved apart"

# ----------------------------------------------------------------------------
# SRAM leaves
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer in the rows between its clock pin and the
# core edge, and its clock gate, if it has one, stands beside that leaf. The
# leaf and the SRAM's input registers, or their gate's branch, form one
# subtree, so that the SRAM and the registers that drive its address, data
# and enables share their clock path down to the subtree's root.
set sram_leaf_master [$db findMaster $::env(CTS_SRAM_BUFFER)]
set claimed [dict create]
set apart [dict create]

# An input gate whose registers lie far apart has a deep branch, which in
# the SRAM's subtree would add a stage to the whole tree (lane 0's input
# registers spread over 106 um). Such a gate stays a branch of its own
# region, and the SRAM's pins get the hold repair that the skew needs. The
# bound is one stage more than the gated SRAM's own branch.
set input_depth [expr {2 + $::env(CTS_GATE_STAGES) + 1}]
set sram_elements {}
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set name [$sram getName]
  set cell [get_cells $name]
  set inputs {}
  set input_gates 0
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} { continue }
    foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $start]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} { continue }
      if {[dict exists $gate_of [$inst getName]]} {
        set gate [dict get $gate_of [$inst getName]]
        if {[dict exists $claimed $gate] || [dict exists $apart $gate]} { continue }
        set item [dict get $gate_elements $gate]
        if {[lindex $item 4] > $input_depth} {
          dict set apart $gate $name
          puts [format "cts: %s stays a branch of its own, %d stages deep" $gate [lindex $item 4]]
          continue
        }
        dict set claimed $gate $name
        lappend inputs $item
        incr input_gates
        continue
      }
      if {[$clock_pin getNet] ne $clk_net} { continue }
      if {[dict exists $claimed [$inst getName]]} { continue }
      dict set claimed [$inst getName] $name
      lappend inputs [element $clock_pin 0]
    }
  }

  set box [$sram getBBox]
  set pin_box [[$sram findITerm clk] getBBox]
  set height [$sram_leaf_master getHeight]
  set north [expr {[$pin_box yCenter] > ([$box yMin] + [$box yMax]) / 2}]
  if {$north} {
    set y [expr {[$box yMax] + $halo + $height}]
    set outside [expr {$y + $height / 2 <= [$core yMax]}]
  } else {
    set y [expr {[$box yMin] - $halo - $height}]
    set outside [expr {$y - $height / 2 >= [$core yMin]}]
  }
  if {!$outside} {
    utl::warn FLW 69 "no row between $name and the core edge, its leaf goes to the channel mouth"
    set y [expr {$north ? [$box yMin] - $halo - $height : [$box yMax] + $halo + $height}]
  }
  puts [format "cts: %s leaf %.1f um from its pin, with %d input registers and %d input gates" $name \
    [expr {abs($y - [$pin_box yCenter]) / double($dbu)}] [expr {[llength $inputs] - $input_gates}] $input_gates]

  set leaf [add_buffer $::env(CTS_SRAM_BUFFER) [$pin_box xCenter] $y [list [$sram findITerm clk]]]
  if {![dict exists $sram_gates $name]} {
    lappend inputs [element [$leaf findITerm A] 1]
    lappend sram_elements [build_tree $inputs]
    continue
  }

  # A gated SRAM's leaf is driven through a gate buffer, since the gate's
  # output is weak, as in the gated branches. Gate buffer and gate stand in
  # the leaf's row over the SRAM, which leaves the channel mouth to the
  # leaf of the SRAM across the channel.
  set gate [dict get $sram_gates $name]
  set side [expr {[$pin_box xCenter] < ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set step [expr {[[$leaf getMaster] getWidth] + $site_width}]
  set x [expr {[$pin_box xCenter] + $side * $step}]
  set gate_buffer [add_buffer [pick_buffer [pin_cap [$leaf findITerm A]] $gate_buffers $gate_load] \
    $x $y [list [$leaf findITerm A]]]
  set x [expr {$x + $side * $step}]
  $gate setLocation {*}[snap_location [$gate getMaster] {*}[clear_point [$gate getMaster] $x $y]]
  $gate setPlacementStatus PLACED

  # The gated SRAM joins its subtree at its input gate's depth where that
  # gate's branch is deeper than the SRAM's own, rather than being padded
  # down to it. A pad there clocked the SRAM a stage after its write data
  # registers (run R16, lane 3 guest 1 at FF: pin 197.6 ps, registers
  # 168.2 ps), and every one of its pins then needed that much hold delay
  # on top of the SRAM's 50 ps; the hold buffers filled the rows under the
  # south SRAMs. Joined at the input gate's depth, the SRAM is clocked about
  # a stage earlier, which moves that much from the hold of its pins to
  # their setup (at SS on the tree's estimates the earliest SRAM pin reads
  # 282.0 ps in trial T36, against 296.3 ps with every SRAM padded in trial
  # T37, and the tree's hold repair adds 3,475 buffers against 3,631).
  # An input gate more than half a branch span from the SRAM's gate, the
  # reach at which a far singleton's pad steps toward the others, is left to
  # the pad as before: joined at once, the two share one long net at the
  # subtree's top. Joined within a full branch span (trial T32), lane 0's
  # guest 2, whose input gate stood 82.9 um from its SRAM's gate, had its
  # input registers at 361.9 ps of insertion delay at global route, and lane
  # 2's guest 3 (trial T29, joined at any distance) added a stage to the
  # whole tree.
  set depth [expr {2 + $::env(CTS_GATE_STAGES)}]
  lassign [centre $gate] gate_x gate_y
  foreach item $inputs {
    if {[lindex $item 4] <= $depth} { continue }
    set apart_um [expr {(abs([lindex $item 1] - $gate_x) + abs([lindex $item 2] - $gate_y)) / double($dbu)}]
    if {$apart_um > $::env(CTS_BRANCH_SPAN) / 2.0} {
      puts [format "cts: %s keeps its pad, its input gate %.1f um away" $name $apart_um]
      continue
    }
    set depth [lindex $item 4]
  }
  if {$depth > 2 + $::env(CTS_GATE_STAGES)} {
    puts [format "cts: %s joins its subtree at depth %d, with its input gate" $name $depth]
  }
  lappend inputs [element [$gate findITerm CLK] $depth]
  lappend sram_elements [build_tree $inputs]
}

set free {}
foreach iterm $registers {
  if {[dict exists $claimed [[$iterm getInst] getName]]} { continue }
  lappend free [element $iterm 0]
}
set branches {}
dict for {gate item} $gate_elements {
  if {![dict exists $claimed $gate]} { lappend branches $item }
}

# Deep branches at the taps
# An input gate that stays a branch of its own (above) and is at least as
# deep as the deepest region root can be, one stage above its deepest other
# input, would give its region a stage more than the others, and the whole
# tree with it: in run R19 the registers of lane 1's guest 0 and guest 1
# input gates lay far apart, their branches were six stages deep, and
# region 3 1 got a seventh stage where no other region had more than six.
# Such a branch joins its tap beside the region roots instead, padded to
# their depth where it is shallower.
proc is_apart_branch {item} {
  return [dict exists $::apart [[[lindex $item 0] getInst] getName]]
}
set least_depth 0
foreach item [concat $free $branches $sram_elements] {
  if {[is_apart_branch $item]} { continue }
  set least_depth [expr {max($least_depth, [lindex $item 4] + 1)}]
}

# Each input joins the region (Regions, above) in which it stands.
set regions [dict create]
set tap_branches {}
foreach item [concat $free $branches $sram_elements] {
  set column [column_of [lindex $item 1]]
  set row [row_of [lindex $item 2] [lindex $columns $column 3]]
  if {[is_apart_branch $item] && [lindex $item 4] >= $least_depth} {
    lappend tap_branches [list [list $column $row] $item]
    continue
  }
  dict lappend regions [list $column $row] $item
}

set roots {}
foreach key [lsort [dict keys $regions]] {
  set root [build_tree [dict get $regions $key]]
  lappend roots [list $key $root]
  set depths [dict create]
  foreach item [dict get $regions $key] { dict incr depths [lindex $item 4] }
  puts [format "cts: region %s, %d inputs by depth {%s}, %d stages" $key [llength [dict get $regions $key]] \
    [lsort -stride 2 -integer -index 0 $depths] [lindex $root 4]]
}
foreach item $tap_branches {
  lassign $item key branch
  puts [format "cts: %s joins its tap from region %s, %d stages deep, %.1f um off the trunk line" \
    [[[lindex $branch 0] getInst] getName] $key [lindex $branch 4] \
    [expr {abs([lindex $branch 2] - $mid_y) / double($dbu)}]]
  lappend roots $item
}
set depth [tcl::mathfunc::max {*}[lmap item $roots {lindex $item 1 4}]]

# ----------------------------------------------------------------------------
# Branches and trunk
# ----------------------------------------------------------------------------
# Every region root is padded to the deepest one. The columns are taken in
# CTS_TRUNK_TAPS runs from west to east, and the region roots of each run
# hang on one tap buffer near the trunk at the core middle. The trunk centre
# drives the taps, so that every region is the same number of stages from
# the clock pin.
set runs $::env(CTS_TRUNK_TAPS)
set per_run [expr {([llength $columns] + $runs - 1) / $runs}]
set taps {}
for {set first 0} {$first < [llength $columns]} {incr first $per_run} {
  set loads {}
  foreach item $roots {
    set column [lindex $item 0 0]
    if {$column < $first || $column >= $first + $per_run} { continue }
    # Padding stands halfway between the region root and the trunk, which
    # shortens the tap net.
    lassign [lindex $item 1] iterm x y
    set root [lindex $item 1]

    # Far roots of the deepest regions
    # A root of the deepest depth gets no pad. Where it lies more than
    # CTS_ROOT_OFF_TRUNK from the trunk it moves halfway to it instead, as a
    # pad would stand: the SRAM subtrees put two such roots at the core
    # edges, 78 um from their tap, which read 63.0 ps at global route. At
    # half a branch span (50 um), three roots 47 to 48 um off the trunk line
    # stayed in trial T42, and the west tap net, 95 um from its north to its
    # south load, read 43.6 ps at global route (run R17's worst clock net
    # read 46.3 ps at global route and 51.7 ps once routed).
    # A gate that joins its tap stays amid its registers, since its output
    # is weak.
    if {[lindex $root 4] == $depth && abs($y - $mid_y) > $::env(CTS_ROOT_OFF_TRUNK) * $dbu
        && ![is_apart_branch $root]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      $inst setLocation {*}[snap_location $master {*}[clear_point $master $x [expr {($y + $mid_y) / 2}]]]
      set root [element $iterm $depth]
      puts [format "cts: region %s root %s moved from %.1f to %.1f um off the trunk line" [lindex $item 0] \
        [$inst getName] [expr {abs($y - $mid_y) / double($dbu)}] [expr {abs([lindex $root 2] - $mid_y) / double($dbu)}]]
    }
    lappend loads [pad_to_depth $root $depth [list $x [expr {($y + $mid_y) / 2}]]]
  }
  if {[llength $loads] == 0} { continue }
  # A tap stands midway between its northmost and southmost loads. On the
  # core middle, the west tap reached two unpadded south roots 63 um away
  # and gave them 48.1 ps.
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  lappend taps [buffer_group $loads [expr {$depth + 1}] $::env(CTS_TRUNK_BUFFER) {""} \
    [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
}

# The east taps share one trunk buffer between them, and the west tap gets a
# pad on the trunk line beside it, so that no trunk net reaches across the
# whole core (a single trunk buffer there gave 53 ps of slew at the outer
# taps).
set east [lrange $taps 1 end]
set xs [lmap item $east {lindex $item 1}]
set east_trunk [buffer_group $east [expr {$depth + 2}] $::env(CTS_TRUNK_BUFFER) {""} \
  [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] $mid_y]]
set west_trunk [pad_to_depth [lindex $taps 0] [expr {$depth + 2}] [list [lindex $taps 0 1] $mid_y]]

# The trunk centre stands at the middle of the span that holds both trunk
# branches and the clock pin, so that the port net is never longer than
# the farther branch. Midway between the branches alone, the port buffer
# drove 87 um and read 46.0 ps.
set clk_box [[$block findBTerm clk] getBBox]
set xs [list [lindex $east_trunk 1] [lindex $west_trunk 1] \
  [expr {min(max([$clk_box xCenter], [$core xMin]), [$core xMax])}]]
set trunk [buffer_group [list $east_trunk $west_trunk] [expr {$depth + 3}] $::env(CTS_TRUNK_BUFFER) {""} \
  [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] $mid_y]]

# Repeaters from the pin to the trunk centre, at most CTS_TRUNK_SPAN apart
proc connect_port {port item} {
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  set pin_x [expr {min(max([$box xCenter], [$::core xMin]), [$::core xMax])}]
  set pin_y [expr {min(max([$box yCenter], [$::core yMin]), [$::core yMax])}]
  lassign $item - x y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
  set segments [expr {int(ceil($distance / $::env(CTS_TRUNK_SPAN)))}]
  for {set i 1} {$i < $segments} {incr i} {
    set fraction [expr {($segments - $i) / double($segments)}]
    set item [buffer_group [list $item] [expr {[lindex $item 4] + 1}] $::env(CTS_TRUNK_BUFFER) {""} \
      [list [expr {round($pin_x + ($x - $pin_x) * $fraction)}] [expr {round($pin_y + ($y - $pin_y) * $fraction)}]]]
  }
  set item [buffer_group [list $item] [expr {[lindex $item 4] + 1}] $::env(CTS_PORT_BUFFER) {""} \
    [list $pin_x $pin_y]]
  return [lindex $item 4]
}
set clk_stages [connect_port clk $trunk]
if {[llength [$clk_net getITerms]] != 1} {
  utl::error FLW 70 "clk still drives [llength [$clk_net getITerms]] pins after the tree"
}
puts "cts: clk tree of $clk_stages buffer stages to every register, $buffer_count buffers, $buffers_moved moved apart"

# ----------------------------------------------------------------------------
# reg_clk
# ----------------------------------------------------------------------------
set reg_clk_net [[$block findBTerm reg_clk] getNet]
set reg_elements {}
foreach iterm [$reg_clk_net getITerms] {
  if {![is_register_clock $iterm]} {
    utl::error FLW 67 "reg_clk reaches [[$iterm getInst] getName]"
  }
  lappend reg_elements [element $iterm 0]
}
set reg_stages [connect_port reg_clk [build_tree $reg_elements]]
puts "cts: reg_clk tree of $reg_stages buffer stages, $buffer_count buffers in both trees"

write_db $cts/7_1_tree.odb
exit
}

# ============================================================================
# Repair step: clock slew, timing repair and reports
# ============================================================================
read_db $cts/7_1_tree.odb
read_kit_corners
set block [ord::get_db_block]

set ::clock_tree_built 1
read_timing_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on
# M2 to M7, and M5 (19 ohm/um) is close to its mean.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# A clock net over the limit gets the next larger driver. A clock gate keeps
# its size, since the scan bench's clock gate model covers ICGx1 only.
set slew_limit [expr {$::env(CLOCK_SLEW_LIMIT) - $::env(CTS_SLEW_MARGIN)}]
set sizes $::env(CTS_SLEW_BUFFERS)
set resized 0

# Nets across an SRAM row
# A tree net can join loads on both sides of an SRAM row, since the tree's
# groups are bounded by load and span alone: in run R20 clknet_tree_786, a
# BUFx24 south of the north SRAM row, drove two BUFx12f beside it and two
# 47 um north across the row, read 57.0 ps at the far loads on the clock
# stage's estimates and 48.1 ps once routed, the one clock pin over the
# limit. Where such a net is over the target with the largest driver, the
# loads across the row move to a second driver of the same cell, on the
# same input net, beside the first, and the stage count stays. At the far
# loads' centre instead, the second driver lengthened the input net, a gate
# buffer's, across the row, and read 61.9 ps at its own input (trial T66);
# beside the first, the far loads read 39.9 ps and the input net 35.5 ps
# (trial T66, each read in a session of its own). Each net is split at
# most once.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# Load pins of the net across an SRAM row from its driver: the first SRAM
# whose x range meets the loads' and that has loads wholly above and wholly
# below it gives the loads on the side away from the driver. Empty if none.
proc across_row {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $driver] != 1 || [llength $loads] < 2} { return "" }
  lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]] - driver_y
  set places {}
  foreach pin $loads {
    lappend places [list $pin {*}[centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  foreach box $::macro_boxes {
    if {[$box xMax] < $x0 || [$box xMin] > $x1} { continue }
    set north {}
    set south {}
    foreach place $places {
      set y [lindex $place 2]
      if {$y >= [$box yMax]} { lappend north $place } elseif {$y <= [$box yMin]} { lappend south $place }
    }
    if {[llength $north] == 0 || [llength $south] == 0} { continue }
    if {[llength $north] + [llength $south] != [llength $places]} { continue }
    return [expr {$driver_y > ([$box yMin] + [$box yMax]) / 2 ? $south : $north}]
  }
  return ""
}

# The second driver is made through the timer's own netlist edits. Even so,
# in trial T66 the timer of this session kept the moved loads' slews from
# before the split (57.5 ps with the second driver at the far loads and
# beside the first alike), so the passes after a split, the timing repair
# and this stage's reports read those nets with their old slews; the figures
# above were read in a session of their own, and every later stage reads
# the database anew. The cause was not traced.
set split [dict create]
proc split_across_row {net far} {
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set lib_cell [get_lib_cells -of_objects $cell]
  set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  set index [dict size $::split]
  set name clkbuf_split_$index
  set out_name clknet_split_$index
  make_instance $name $lib_cell
  set out [make_net $out_name]
  connect_pin $out [get_pins $name/Y]
  connect_pin $input [get_pins $name/A]
  foreach place $far {
    disconnect_pin $net [lindex $place 0]
    connect_pin $out [lindex $place 0]
  }
  # The timer's new net may take a suffix to its name in the database.
  [sta::sta_to_db_net $out] setSigType CLOCK
  set inst [$::block findInst $name]
  set master [$inst getMaster]
  lassign [centre [sta::sta_to_db_inst $cell]] x y
  lassign [snap_location $master [expr {$x + [$master getWidth]}] $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::split [get_full_name $net] $name
  puts [format "cts: %s splits %s across an SRAM row, %d loads to %s (net %s) at (%.1f, %.1f)" \
    [get_full_name $cell] [get_full_name $net] [llength $far] $name [get_full_name $out] \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Three passes of repair, and a fourth that only reads the nets left over
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [clock_network {clk reg_clk}] trunks leaves
  set over {}
  set worst_of [dict create]
  foreach net [concat $trunks $leaves] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    dict set worst_of [get_full_name $net] $worst
    if {$worst > $slew_limit} { lappend over $net }
  }
  puts "cts: clock slew pass $pass, [llength $over] nets over $slew_limit ps"
  set fixed_size [dict create]
  if {[llength $over] == 0} { break }
  if {$pass == 4} {
    foreach net $over {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} { continue }
      dict set fixed_size [get_full_name $net] [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
    }
    break
  }
  foreach net $over {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { continue }
    set cell [get_cells -of_objects $driver]
    set step [lsearch -exact $sizes [get_property [get_lib_cells -of_objects $cell] name]]
    if {$step >= 0 && $step < [llength $sizes] - 1} {
      replace_cell $cell [lindex [get_lib_cells */[lindex $sizes $step+1]] 0]
      incr resized
    } elseif {$step == [llength $sizes] - 1 && ![dict exists $split [get_full_name $net]]
              && [set far [across_row $net]] ne ""} {
      split_across_row $net $far
    } else {
      dict set fixed_size [get_full_name $net] [get_property [get_lib_cells -of_objects $cell] name]
    }
  }
  estimate_parasitics -placement
}
puts "cts: clock slew repair resized $resized drivers and split [dict size $split] nets across SRAM rows"

# A net left over the target after the third pass is named for the tree
# settings to be mended: a gate, a gate buffer or a top-size driver is never
# resized here, and a net resized in the third pass may still be over.
dict for {net master} $fixed_size {
  utl::warn FLW 84 [format "clock net %s reads %.1f ps, over %s ps, with its driver %s" \
    $net [dict get $worst_of $net] $slew_limit $master]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Chains stitched by location before the tree cross between leaves; once the
# arrivals are known they follow the tree, so that shift paths need few hold
# buffers.
source flow/scan_reorder.tcl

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
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end > $reports/setup_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/setup_worst.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end > $reports/hold_endpoints.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/hold_worst.rpt
report_check_types -scenes slow -max_slew -max_capacitance -violators > $reports/electrical.rpt
report_check_types -max_fanout -violators >> $reports/electrical.rpt

write_db $cts/7_cts.odb
