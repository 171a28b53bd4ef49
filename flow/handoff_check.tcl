# ============================================================================
# handoff_check.tcl : every hand-off view present and complete
# ============================================================================

set dir     $::env(HANDOFF_DIR)
set design  $::env(DESIGN_NAME)
set corners $::env(HANDOFF_CORNERS)
set modes   $::env(HANDOFF_MODES)
set failures 0

proc verdict {view faults detail} {
  if {[llength $faults] > 0} {
    puts "FAIL $view: [join [lrange $faults 0 9] {; }]"
    incr ::failures
  } else {
    puts "PASS $view: $detail"
  }
}

# Text of a view, or an error for a missing or empty file
proc view_text {path {binary 0}} {
  if {![file exists $path]} { error "missing" }
  if {[file size $path] == 0} { error "empty" }
  set stream [open $path r]
  if {$binary} { fconfigure $stream -translation binary }
  set text [read $stream]
  close $stream
  return $text
}

# Runs one view's check. A crash or a missing file counts as a failure.
proc check {view body} {
  set ::faults {}
  set ::detail ""
  if {[catch {uplevel #0 $body} message]} {
    lappend ::faults $message
  }
  verdict $view $::faults $::detail
}

proc fault {text} { lappend ::faults $text }

proc missing_names {expected found} {
  set missing {}
  foreach name $expected {
    if {![dict exists $found $name]} { lappend missing $name }
  }
  return $missing
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The ports and cell counts of the copied database are what the other views
# are held to.
set ports {}
set signal_ports {}
check "$design.odb" {
  view_text $dir/$design.odb 1
  read_db $dir/$design.odb
  set block [ord::get_db_block]
  if {[$block getName] ne $design} { fault "top is [$block getName], not $design" }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports [$bterm getName] }
  }
  set instances 0
  set physical 0
  foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
        || [string match DECAP* [$master getName]]} {
      incr physical
    }
  }
  if {[llength $signal_ports] == 0} { fault "no signal ports" }
  set detail "[llength $ports] ports, $instances instances, $physical physical-only"
}
if {[llength $signal_ports] == 0} {
  puts "handoff check: the database gives no ports to check the views against"
  exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
check "$design.gds" {
  set data [view_text $dir/$design.gds 1]
  if {[string range $data 0 3] ne "\x00\x06\x00\x02"} { fault "no GDSII header record" }
  if {[string range $data end-3 end] ne "\x00\x04\x04\x00"} { fault "no end of library record" }
  if {[string first $design $data] < 0} { fault "no structure $design" }
  set detail "[file size $dir/$design.gds] bytes"
  unset data
}

# The LEF is read with OpenROAD's own reader, which refuses what a chip's
# LEF tools would refuse, and its macro is then held to the database.
check "$design.lef" {
  view_text $dir/$design.lef
  if {[catch {read_lef -library $dir/$design.lef} message]} { error "read_lef refused it ($message)" }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { error "no MACRO $design" }
  foreach {side size extent} [list width [$master getWidth] [$die dx] height [$master getHeight] [$die dy]] {
    if {$size != $extent} { fault "$side [expr {$size / double($dbu)}] um, the die [expr {$extent / double($dbu)}] um" }
  }
  set found [dict create]
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
    if {$shapes == 0} { fault "pin [$mterm getName] has no shape" }
    dict set found [$mterm getName] [$mterm getSigType]
  }
  set missing [missing_names $ports $found]
  if {[llength $missing] > 0} { fault "[llength $missing] ports without a PIN: [lrange $missing 0 9]" }
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $found $name] || [dict get $found $name] ne $use} { fault "$name is not a $use pin" }
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructions} { fault "no $layer obstruction" }
  }
  set detail "read by read_lef, [dict size $found] pins, obstructions on $obstructions"
}

