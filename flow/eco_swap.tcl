# ============================================================================
# eco_swap.tcl : threshold swaps for setup on the ECO's route
# ============================================================================

source flow/common.tcl

set route $::env(BUILD_DIR)/route
set reports $route/eco_reports

read_db $route/9_1_eco_routed.odb
read_kit_corners
route_setup
read_spef_corners $route/9_1_eco.spef
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/setup_worst_before_swap.rpt

# A swap between threshold flavours keeps the footprint and the pins, but
# the resizer calls the global router for the cell's nets, which fails
# unless an incremental route is open. The swapped cells' nets lose their
# wires, and eco_route.tcl routes them again.
global_route -start_incremental
protect_trunk 1
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap
protect_trunk 0

set unrouted [unrouted_net_count]
puts "eco: [format %.1f [sta::worst_slack -max]] ps setup after the swaps, $unrouted nets to route again"
write_db $route/9_1_eco_swapped.odb
