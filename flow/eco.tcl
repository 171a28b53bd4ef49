# ============================================================================
# eco.tcl : slew repair on the routed database
# ============================================================================

source flow/common.tcl

# Extraction, read back once for each corner
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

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

# Master and origin of every instance, by name
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $snapshot
}

# The routed database becomes the stage's result as it is
proc pass_through {status message} {
  set summary [open $::reports/route_summary.rpt a]
  puts $summary [format "%-24s %s" eco_status $status]
  close $summary
  puts "eco: $message, routed database passed through unchanged"
  file copy -force $::routed $::route/9_1_eco.odb
  # A copy keeps the routed database's date, which make would take as stale.
  file mtime $::route/9_1_eco.odb [clock seconds]
  exit
}

# The ECO gives way when the router cannot finish cleanly or timing fails
# after it, so that the final views and sign-off still run and read the
# slew misses.
proc give_way {reason} {
  pass_through "failed, $reason" "FAIL, $reason"
}

set route $::env(BUILD_DIR)/route
set routed $route/9_route.odb
set reports $route/eco_reports
file mkdir $reports
file delete -force $reports/route_summary.rpt

# Extraction rewrites the wires and drops the router's patches, after which
# the ECO route breaks up the untouched nets. The routed database is
# therefore extracted in a session of its own.
set routed_spef $route/9_route.spef
if {![file exists $routed_spef] || [file mtime $routed_spef] < [file mtime $routed]} {
  set script [open $route/9_route_extract.tcl w]
  puts $script "read_db $routed"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $routed_spef"
  close $script
  exec openroad -exit -no_init -threads $::env(NUM_THREADS) -log $route/9_route_extract.log \
    $route/9_route_extract.tcl >@ stdout 2>@ stderr
}

read_db $routed
read_kit_corners

# ----------------------------------------------------------------------------
# Constraints and layers
# ----------------------------------------------------------------------------
route_setup

# ----------------------------------------------------------------------------
# Extracted timing before the change
# ----------------------------------------------------------------------------
read_spef_corners $routed_spef
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_before.rpt
timing_summary $reports/summary_before.rpt
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# A routed database with no slew or capacitance miss passes through as it is.
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  pass_through "not needed" "no slew or capacitance miss on the extracted route"
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# The route stage repaired on global-route parasitics, and extraction then
# read up to 115 ps against the 90 ps limit. The margin here covers the new
# nets, which repair_design times without wires until the next extraction.
set before [instance_snapshot]
set net_pins [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)

# Repeaters on near-critical nets cost setup (run E2 went from +16.4 ps to
# -27.0 ps with repair_design alone), so timing is repaired before anything
# moves. The new repeater nets have no parasitics yet, so this sees only part
# of their cost (run E3 still ended at -5.3 ps), and the check after the
# route decides. Hold is mended only where it fails.
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_buffer_percent 1
repair_timing -hold -hold_margin 0 -max_buffer_percent 1

# Only new and resized cells may move: the rest are locked while the
# legalizer runs and released after it.
set locked {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized instances"
if {[llength $changed] == 0} {
  give_way "repair_design changed no cell"
}

# A new cell that abuts an untouched one can take that cell's only pin
# access (DRT-1231 in run E1), so new and resized cells keep one site clear
# on each side while they are legalized.
set padded [get_cells -quiet [lmap inst $changed {$inst getName}]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement -max_displacement $::env(ROUTE_MAX_DISPLACEMENT)
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
proc mark_instance_nets {dirty_name inst} {
  upvar $dirty_name dirty
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}

# Nets on a new, resized or moved cell, or whose pin count changed, lose
# their wires and are routed again. Supply nets stay. A new cell can take
# the only pin access of its neighbour, and the router then stops with
# DRT-1231 on that untouched pin, so the nets of cells within a row and
# 0.5 um of a changed cell are routed again too.
set dirty [dict create]
set rows [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
foreach inst $changed {
  mark_instance_nets dirty $inst
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} { continue }
    foreach neighbour [dict get $rows $y] {
      lassign $neighbour xmin xmax other
      if {$xmax >= [$box xMin] - $reach && $xmin <= [$box xMax] + $reach} {
        mark_instance_nets dirty $other
      }
    }
  }
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
    dict set dirty $name $net
  }
}
set destroyed 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $dirty] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Pin access is computed again for every cell on the new placement.
pin_access

# A pin that still loses its access stops the router with DRT-1231. The
# nets of the cells that the router names are then unrouted and the route
# runs again. Should that stop too, or name no cell, every signal wire is
# removed, the guides are kept, and the whole design is routed again.
proc unroute_cells_without_access {messages} {
  set seen [dict create]
  set found 0
  foreach line [split $messages "\n"] {
    if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $line - name]} { continue }
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "DRT-1231 names $name, which is not in the design" }
    incr found
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $found
}

proc unroute_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set_thread_count $::env(NUM_THREADS)
set route_status failed
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  # The router's messages are kept, since its log file is written in
  # blocks and may not yet hold the DRT-1231 line when the error returns
  # (run R4 read no name from it).
  set ::route_messages ""
  if {![catch {tee -variable ::route_messages \
        [list detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]} message]} {
    set route_status routed
    break
  }
  if {![regexp {DRT-1231} $message]} { error $message }
  set cells 0
  if {$attempt == 1} {
    set cells [unroute_cells_without_access $::route_messages]
  }
  if {$cells > 0} {
    puts "eco: detailed route attempt $attempt stopped on DRT-1231, nets of $cells cells unrouted"
  } else {
    puts "eco: detailed route attempt $attempt stopped on DRT-1231, [unroute_all] signal wires removed"
  }
}

if {$route_status ne "routed"} {
  give_way "DRT-1231 in each of $::env(ECO_ROUTE_ATTEMPTS) attempts"
}
puts "eco: detailed route ended in attempt $attempt"
set violations [drt::detailed_route_num_drvs]

check_antennas -report_file $reports/antenna.rpt
set antennas [ant::antenna_violation_count]

set unrouted [unrouted_net_count]

if {$violations > 0 || $unrouted > 0} {
  give_way "$violations routing violations and $unrouted unrouted nets"
}

set summary [open $reports/route_summary.rpt w]
puts $summary [format "%-24s %s" eco_status applied]
summary_line $summary changed_instances [llength $changed]
summary_line $summary rerouted_nets [dict size $dirty]
summary_line $summary drc_violations $violations
summary_line $summary antenna_violations $antennas
summary_line $summary unrouted_nets $unrouted
close $summary
puts [exec cat $reports/route_summary.rpt]

write_db $route/9_1_eco.odb

# ----------------------------------------------------------------------------
# Extracted timing after the change
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
read_extracted $route/9_1_eco.spef
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_after.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/setup_worst.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/hold_worst_fast.rpt
report_checks -path_delay min -scenes slow -fields {slew cap fanout} -digits 1 > $reports/hold_worst_slow.rpt
timing_summary $reports/summary_after.rpt

# The ECO must not turn met timing into a miss.
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
if {($setup_after < 0 && $setup_before >= 0) || ($hold_after < 0 && $hold_before >= 0)} {
  give_way [format "setup %.1f ps and hold %.1f ps after the ECO against %.1f and %.1f before" \
    $setup_after $hold_after $setup_before $hold_before]
}

if {$antennas > 0} {
  utl::warn FLW 60 "$antennas antenna violations after the ECO route"
}
