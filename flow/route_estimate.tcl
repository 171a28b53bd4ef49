# ============================================================================
# route_estimate.tcl : global-route congestion of the placed design
# ============================================================================

source flow/common.tcl

read_checkpoint $::env(BUILD_DIR)/place/6_place.odb
read_timing_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set reports $::env(BUILD_DIR)/place/reports
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# The estimate only reads the congestion, so an overflowing result is kept.
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
tee -file $reports/route_estimate.rpt {report_wire_length -net * -global_route -summary}
