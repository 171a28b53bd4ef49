# ============================================================================
# clock_layers.tcl : routing layers of the clock trunks and leaves
# ============================================================================

# The global router applies the -clock range to non-leaf clock nets only,
# those without a register or SRAM clock pin among their loads. Leaf nets
# take the signal range. The guides of a trunk net still reach down to its
# pins through the lower layers.
set clock_trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]

# ----------------------------------------------------------------------------
# Trunk guides
# ----------------------------------------------------------------------------
# The global router does not hold every trunk net to the -clock range. In run
# R7, 72 of the 607 trunk nets had 473 guides on M2 to M5 away from any pin,
# with M6 at 15% and M7 at 2% of their capacity. This moves those guides up
# before detailed route: a run along x goes to the horizontal trunk layer, a
# run along y to the vertical one, and a single gcell to both. Every pin
# gcell of a trunk net gets a full stack from its pin to the top trunk layer,
# so that the moved runs stay connected to the pins. A run that starts in a
# pin gcell is moved like any other.
proc restrict_trunk_guides {} {
  set tech [[ord::get_db] getTech]
  set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
  set levels [lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]
  set lowest [tcl::mathfunc::min {*}$levels]
  set highest [tcl::mathfunc::max {*}$levels]
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    set along([$layer getDirection]) $layer
  }
  if {![info exists along(HORIZONTAL)] || ![info exists along(VERTICAL)]} {
    utl::error FLW 85 "trunk layers $trunk_layers need one horizontal and one vertical layer"
  }

  lassign [clock_network {clk reg_clk}] trunks
  set moved 0
  set moved_nets 0
  foreach net $trunks {
    set dbnet [sta::sta_to_db_net $net]
    set guides [$dbnet getGuides]
    if {[llength $guides] == 0} { continue }
    set pins {}
    foreach term [concat [$dbnet getITerms] [$dbnet getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Kept guides, moved runs and pin gcells
    set keep {}
    set runs {}
    set stacks [dict create]
    foreach guide $guides {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set level [$layer getRoutingLevel]
      if {$level >= $lowest} {
        lappend keep [list $layer [$guide getViaLayer] $corners [$guide isConnectedToTerm]]
        continue
      }
      set at_pin 0
      if {$level > 1 && [$box dx] != [$box dy]} { set pins_here {} } else { set pins_here $pins }
      foreach pin $pins_here {
        lassign $pin a0 b0 a1 b1
        if {$a0 <= [$box xMax] && $a1 >= [$box xMin] && $b0 <= [$box yMax] && $b1 >= [$box yMin]} {
          set at_pin 1
          break
        }
      }
      if {$at_pin} {
        dict set stacks $corners 1
        if {[$guide isConnectedToTerm]} { dict set stacks $corners term }
        continue
      }
      incr moved
      if {[$box dx] > [$box dy]} {
        lappend runs [list $along(HORIZONTAL) $corners]
      } elseif {[$box dy] > [$box dx]} {
        lappend runs [list $along(VERTICAL) $corners]
      } else {
        lappend runs [list $along(HORIZONTAL) $corners] [list $along(VERTICAL) $corners]
      }
    }
    if {[llength $runs] > 0} { incr moved_nets }

    $dbnet clearGuides
    foreach item $keep {
      lassign $item layer via corners term
      set guide [odb::dbGuide_create $dbnet $layer $via [odb::new_Rect {*}$corners] 0]
      if {$term} { $guide setIsConnectedToTerm 1 }
    }
    foreach item $runs {
      lassign $item layer corners
      odb::dbGuide_create $dbnet $layer $layer [odb::new_Rect {*}$corners] 0
    }
    dict for {corners term} $stacks {
      for {set level 1} {$level <= $highest} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set via [$tech findRoutingLayer [expr {min($level + 1, $highest)}]]
        set guide [odb::dbGuide_create $dbnet $layer $via [odb::new_Rect {*}$corners] 0]
        if {$level == 1 && $term eq "term"} { $guide setIsConnectedToTerm 1 }
      }
    }
  }
  puts "clock layers: $moved trunk guides on $moved_nets nets moved to [join $trunk_layers /]"
}

# ----------------------------------------------------------------------------
# Leaf guides
# ----------------------------------------------------------------------------
# Leaf nets take the signal range in the global router, so their guides can
# reach the trunk layers. A guide above the leaf layers moves down to the
# highest leaf layer of its direction (M6 to M4, M7 to M5 with the grade's
# M2 to M5), which keeps every pair of adjacent guide layers adjacent, so the
# guides stay connected. The signal mend routes again any leaf net that the
# detailed router still takes above them (signal_mend.tcl).
proc restrict_leaf_guides {} {
  set tech [[ord::get_db] getTech]
  set grade [interp create]
  lassign [$grade eval {source constraints/automotive.tcl; set grade_clock_leaf_layers}] low high
  interp delete $grade
  set leaf_layers {}
  for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
    lappend leaf_layers [[$tech findRoutingLayer $level] getName]
  }
  if {$leaf_layers ne $::env(CLOCK_LEAF_LAYERS)} {
    utl::error FLW 87 "CLOCK_LEAF_LAYERS is $::env(CLOCK_LEAF_LAYERS), the grade's leaf layers are $leaf_layers"
  }
  set highest 0
  foreach name $leaf_layers {
    set layer [$tech findLayer $name]
    set level [$layer getRoutingLevel]
    set direction [$layer getDirection]
    if {![info exists down($direction)] || $level > [$down($direction) getRoutingLevel]} {
      set down($direction) $layer
    }
    set highest [expr {max($highest, $level)}]
  }
  if {![info exists down(HORIZONTAL)] || ![info exists down(VERTICAL)]} {
    utl::error FLW 86 "leaf layers $leaf_layers need one horizontal and one vertical layer"
  }

  lassign [clock_network {clk reg_clk}] - leaves
  set moved 0
  set moved_nets 0
  foreach net $leaves {
    set dbnet [sta::sta_to_db_net $net]
    set guides {}
    set high 0
    foreach guide [$dbnet getGuides] {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      if {[$layer getRoutingLevel] > $highest} {
        set layer $down([$layer getDirection])
        incr high
      }
      if {$via ne "NULL" && [$via getRoutingLevel] > $highest} { set via $down([$via getDirection]) }
      set box [$guide getBox]
      lappend guides [list $layer $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    if {$high == 0} { continue }
    incr moved $high
    incr moved_nets
    $dbnet clearGuides
    foreach item $guides {
      lassign $item layer via x0 y0 x1 y1 term
      set guide [odb::dbGuide_create $dbnet $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      if {$term} { $guide setIsConnectedToTerm 1 }
    }
  }
  puts "clock layers: $moved leaf guides on $moved_nets nets moved down to [join $leaf_layers /]"
}
