# ============================================================================
# handoff.tcl : timing model or mode constraints of one corner
# ============================================================================

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set view   $::env(HANDOFF_VIEW)
set out    $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)

# Corner
set corner_role(ss)  slow
set corner_role(ff)  fast
set corner_label(ss) "SS 0.63 V 100 C"
set corner_label(ff) "FF 0.77 V 0 C"

# Output tables by corner: the latest path for setup at SS, the earliest for
# hold at FF
set corner_side(ss)  max
set corner_side(ff)  min
set corner_use(ss)   "setup at the chip.\n   Each output has one clock-to-output table, from its latest path, so hold comes from the FF model."
set corner_use(ff)   "hold at the chip.\n   Each output has one clock-to-output table, from its earliest path, so setup comes from the SS model."

if {![info exists corner_label($corner)]} {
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
read_corner_libs $corner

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
# Bounds without clock latency
# ----------------------------------------------------------------------------
# The chip bounds a port of set_max_delay -ignore_clock_latency to or from
# each clock, shifted by the arrival at that clock's reference pin in the
# hand-off SDC, while write_timing_model holds the arrival at the port's own
# register. The model's arcs under these bounds are therefore measured at
# the reference pin, so that the chip's bound repeats the block's.
set reference_pins       [dict create]
set latency_free_inputs  {}
set latency_free_outputs {}
if {$view eq "liberty"} {
  set stream [open $::env(HANDOFF_REFERENCE_SDC) r]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set pattern {-clock \[get_clocks \{([^\}]+)\}\] -(?:min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {- clock pin} [regexp -all -inline -- $pattern $text] {
    if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
      utl::error FLW 115 "clock $clock has budgets on two reference pins in $::env(HANDOFF_REFERENCE_SDC)"
    }
    dict set reference_pins $clock $pin
  }
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {![regexp {^set_max_delay -ignore_clock_latency -(from|to) (\[.*\]) [-\d.]+$} $line - direction objects]
        || [regexp {get_clocks| -(from|to) } $objects]} {
      continue
    }
    foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $objects] {
      if {$direction eq "from"} { lappend latency_free_inputs $port } else { lappend latency_free_outputs $port }
    }
  }
  if {[llength $latency_free_inputs] + [llength $latency_free_outputs] > 0 && [dict size $reference_pins] == 0} {
    utl::error FLW 116 "ports bounded without clock latency, but no reference pin in $::env(HANDOFF_REFERENCE_SDC)"
  }
  puts "handoff: bounds without clock latency from [llength $latency_free_inputs] inputs and to\
[llength $latency_free_outputs] outputs, reference pins of [dict keys $reference_pins]"
}

