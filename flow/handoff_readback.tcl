# ============================================================================
# handoff_readback.tcl : hand-off views read back as one instance
# ============================================================================

source flow/common.tcl

set dir    $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step   $::env(READBACK_STEP)
set timing $::env(READBACK_TIMING)
set sdc    $dir/${design}_${mode}_$corner.sdc

# Corner, and the check that a chip team takes from its model
set corner_check(ss) setup
set corner_check(ff) hold

if {![info exists corner_check($corner)]} {
  utl::error FLW 120 "HANDOFF_CORNER must be ss or ff, not $corner"
}
if {$step ni {block top}} {
  utl::error FLW 121 "READBACK_STEP must be block or top, not $step"
}

proc read_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# Path end at a port or at a pin with a timing check
proc checked_end {end} {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} { return 1 }
  set port [$pin liberty_port]
  if {$port eq "NULL"} { return 0 }
  set key "[[$port cell] name]/[$port name]"
  if {![dict exists $::checked_pins $key]} {
    dict set ::checked_pins $key 0
    foreach arc_set [[[$port cell] liberty_cell] timing_arc_sets] {
      if {[[$arc_set to] name] eq [$port name] && [$arc_set role] in {setup hold recovery removal}} {
        dict set ::checked_pins $key 1
      }
    }
  }
  return [dict get $::checked_pins $key]
}
set checked_pins [dict create]

# Worst slack of a port over the ends that a timing model can hold. Case
# analysis makes a pin whose fanout it blocks into a path end without a
# check, and a bound from a port then times it. Such ends are passed over,
# first among the worst end of each group and then among every end.
proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach count {1 100000} {
    set ends [find_timing_paths $direction $port -path_delay $side -group_path_count $count -endpoint_path_count 1]
    foreach end $ends {
      if {[checked_end $end]} { return [format %.2f [get_property $end slack]] }
    }
    if {[llength $ends] == 0} { break }
  }
  return none
}

# ============================================================================
# Block timing on the final database
# ============================================================================
if {$step eq "block"} {
  read_db $::env(HANDOFF_DB)
  read_corner_libs $corner
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_timing_constraints $sdc

  # A full search runs first, since find_timing_paths crashed OpenSTA on
  # this database when it came before any other timing.
  puts [format "handoff readback: block %s %s, setup %.1f ps, hold %.1f ps" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

  # Reference pin of each clock
  set references [dict create]
  set pattern {-clock \[get_clocks \{([^\}]+)\}\] -(?:min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {- clock pin} [regexp -all -inline -- $pattern [read_text $sdc]] {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      utl::error FLW 122 "clock $clock has budgets on two reference pins"
    }
    dict set references $clock $pin
  }
  if {[dict size $references] == 0} {
    utl::error FLW 123 "no budget in $sdc has a reference pin"
  }

  set file [open $timing.tmp w]
  puts $file "# $design $mode $corner, [file tail $sdc] on [file tail $::env(HANDOFF_DB)]"
  dict for {clock pin} $references {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
      utl::error FLW 124 "reference pin $pin of $clock not found"
    }
    puts $file [format "reference %-8s %8.2f %8.2f %s" $clock \
      [get_property $found arrival_max_rise] [get_property $found arrival_min_rise] $pin]
  }

  # Port slacks
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set port [get_ports [$bterm getName]]
    puts $file [format "port %-16s %-6s %9s %9s" [get_full_name $port] \
      [get_property $port direction] [port_slack $port max] [port_slack $port min]]
    incr ports
  }
  close $file
  file rename -force $timing.tmp $timing
  puts "handoff readback: block timing of $ports ports, $mode $corner, in $timing"
  exit 0
}

# ============================================================================
# Top with one instance of the views
# ============================================================================
set out [file normalize $::env(READBACK_DIR)]
file mkdir $out
set failures 0

proc verdict {check faults detail} {
  if {[llength $faults] > 0} {
    puts "FAIL $check: [join [lrange $faults 0 9] {; }]"
    if {[llength $faults] > 10} { puts "FAIL $check: and [expr {[llength $faults] - 10}] more" }
    incr ::failures
  } else {
    puts "PASS $check: $detail"
  }
}

proc compare_ports {expected found label} {
  set faults {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend faults "$name missing from the $label"
    } elseif {[dict get $found $name] ne $direction} {
      lappend faults "$name is [dict get $found $name] in the $label, $direction in the netlist"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} { lappend faults "$name in the $label only" }
  }
  return $faults
}