check "${design}_pins.csv" {
  set text [view_text $dir/${design}_pins.csv]
  set lines [split [string trim $text] \n]
  if {[lindex $lines 0] ne "port,direction,edge,order,layer,x_um,y_um,width_um,height_um"} {
    fault "unexpected header [lindex $lines 0]"
  }
  set found [dict create]
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] name - edge order layer x y
    if {$edge ni {N S E W top} || ![string is integer -strict $order]
        || ![string is double -strict $x] || ![string is double -strict $y] || $layer eq ""} {
      fault "unparsed row '$line'"
      continue
    }
    dict set found $name 1
  }
  set missing [missing_names $ports $found]
  if {[llength $missing] > 0} { fault "[llength $missing] ports without a row: [lrange $missing 0 9]" }
  set detail "[expr {[llength $lines] - 1}] shapes of [dict size $found] ports"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach {file expected kind} [list $design.v [expr {$instances - $physical}] logical \
                                   ${design}_physical.v $instances physical] {
  check $file {
    set text [view_text $dir/$file]
    if {![regexp -line "^module $design\\s*\\(" $text]} { fault "no module $design" }
    set found [dict create]
    set count 0
    set fillers 0
    foreach line [split $text \n] {
      if {[regexp {^ +([A-Za-z]\w*) +\S+ +\(} $line - master]} {
        incr count
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} { incr fillers }
      } elseif {[regexp {^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line - range name]} {
        if {$range eq ""} {
          dict set found $name 1
        } else {
          regexp {\[(\d+):(\d+)\]} $range - high low
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set found "$name\[$bit\]" 1
          }
        }
      }
    }
    set missing [missing_names $signal_ports $found]
    if {[llength $missing] > 0} { fault "[llength $missing] ports not declared: [lrange $missing 0 9]" }
    if {$count != $expected} { fault "$count instances, the database has $expected ($kind)" }
    if {$kind eq "logical" && $fillers > 0} { fault "$fillers physical-only cells left in" }
    if {$kind eq "physical" && $physical > 0 && $fillers == 0} { fault "no physical-only cells" }
    set detail "$count instances"
    unset text
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
check "$design.spef" {
  set text [view_text $dir/$design.spef]
  set head [string range $text 0 999]
  if {[string range $head 0 5] ne "*SPEF "} { fault "no SPEF header" }
  if {![regexp -line "^\\*DESIGN \"$design\"\$" $head]} { fault "design is not $design" }
  set start [string first "\n*PORTS\n" $text]
  set section ""
  if {$start < 0} {
    fault "no *PORTS section"
  } else {
    set section [string range $text $start+8 [string first "\n\n" $text $start]]
  }
  set found [dict create]
  foreach {- name} [regexp -all -inline -line {^(\S+) [IOB]} $section] { dict set found $name 1 }
  set missing [missing_names $signal_ports $found]
  if {[llength $missing] > 0} { fault "[llength $missing] ports not in *PORTS: [lrange $missing 0 9]" }
  set nets 0
  set at 0
  while {[set at [string first "\n*D_NET " $text $at]] >= 0} {
    incr nets
    incr at
  }
  if {$nets == 0} { fault "no *D_NET" }
  set detail "[dict size $found] ports, $nets nets"
  unset text
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
foreach corner $corners {
  check ${design}_$corner.lib {
    set text [view_text $dir/${design}_$corner.lib]
    if {![regexp [string map [list DESIGN $design] {\n\s*cell \("?DESIGN"?\) \{}] $text]} { fault "no cell $design" }
    if {[string first "typical Liberty view only" $text] < 0} { fault "no note of the SRAM's typical view" }
    set found [dict create]
    foreach {- name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] { dict set found $name 1 }
    set missing [missing_names $ports $found]
    if {[llength $missing] > 0} { fault "[llength $missing] ports without a pin: [lrange $missing 0 9]" }
    foreach clock {clk reg_clk} {
      if {![regexp [string map [list CLOCK $clock] {pin\("CLOCK"\) \{\s*direction : input;\s*clock : true;}] $text]} {
        fault "$clock is not a clock pin"
      }
      if {![regexp [string map [list CLOCK $clock] {related_pin : "CLOCK";\s*timing_type : setup_rising}] $text]} {
        fault "no setup arc to $clock"
      }
      if {![regexp [string map [list CLOCK $clock] {related_pin : "CLOCK";\s*timing_type : hold_rising}] $text]} {
        fault "no hold arc to $clock"
      }
    }
    set arcs [regexp -all {timing_type : } $text]
    set detail "[dict size $found] pins, $arcs arcs"
  }
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
set mode_periods(func)  {clk 1176 reg_clk 5000}
set mode_periods(shift) {clk 10000 reg_clk 10000}
set mode_cases(func)    {scan_en 0 test_mode 0}
set mode_cases(shift)   {scan_en 1 test_mode 1}

foreach mode $modes {
  foreach corner $corners {
    check ${design}_${mode}_$corner.sdc {
      set text [view_text $dir/${design}_${mode}_$corner.sdc]
      foreach {clock period} $mode_periods($mode) {
        set pattern {create_clock -name CLOCK -period PERIOD\.0+ \[get_ports \{CLOCK\}\]}
        if {![regexp [string map [list CLOCK $clock PERIOD $period] $pattern] $text]} {
          fault "no $clock of $period ps"
        }
      }
      foreach {port value} $mode_cases($mode) {
        if {[string first "set_case_analysis $value \[get_ports {$port}\]" $text] < 0} {
          fault "no case $value on $port"
        }
      }
      foreach kind {"-cell_delay -late -data" "-cell_delay -late -clock" "-net_delay -late"} {
        if {[string first "set_timing_derate $kind" $text] < 0} { fault "no derate $kind" }
      }
      set found [dict create]
      foreach {- name} [regexp -all -inline {get_ports \{([^\}]+)\}} $text] { dict set found $name 1 }
      set missing [missing_names $signal_ports $found]
      if {[llength $missing] > 0} { fault "[llength $missing] ports not constrained: [lrange $missing 0 9]" }
      set detail "[dict size $found] ports, [regexp -all -line {^set_} $text] commands"
    }
  }
}

# ----------------------------------------------------------------------------
# Reports of the same run
# ----------------------------------------------------------------------------
check automotive_report.txt {
  set text [view_text $dir/automotive_report.txt]
  if {![string match "Automotive grade against the ASAP7 kit*" $text]} { fault "not the set-up report" }
  set rules [regexp -all -line {^derate } $text]
  if {$rules == 0} { fault "no derate rows" }
  set detail "$rules derate rows"
}

# FAIL lines in the clock report are its own verdicts and pass through.
# Only a report that stopped early is refused.
check clock_report.log {
  set text [view_text $dir/clock_report.log]
  if {[regexp -line {^FAIL clock report: .*$} $text line]} { fault "report stopped: $line" }
  if {![regexp -line {^clock report: .*$} $text summary]} {
    fault "no closing line"
    set summary ""
  }
  set detail $summary
}

if {$failures > 0} {
  puts "handoff check: $failures views failed in $dir"
  exit 1
}
puts "handoff check: every view in $dir passed"
