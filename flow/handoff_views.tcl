# ============================================================================
# handoff_views.tcl : abstract LEF and netlists of the final database
# ============================================================================

read_db $::env(HANDOFF_DB)
set out    $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect {box} {
  set x0 [expr {[$box xMin] - [$::die xMin]}]
  set y0 [expr {[$box yMin] - [$::die yMin]}]
  set x1 [expr {[$box xMax] - [$::die xMin]}]
  set y1 [expr {[$box yMax] - [$::die yMin]}]
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Physical-only masters are found by class, so that any decap or end cell
# added later is left out as well.
set physical_only {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
      || [string match DECAP* [$master getName]]} {
    incr physical_count
    if {[$master getName] ni $physical_only} { lappend physical_only [$master getName] }
  }
}
puts "handoff: $physical_count physical-only cells of [llength $physical_only] masters: [lsort $physical_only]"

write_verilog $out/${design}_physical.v
write_verilog -remove_cells $physical_only $out/$design.v

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
# Both rails are given as their M9 and M8 straps, and the chip feeds them at
# M9 (integration notes, section 5). M1 to M8 are obstructed over the whole
# outline, pins included, as in the kit's SRAM abstract, so the chip can
# route over the block on M9 only, between the straps.
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}
set strap_layers {M8 M9}

set lef [open $out/$design.lef w]
puts $lef "# $design abstract, written by flow/handoff_views.tcl from the final database"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

set pins 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "[[$box getTechLayer] getName] [rect $box]"
    }
  }
  # The rails' M9 straps are their pins as well, so repeated shapes are dropped.
  if {$use in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        set layer [[$box getTechLayer] getName]
        if {$layer in $strap_layers} { lappend shapes "$layer [rect $box]" }
      }
    }
  }
  if {[llength $shapes] == 0} {
    utl::error FLW 112 "port $name has no pin shape"
  }

  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set current ""
  foreach shape [lsort -unique $shapes] {
    set layer [lindex $shape 0]
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        [join [lrange $shape 1 end]]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
  incr pins
}

puts $lef "  OBS"
foreach layer $obstructed {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0.000 0.000 [um [$die dx]] [um [$die dy]] ;"
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "handoff: wrote $out/$design.lef with $pins pins"