# ----------------------------------------------------------------------------
# Netlist ports and their connections
# ----------------------------------------------------------------------------
set netlist [read_text $dir/$design.v]
set netlist_ports [dict create]
set declarations  [dict create]
set declaration {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;}
foreach {line direction high low name} [regexp -all -inline -line $declaration $netlist] {
  dict set declarations $name [string trim $line]
  if {$high eq ""} {
    dict set netlist_ports $name $direction
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set netlist_ports "$name\[$bit\]" $direction
  }
}
set unconnected [dict keys [dict filter $netlist_ports script {name direction} {
  expr {[string first "($name)" $netlist] < 0}
}]]
unset netlist

# ----------------------------------------------------------------------------
# Pin order table
# ----------------------------------------------------------------------------
set table_ports  [dict create]
set table_shapes [dict create]
set table_faults {}
foreach line [lrange [split [string trim [read_text $dir/${design}_pins.csv]] \n] 1 end] {
  lassign [split $line ,] name direction - - layer x y
  if {![string is double -strict $x] || ![string is double -strict $y] || $layer eq ""} {
    lappend table_faults "unparsed row '$line'"
    continue
  }
  dict set table_ports $name [string tolower $direction]
  dict lappend table_shapes $name [format "%s %.3f %.3f" $layer $x $y]
}

# ----------------------------------------------------------------------------
# Clocks of the mode, block slacks and reference arrivals
# ----------------------------------------------------------------------------
set sdc_text [string map [list "\\\n" " "] [read_text $sdc]]
set clock_ports [lmap {- port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $sdc_text] {
  set port
}]

set references   [dict create]
set block_slacks [dict create]
foreach line [split [string trim [read_text $timing]] \n] {
  if {[regexp {^reference (\S+) +(\S+) +(\S+) +(\S+)$} $line - clock late early pin]} {
    dict set references $clock [list $late $early $pin]
  } elseif {[regexp {^port (\S+) +\S+ +(\S+) +(\S+)$} $line - name setup hold]} {
    dict set block_slacks $name [list $setup $hold]
  } elseif {![string match "#*" $line]} {
    utl::error FLW 125 "unparsed line in $timing: $line"
  }
}

# ============================================================================
# Views
# ============================================================================
read_lef $::env(TECH_LEF)
set lef_ports  [dict create]
set lef_shapes [dict create]
set supplies   {}
set master     NULL
if {[catch {read_lef $dir/$design.lef} message]} {
  set lef_faults [list "read_lef refused it ($message)"]
} elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
  set lef_faults [list "no MACRO $design"]
} else {
  set lef_faults {}
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
      continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend lef_shapes $name [format "%s %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
}

# Timing model of the corner
read_corner_libs $corner
set model_ports [dict create]
set model_arcs  [dict create]
set cell        ""
if {[catch {read_liberty $dir/${design}_$corner.lib} message]} {
  set model_faults [list "read_liberty refused it ($message)"]
} elseif {[llength [set cell [get_lib_cells -quiet ${design}_$corner/$design]]] != 1} {
  set model_faults [list "no cell $design in library ${design}_$corner"]
  set cell ""
} else {
  set model_faults {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} { dict set model_ports [get_name $port] [get_property $port direction] }
  }
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {[$arc_set from] ne "NULL"} { append role " [[$arc_set from] name]" }
    dict lappend model_arcs [[$arc_set to] name] $role
  }
}

# ============================================================================
# Pin set
# ============================================================================
set faults [concat $lef_faults [compare_ports $netlist_ports $lef_ports LEF]]
foreach name {VDD VSS} {
  if {$master ne "NULL" && $name ni $supplies} { lappend faults "$name is no supply pin" }
  if {![dict exists $table_ports $name]} { lappend faults "$name has no row in ${design}_pins.csv" }
}
verdict "pins $design.lef" $faults "[dict size $lef_ports] signal pins as in $design.v, supplies $supplies"

# The models list VDD and VSS as plain input pins without arcs.
set model_signals [dict remove $model_ports VDD VSS]
set faults [concat $model_faults [compare_ports $netlist_ports $model_signals ${design}_$corner.lib]]
verdict "pins ${design}_$corner.lib" $faults "[dict size $model_signals] signal pins as in $design.v"

set table_signals [dict remove $table_ports VDD VSS]
set faults [concat $table_faults [compare_ports $netlist_ports $table_signals ${design}_pins.csv]]
dict for {name shapes} $table_shapes {
  if {![dict exists $netlist_ports $name] || ![dict exists $lef_shapes $name]} { continue }
  if {[lsort $shapes] ne [lsort [dict get $lef_shapes $name]]} {
    lappend faults "$name at [lsort $shapes] in the table, at [lsort [dict get $lef_shapes $name]] in the LEF"
  }
}
verdict "pins ${design}_pins.csv" $faults \
  "[dict size $table_signals] signal ports as in $design.v, every shape on the LEF's layer and centre"

