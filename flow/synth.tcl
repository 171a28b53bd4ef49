# ============================================================================
# synth.tcl : Yosys synthesis of replay_engine to ASAP7 at SS
# ============================================================================
yosys -import

set start [clock milliseconds]
set top replay_engine
set out build/synth
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 1024}]
set period_ps 1176
file mkdir $out

# ----------------------------------------------------------------------------
# Liberty at SS, LVT first
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_lib $lib_dir/fakeram_256x64.lib

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

# DFFHQx4 has no scan twin, so flops stay on DFFHQN, which scan replaces.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs $sram_lib

set sources [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
# Modules missing from the list are looked up in the source folders, as the
# sign-off build does.
set folders {}
foreach source $sources {
  lappend folders -y [file dirname $source]
}
read_slang --top $top -G WINDOW=$window --compat=vcs --ignore-assertions -j 4 {*}[lsort -unique -stride 2 -index 1 $folders] {*}$sources
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis, flat
# ----------------------------------------------------------------------------
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
chformal -remove
delete t:\$print

# Flops take the names of the registers they drive, for equivalence and scan.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Active-low synchronous resets go through a kit gate at the D pin
# (flow/sync_reset_map.v), so that the netlist's four-state reset simulation
# sees them. A flop whose enable also gates its reset has no such map.
select -assert-none t:\$_SDFFCE_PN*
techmap -map flow/sync_reset_map.v t:\$_SDFF_PN0_ t:\$_SDFF_PN1_ t:\$_SDFFE_PN0P_ t:\$_SDFFE_PN1P_
select -assert-none t:\$_SDFF_PN* t:\$_SDFFE_PN*
opt -purge

# ----------------------------------------------------------------------------
# Map to ASAP7
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  -constr $out/abc.constr {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
tee -q -o $out/stat.txt stat {*}$lib_args -liberty $sram_lib

# ----------------------------------------------------------------------------
# Cell count report
# ----------------------------------------------------------------------------
set types {}
set section ""
foreach line [split [tee -q -s result.string stat -json] "\n"] {
  if {[regexp {^\s*"\\*([^"]+)": \{$} $line -> name]} {
    set section $name
  } elseif {$section eq "num_cells_by_type" && [regexp {^\s*"([^"]+)":\s*([0-9]+),?$} $line -> type count]} {
    dict set types $type $count
  } elseif {$section eq "num_cells_by_type" && [string match "*\}*" $line]} {
    break
  }
}

set total 0
set groups {flops 0 buffers 0 inverters 0 clock_gates 0 ties 0 macros 0 slvt 0 lvt 0 rvt 0}
foreach {type count} $types {
  incr total $count
  switch -glob $type {
    DFF* - SDF* - ASYNC* { dict incr groups flops $count }
    BUF* - HB*           { dict incr groups buffers $count }
    INV*                 { dict incr groups inverters $count }
    ICG*                 { dict incr groups clock_gates $count }
    TIE*                 { dict incr groups ties $count }
    fakeram*             { dict incr groups macros $count }
  }
  switch -glob $type {
    *_ASAP7_75t_SL { dict incr groups slvt $count }
    *_ASAP7_75t_L  { dict incr groups lvt $count }
    *_ASAP7_75t_R  { dict incr groups rvt $count }
  }
}
set cells [expr {$total - [dict get $groups macros]}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set report [open $out/cells.txt w]
puts $report "Synthesis of $top, WINDOW = $window, ABC target $period_ps ps at SS"
puts $report ""
puts $report [format "%-28s %8d" "standard cells" $cells]
puts $report [format "%-28s %8d" "macros" [dict get $groups macros]]
foreach group {flops buffers inverters clock_gates ties} {
  puts $report [format "%-28s %8d" [string map {_ " "} $group] [dict get $groups $group]]
}
puts $report [format "%-28s %8d" "logic (no buffers or ties)" \
  [expr {$cells - [dict get $groups buffers] - [dict get $groups ties]}]]
foreach vt {lvt rvt slvt} {
  set share [expr {$cells ? 100.0 * [dict get $groups $vt] / $cells : 0.0}]
  puts $report [format "%-28s %8d  %5.1f %%" [string toupper $vt] [dict get $groups $vt] $share]
}
puts $report [format "%-28s %8.1f s" "run time" $seconds]
puts $report ""
puts $report "By type"
foreach type [lsort [dict keys $types]] {
  puts $report [format "  %-30s %8d" $type [dict get $types $type]]
}
close $report
log "Wrote $out/$top.v and $out/cells.txt in $seconds s"