# ----------------------------------------------------------------------------
# Arc measurement
# ----------------------------------------------------------------------------
# Table lines of a model as {line key index values}, key {pin related type table}
proc model_tables {lines} {
  set tables {}
  set number 0
  foreach line $lines {
    switch -regexp -matchvar match -- $line {
      {^\s*pin\("([^"]+)"\)}      { set pin [lindex $match 1] }
      {^\s*timing\(\)}            { set related ""; set type "" }
      {^\s*related_pin : "(\S+)"} { set related [lindex $match 1] }
      {^\s*timing_type : (\w+)}   { set type [lindex $match 1] }
      {^\s*(\w+)\(\w+\) \{}       { set table [lindex $match 1]; set index {} }
      {^\s*index_1\("(.+)"\)}     { set index [split [string map {" " ""} [lindex $match 1]] ,] }
      {^\s*values\("(.+)"\)}      {
        lappend tables $number [list $pin $related $type $table] $index [split [string map {" " ""} [lindex $match 1]] ,]
      }
    }
    incr number
  }
  return $tables
}

# Worst margin of an input, as write_timing_model takes it: the data delay
# from the port less the capture clock arrival, plus the check. Every
# endpoint is visited, because the bounds that ignore clock latency order
# the paths without it. A reference arrival, if given, replaces the capture
# clock arrival on the ends of such a bound.
proc input_margin {port rf clock side {reference ""}} {
  set worst ""
  foreach end [find_timing_paths -${rf}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay $side \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set delay   [expr {[$end data_arrival_time] * 1e12 - [get_property [lindex [get_property $end points] 0] arrival]}]
    set latency [expr {[[$end target_clk_path] arrival] * 1e12}]
    if {$reference ne "" && [$end is_path_delay]} { set latency $reference }
    set margin  [expr {($side eq "max" ? $delay - $latency : $latency - $delay) + [$end margin] * 1e12}]
    if {$worst eq "" || $margin > $worst} { set worst $margin }
  }
  if {$worst eq ""} { error "no $side path from $port ($rf) to $clock" }
  return $worst
}

# Latest or earliest arrival at an output, launched by its clock
proc output_arrival {port rf side clock} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] - launch] || $launch ne $clock} {
    error "no $side $rf arrival at $port from $clock"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Latest arrival at an output under a bound that ignores clock latency,
# launched by its clock, which that bound takes without the launch latency
proc latency_free_arrival {port rf clock} {
  set end [lindex [find_timing_paths -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay max] 0]
  if {$end eq "" || ![$end is_path_delay]} {
    error "no bound without clock latency on the $rf arrival at $port from $clock"
  }
  return [expr {[$end data_arrival_time] * 1e12}]
}

# Every table of the model measured on the block, outputs on the given side
# at each load of their index. The frame gives the late and early arrival of
# each clock's reference pin for the arcs under bounds without clock latency,
# and is empty for the tool's own frame.
proc measure_arcs {tables output_side frame} {
  set values [dict create]
  set loads {}
  foreach {number key index raw} $tables {
    lassign $key pin related type table
    set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch $type {
      setup_rising - hold_rising {
        set side [expr {$type eq "setup_rising" ? "max" : "min"}]
        if {$side eq "max" && $pin in $::latency_free_inputs && [dict exists $frame $related]} {
          set register [input_margin $pin $rf $related $side]
          set margin [input_margin $pin $rf $related $side [lindex [dict get $frame $related] 1]]
          puts [format "handoff: %s %s setup to %s, %.2f ps at the reference pin, %.2f ps at its register" \
            $pin $rf $related $margin $register]
          dict set values $key $margin
          dict set ::referenced inputs $pin 1
        } else {
          dict set values $key [input_margin $pin $rf $related $side]
        }
      }
      min_clock_tree_path - max_clock_tree_path {
        set side [string range $type 0 2]
        set arrivals [lmap clock_pin [all_registers -clock [get_clocks $pin] -clock_pins] {
          get_property $clock_pin arrival_${side}_$rf
        }]
        set edge [expr {$rf eq "rise" ? 0 : [get_property [get_clocks $pin] period] / 2.0}]
        dict set values $key [expr {[tcl::mathfunc::$side {*}$arrivals] - $edge}]
      }
      rising_edge {
        lappend loads {*}$index
      }
      default {
        error "no measurement for $type arcs"
      }
    }
  }

  # Search is not brought up to date by the arrival query, so each load is
  # followed by a full update.
  foreach load [lsort -real -unique $loads] {
    set_load $load [all_outputs]
    sta::worst_slack -max
    foreach {number key index raw} $tables {
      lassign $key pin related type table
      if {$type ne "rising_edge" || $load ni $index} { continue }
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {[string match cell_* $table]} {
        set arrival [output_arrival $pin $rf $output_side $related]
        if {$output_side eq "max" && $pin in $::latency_free_outputs && [dict exists $frame $related]} {
          set register $arrival
          set arrival [expr {[latency_free_arrival $pin $rf $related] + [lindex [dict get $frame $related] 0]}]
          dict lappend ::referenced shifts [expr {$arrival - $register}]
          dict set ::referenced outputs $pin 1
        }
        dict lappend values $key $arrival
      } else {
        dict lappend values $key [get_property [get_ports $pin] slew_${output_side}_$rf]
      }
    }
  }
  set_load 0 [all_outputs]
  return $values
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
set scratch $out.tmp
if {$view eq "liberty"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $scratch
  set stream [open $scratch r]
  set lines [split [read $stream] \n]
  close $stream
  set tables [model_tables $lines]

  # write_timing_model drops every set_timing_derate, global, by library
  # cell or by instance. Each arc is measured again with the derates, and
  # once more without them, where it must repeat the tool's arc. The
  # crossings between clk and reg_clk are bounded by max delays, so the
  # warning of each path search that the clocks share no period is dropped.
  suppress_message STA 1010
  set frame [dict create]
  dict for {clock pin} $reference_pins {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
      utl::error FLW 117 "reference pin $pin of $clock not found"
    }
    dict set frame $clock [list [get_property $found arrival_max_rise] [get_property $found arrival_min_rise]]
    puts [format "handoff: reference %s %s, late %.2f ps, early %.2f ps" $clock $pin {*}[dict get $frame $clock]]
  }
  set referenced [dict create inputs {} outputs {} shifts {}]
  set derated [measure_arcs $tables $corner_side($corner) $frame]
  set reference_inputs  [dict size [dict get $referenced inputs]]
  set reference_outputs [dict size [dict get $referenced outputs]]
  if {$reference_outputs > 0} {
    set shifts [dict get $referenced shifts]
    puts [format "handoff: clock-to-output tables of %d outputs at the reference pin, %+.2f to %+.2f ps from their registers" \
      $reference_outputs [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  }
  set reference_arcs {}
  if {$reference_inputs > 0}  { lappend reference_arcs "the setup arcs of $reference_inputs inputs" }
  if {$reference_outputs > 0} { lappend reference_arcs "the clock-to-output tables of $reference_outputs outputs" }
  set latency_free_note {}
  if {[llength $reference_arcs] > 0} {
    set latency_free_note [list \
      "   Arcs under bounds that ignore clock latency hold the clock arrival at the SDC's reference pin, where" \
      "   the chip converts these bounds, and not at their registers. These are [join $reference_arcs { and }]."]
  }
  unset_timing_derate
  set plain [measure_arcs $tables max {}]

  set repeat_limit 0.5
  set repeat 0.0
  foreach {number key index raw} $tables {
    set measured [dict get $plain $key]
    if {[llength $measured] != [llength $raw]} {
      utl::error FLW 113 "arc $key: [llength $measured] measured values for [llength $raw] in the model"
    }
    foreach written $raw value $measured {
      set repeat [expr {max($repeat, abs($value - $written))}]
    }
    set figures [lmap value [dict get $derated $key] { format %.5f $value }]
    lset lines $number [regsub {values\(".*"\)} [lindex $lines $number] "values(\"[join $figures ,]\")"]
  }
  if {$repeat > $repeat_limit} {
    utl::error FLW 114 [format "measured arcs differ from write_timing_model's by up to %.3f ps, over %.1f ps" $repeat $repeat_limit]
  }
  puts [format "handoff: %d tables measured, %.3f ps from write_timing_model without derates" \
    [expr {[llength $tables] / 4}] $repeat]

  source constraints/automotive.tcl
  set role $corner_role($corner)
  lassign $grade_macro_derate(fakeram_256x64) sram_late sram_early
  set body [join $lines \n]
  set header [list \
    "/* $design timing model, $mode mode, $corner_label($corner), for $corner_use($corner)" \
    "   The arcs hold the automotive derates of this corner, on cells $grade_cell_late_data($role) late and\
$grade_cell_early_data($role) early for data" \
    "   and $grade_cell_late_clock($role) and $grade_cell_early_clock($role) for clocks, on nets\
$grade_net_late($role) and $grade_net_early($role), and on fakeram_256x64 $sram_late and $sram_early." \
    "   They hold no clock uncertainty, which the chip applies." \
    "   Written by flow/handoff.tcl from the final database and its extracted parasitics, without the" \
    "   port driving cells and loads. write_timing_model drops derates, so every arc was measured again" \
    [format "   on the block with them. Without derates the measurement repeats the tool's arcs within %.2f ps." $repeat] \
    {*}$latency_free_note \
    "   fakeram_256x64 has a typical Liberty view only, which is used at this corner. */"]
} else {
  write_sdc -no_timestamp -digits 4 $scratch
  set stream [open $scratch r]
  set body [read $stream]
  close $stream
  set header [list \
    "# $design constraints, $mode mode, $corner_label($corner) derates." \
    "# Written by flow/handoff.tcl from [file tail $::env(HANDOFF_SDC)] as read by sign-off." \
    "# Times are in ps, capacitances in fF. Port budgets refer to the register" \
    "# clock pin nearest the mean clock arrival (-reference_pin)."]
}

# Generator header ahead of the tool's own text
set target [open $out w]
puts $target [join $header \n]
puts -nonewline $target $body
close $target
file delete $scratch
puts "handoff: wrote $out"
