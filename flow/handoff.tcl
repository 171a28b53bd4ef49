# ============================================================================
# handoff.tcl : timing model or mode constraints of one corner
# ============================================================================

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set view   $::env(HANDOFF_VIEW)
set out    $::env(HANDOFF_OUT)

# Corner
set corner_libs(ss)  SS_LIB_FILES
set corner_libs(ff)  FF_LIB_FILES
set corner_role(ss)  slow
set corner_role(ff)  fast
set corner_label(ss) "SS 0.63 V 100 C"
set corner_label(ff) "FF 0.77 V 0 C"

if {![info exists corner_libs($corner)]} {
  utl::error FLW 110 "HANDOFF_CORNER must be ss or ff, not $corner"
}
if {$view ni {liberty sdc}} {
  utl::error FLW 111 "HANDOFF_VIEW must be liberty or sdc, not $view"
}

# ----------------------------------------------------------------------------
# Design, one corner and parasitics
# ----------------------------------------------------------------------------
# One corner per session, since with both loaded the fast model would take
# the slow corner's delays and lose its hold margins.
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($corner_libs($corner)) {
  read_liberty $lib
}

# The sign-off order: parasitics first, then the constraints, so that the
# mean clock arrival of the port budgets is taken on the extracted tree.
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner_role($corner)
set ::clock_tree_built 1
read_timing_constraints $::env(HANDOFF_SDC)

puts [format "handoff: %s %s, setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
set scratch $out.tmp
if {$view eq "liberty"} {
  source constraints/automotive.tcl
  lassign $grade_macro_derate(fakeram_256x64) sram_late sram_early
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $scratch
  set header [list \
    "/* $::env(DESIGN_NAME) timing model, $mode mode, $corner_label($corner), automotive derates" \
    "   and uncertainty as signed off. Written by flow/handoff.tcl from the final database" \
    "   and its extracted parasitics, with the port driving cells left out." \
    "   fakeram_256x64 has a typical Liberty view only, which is used at this corner" \
    "   with its own derates (late $sram_late, early $sram_early). */"]
} else {
  write_sdc -no_timestamp -digits 4 $scratch
  set header [list \
    "# $::env(DESIGN_NAME) constraints, $mode mode, $corner_label($corner) derates." \
    "# Written by flow/handoff.tcl from [file tail $::env(HANDOFF_SDC)] as read by sign-off." \
    "# Times are in ps, capacitances in fF. Port budgets refer to the register" \
    "# clock pin nearest the mean clock arrival (-reference_pin)."]
}

# Generator header ahead of the tool's own text
set source [open $scratch r]
set body [read $source]
close $source
set target [open $out w]
puts $target [join $header \n]
puts -nonewline $target $body
close $target
file delete $scratch
puts "handoff: wrote $out"
