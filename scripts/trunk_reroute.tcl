# ============================================================================
# trunk_reroute.tcl : trial of the trunk layers (runs T2 and T3)
# ============================================================================
# Reads the ECO's routed database, destroys the wires of every trunk net of
# both clocks and runs the detailed router again with the other nets' wires
# in place, so that the trunk nets are routed along the guides that the
# route stage left on them (restricted to M6 and M7 away from their pins).
# With TRUNK_REROUTE_LAYERS set (for example M6-M7), the router's layer range
# is narrowed to it first (T3). The result is written to build/trunk_reroute
# with its extraction, for the clock report. Not part of make signoff.

source flow/common.tcl

set out $::env(BUILD_DIR)/trunk_reroute
file mkdir $out
read_db $::env(BUILD_DIR)/route/9_1_eco.odb
read_kit_corners
route_setup

lassign [clock_network {clk reg_clk}] trunks
set destroyed 0
foreach net $trunks {
  set dbnet [sta::sta_to_db_net $net]
  if {[llength [$dbnet getGuides]] == 0} {
    utl::error FLW 113 "trunk net [$dbnet getName] has no guides in the routed database"
  }
  set wire [$dbnet getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "trunk reroute: wires of $destroyed of [llength $trunks] trunk nets destroyed"

set layers [expr {[info exists ::env(TRUNK_REROUTE_LAYERS)] ? $::env(TRUNK_REROUTE_LAYERS) : ""}]
if {$layers ne ""} {
  set_routing_layers -signal $layers -clock $layers
  puts "trunk reroute: detailed router held to $layers"
}

set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "trunk reroute: [drt::detailed_route_num_drvs] violations, [unrouted_net_count] unrouted nets"
write_db $out/rerouted.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/rerouted.spef
read_spef_corners $out/rerouted.spef
report_checks -path_delay max -scenes slow -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -scenes fast -digits 1 > $out/hold_worst_fast.rpt