# ============================================================================
# Arcs of every port
# ============================================================================
set untimed {scan_en test_mode}
set faults  [expr {$cell eq "" ? [list "no model read"] : {}}]
dict for {name direction} $netlist_ports {
  if {$cell eq "" || $name in $untimed} { continue }
  set arcs [expr {[dict exists $model_arcs $name] ? [dict get $model_arcs $name] : {}}]
  if {$name in $unconnected} {
    if {[llength $arcs] > 0} { lappend faults "$name has arcs but no connection in $design.v" }
  } elseif {$name in $clock_ports} {
    if {[lsearch -glob $arcs "* clock tree path"] < 0} { lappend faults "$name has no clock tree path" }
  } elseif {$direction eq "output"} {
    if {[lsearch -glob $arcs "Reg Clk to Q *"] < 0} { lappend faults "$name has no clock-to-output arc" }
  } else {
    if {[lsearch -glob $arcs "setup *"] < 0} { lappend faults "$name has no setup arc" }
    set hold [expr {[dict exists $block_slacks $name] ? [lindex [dict get $block_slacks $name] 1] : "none"}]
    if {$hold ne "none" && [lsearch -glob $arcs "hold *"] < 0} { lappend faults "$name has no hold arc" }
  }
}
verdict "arcs ${design}_$corner.lib" $faults \
  "every port but $untimed has its arcs, and the [llength $unconnected] ports without a connection have none"
puts "handoff readback: no connection in $design.v: [join $unconnected]"

# ============================================================================
# Top netlist and constraints
# ============================================================================
set top readback_top
set stream [open $out/$top.v w]
puts $stream "module $top ([join [dict keys $declarations] {, }]);"
foreach line [dict values $declarations] {
  puts $stream "  $line"
}
set connections [lmap name [dict keys $declarations] { format ".%s(%s)" $name $name }]
puts $stream "  $design u_$design ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

# Each budget refers to the clock arrival at a register pin of the block,
# which the top does not have. The model's arcs start and end at the clock
# port and hold the insertion delay, so that arrival is added to each budget
# instead, late for -max and early for -min, as the block takes it. Bounds
# that ignore clock latency get the same shift, and the models hold the
# arcs under them at the same reference pin, not at their registers, so
# they repeat the block's bounds. The derates are left out, since the
# models hold them.
set sdc_faults {}
set derates    0
set lines      {}

# A bound from a port that ignores clock latency takes no clock uncertainty
# in the block, but the top's bound to a clock does, so the top's bound is
# widened by the setup uncertainty of that clock.
set uncertainty [dict create]
foreach {- value clock} [regexp -all -inline -line {^set_clock_uncertainty -setup ([-\d.]+) (\S+)$} $sdc_text] {
  dict set uncertainty $clock $value
}
foreach line [split $sdc_text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  set command [lindex [split $line] 0]
  if {$line eq "" || [string index $line 0] eq "#" || $command eq "current_design"} { continue }

  if {$command eq "set_timing_derate"} {
    incr derates
  } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.+)$} \
               $line - command value clock side pin objects]} {
    if {![dict exists $references $clock] || [lindex [dict get $references $clock] 2] ne $pin} {
      lappend sdc_faults "reference pin $pin of $clock not in the block timing"
      continue
    }
    set arrival [lindex [dict get $references $clock] [expr {$side eq "max" ? 0 : 1}]]
    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $command $value $clock $side $objects]
  } elseif {[regexp {^set_max_delay -ignore_clock_latency -from (\[.*\]) ([-\d.]+)$} $line - objects value]
            && [string first get_clocks $objects] < 0} {
    dict for {clock arrival} $references {
      if {![dict exists $uncertainty $clock]} {
        lappend sdc_faults "no setup uncertainty of $clock"
        continue
      }
      lappend lines [format "set_max_delay %.4f -from %s -to \[get_clocks {%s}\]" \
        [expr {$value - [lindex $arrival 1] + [dict get $uncertainty $clock]}] $objects $clock]
    }
  } elseif {[regexp {^set_max_delay -ignore_clock_latency -to (\[.*\]) ([-\d.]+)$} $line - objects value]} {
    dict for {clock arrival} $references {
      lappend lines [format "set_max_delay %.4f -from \[get_clocks {%s}\] -to %s" \
        [expr {$value + [lindex $arrival 0]}] $clock $objects]
    }
  } elseif {[regexp {get_(pins|cells|nets)} $line]} {
    lappend sdc_faults "names the block's inside: $line"
  } elseif {$command in {create_clock set_clock_uncertainty set_propagated_clock set_max_delay set_false_path
                         set_case_analysis set_load set_driving_cell set_max_transition set_max_fanout}} {
    lappend lines $line
  } else {
    lappend sdc_faults "unparsed line: $line"
  }
}
set stream [open $out/${top}_${mode}_$corner.sdc w]
puts $stream [join $lines \n]
close $stream

