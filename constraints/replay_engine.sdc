# ============================================================================
# replay_engine.sdc : replay_engine constraints, func and shift modes
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Mode and corner
# ----------------------------------------------------------------------------
# The flow reads this file without SIGNOFF_MODE. It then gets the functional
# clocks and the slow-corner derates, with scan_en left free so that shift
# paths are repaired for hold as well.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
if {$mode ni {func shift flow}} {
  error "replay_engine.sdc: no mode $mode"
}
if {$role ni {slow fast typical}} {
  error "replay_engine.sdc: no corner role $role"
}

source constraints/automotive.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set clk_period     10000
  set reg_clk_period 10000
} else {
  set clk_period     1176
  set reg_clk_period 5000
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 35  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins by mode
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  # Functional use: test_mode low keeps both reset synchronizers in circuit.
  set_case_analysis 0 [get_ports test_mode]
  # Functional use: scan_en low, so flops capture data and gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift: test_mode high passes both reset pins straight to the registers.
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift: scan_en high selects scan_in at every flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # test_mode is static in both sign-off modes. Left timed here, it would
  # cross from clk to reg_ack through the port reset bypass.
  set_false_path -from [get_ports test_mode]
  # scan_en is left free here so that shift paths get hold repair. Its setup
  # to the 10,700 SE pins is judged in neither sign-off mode (0 in func, 1 in
  # shift), and timed at the core period it would only grow the SE tree.
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Automotive derates and limits
# ----------------------------------------------------------------------------
set_timing_derate -late  -cell_delay -data  $grade_cell_late_data($role)
set_timing_derate -late  -cell_delay -clock $grade_cell_late_clock($role)
set_timing_derate -early -cell_delay -data  $grade_cell_early_data($role)
set_timing_derate -early -cell_delay -clock $grade_cell_early_clock($role)
set_timing_derate -late  -net_delay         $grade_net_late($role)
set_timing_derate -early -net_delay         $grade_net_early($role)

# The SRAM has a typical view only. Its own derate replaces the global one.
lassign $grade_macro_derate(fakeram_256x64) sram_late sram_early
set_timing_derate -late  -cell_delay $sram_late  [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay $sram_early [get_lib_cells */fakeram_256x64]

set_max_transition $grade_max_transition_data [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]
set_max_fanout $grade_max_fanout [current_design]

# ----------------------------------------------------------------------------
# clk interfaces, west edge
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Capture
set capture_inputs [get_ports {cap_valid* cap_data* cap_offset* cap_class* cap_guest* cap_replay*}]
set_input_delay {*}$clk_outside -max 470 $capture_inputs
set_input_delay {*}$clk_outside -min 0   $capture_inputs

# Replay
set_input_delay  {*}$clk_outside -max 470 [get_ports rpl_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports rpl_ready]
set replay_outputs [get_ports {rpl_valid rpl_data* rpl_last}]
set_output_delay {*}$clk_outside -max 470 $replay_outputs
set_output_delay {*}$clk_outside -min 0   $replay_outputs

# Save and restore
set context_inputs  [get_ports {ctx_req ctx_op ctx_guest*}]
set context_outputs [get_ports {ctx_ack ctx_status*}]
set_input_delay  {*}$clk_outside -max 590 $context_inputs
set_input_delay  {*}$clk_outside -min 0   $context_inputs
set_output_delay {*}$clk_outside -max 590 $context_outputs
set_output_delay {*}$clk_outside -min 0   $context_outputs

# ----------------------------------------------------------------------------
# reg_clk interface, north edge
# ----------------------------------------------------------------------------
set reg_clk_outside [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_irq}]
set_input_delay  {*}$reg_clk_outside -max 2000 $register_inputs
set_input_delay  {*}$reg_clk_outside -min 0    $register_inputs
set_output_delay {*}$reg_clk_outside -max 2000 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0    $register_outputs

# reg_rdata is driven by the core-side hold register on clk and is stable for
# two reg_clk cycles before reg_ack rises. A reg_clk output delay would time
# it as a one-period crossing, so it is bounded from the register instead.
set_max_delay 1176 -ignore_clock_latency -to [get_ports reg_rdata*]

# ----------------------------------------------------------------------------
# Test ports, south edge
# ----------------------------------------------------------------------------
# Chain 7 holds the reg_clk flops and chains 0 to 6 the clk flops.
set test_budget     [expr {0.4 * $clk_period}]
set reg_test_budget [expr {0.4 * $reg_clk_period}]
set test_inputs     [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_outside -max $test_budget $test_inputs
set_input_delay  {*}$clk_outside -min 0            $test_inputs
set_output_delay {*}$clk_outside -max $test_budget $test_outputs
set_output_delay {*}$clk_outside -min 0            $test_outputs

set_input_delay  {*}$reg_clk_outside -max $reg_test_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_clk_outside -min 0                [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max $reg_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0                [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------
# The register port crosses through sync_cell pairs both ways, and the address,
# write data and read data are held stable until their synchronized qualifier
# arrives. Each crossing is bounded to one core period, without clock latency,
# and is not checked for hold.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and reg_rst_n assert asynchronously and release through reset_sync, or
# reach the registers directly in test mode. They have no clock, so they are
# bounded to one core period and not checked for hold.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# With test_mode high, reg_rst_n passes reset_sync and reaches the reset gate
# of reg_ack combinationally, which the 2 ns reg_ack budget can never meet.
# The pin is held inactive while scan shifts, so that path is not timed.
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]