set linked [expr {$master ne "NULL" && $cell ne "" && [llength $sdc_faults] == 0}]
set faults $sdc_faults
if {!$linked} {
  lappend faults "not run, the top cannot be built from the views"
} elseif {[catch {
  read_verilog $out/$top.v
  link_design $top
  set ::clock_tree_built 1
  read_timing_constraints $out/${top}_${mode}_$corner.sdc
} message]} {
  lappend faults "not run, the top did not load ($message)"
  set linked 0
}

# ============================================================================
# Boundary timing against the block
# ============================================================================
# Port groups by interface, with the cause of a known miss
set groups {
  capture        {cap_*}                                  {}
  replay_in      {rpl_ready}                              {}
  replay_out     {rpl_valid rpl_data* rpl_last}           {}
  context_in     {ctx_req ctx_op ctx_guest*}              {}
  context_out    {ctx_ack ctx_status*}                    {}
  register_in    {reg_req reg_write reg_addr* reg_wdata*} {}
  register_out   {reg_ack reg_irq}                        {}
  register_data  {reg_rdata*}                             {}
  resets         {rst_n reg_rst_n}                        {}
  test_in        {{scan_in\[[0-6]\]}}                     {}
  test_out       {{scan_out\[[0-6]\]}}                    {}
  chain7_in      {{scan_in\[7\]}}                         {}
  chain7_out     {{scan_out\[7\]}}                        {}
  test_pins      {scan_en test_mode}                      {}
  other          {*}                                      {}
}

proc port_group {name} {
  foreach {group patterns cause} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return [list $group $cause] }
    }
  }
}

set check     $corner_check($corner)
set side      [expr {$check eq "setup" ? "max" : "min"}]
set tolerance $::env(READBACK_TOLERANCE)
set rows      {}
set spreads   [dict create]
set misses    [dict create]
foreach name [dict keys $netlist_ports] {
  if {!$linked} { break }
  if {$name in $clock_ports} { continue }
  if {![dict exists $block_slacks $name]} {
    lappend faults "$name missing from the block timing"
    continue
  }
  lassign [port_group $name] group cause
  set block [lindex [dict get $block_slacks $name] [expr {$check eq "setup" ? 0 : 1}]]
  set model [port_slack [get_ports $name] $side]
  set difference ""
  set miss ""
  if {$model eq "none" && $block ne "none"} {
    set miss "no path in the model, $block ps in the block"
  } elseif {$model ne "none" && $block eq "none"} {
    set miss "$model ps in the model, no path in the block"
  } elseif {$model ne "none"} {
    set difference [format %+.2f [expr {$model - $block}]]
    dict lappend spreads $group $difference
    if {abs($difference) > $tolerance} {
      set miss "$model ps in the model, $block ps in the block, difference $difference ps"
    }
  }
  if {$miss ne ""} {
    puts "FAIL port $name $check $mode $corner: $miss[expr {$cause eq "" ? "" : ", $cause"}]"
    dict lappend misses $group $name
  }
  lappend rows [join [list $name $group $block $model $difference] ,]
}

set stream [open $out/${mode}_$corner.csv w]
puts $stream "port,group,block_${check}_ps,model_${check}_ps,difference_ps"
puts $stream [join $rows \n]
close $stream

# Groups
set compared 0
set missed   0
foreach {group patterns cause} $groups {
  set differences [expr {[dict exists $spreads $group] ? [dict get $spreads $group] : {}}]
  set missing [expr {[dict exists $misses $group] ? [llength [dict get $misses $group]] : 0}]
  if {[llength $differences] == 0 && $missing == 0} { continue }
  incr compared [llength $differences]
  incr missed $missing
  set range [expr {[llength $differences] == 0 ? "-" :
    [format "%+.2f to %+.2f ps" [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]}]
  puts [format "handoff readback: group %-14s %s %3d ports %-20s %3d misses" $group $check [llength $differences] $range $missing]
}

if {$linked && $compared == 0} {
  lappend faults "no port is timed on both sides"
}
if {$missed > 0} {
  lappend faults "$missed ports outside $tolerance ps or without a path on one side"
}
verdict "timing $mode $corner" $faults \
  "$compared ports within $tolerance ps of the block in $check, $derates derates left to the model"

if {$failures > 0} {
  puts "handoff readback: $mode $corner, $failures checks failed"
  exit 1
}
puts "handoff readback: $mode $corner, every check passed"
