# ============================================================================
# trunk_route.tcl : clock trunk nets routed alone through pin corridors
# ============================================================================

source flow/common.tcl

set route $::env(BUILD_DIR)/route
set reports $route/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Router access points
# ----------------------------------------------------------------------------
# The router reads the design once a session, so the access points that the
# corridors are planned on come from a session of their own, and the route
# below sees the obstructions made after them.
if {$::env(TRUNK_STEP) eq "access"} {
  read_db $route/8_global_route.odb
  set_thread_count $::env(NUM_THREADS)
  pin_access
  write_db $route/8_1_access.odb
  exit
}

# ----------------------------------------------------------------------------
# Trunk markers
# ----------------------------------------------------------------------------
# The routed trunk, read without obstructions, as the router's checker sees
# it. TRUNK_STEP=mend_check writes the report that a round of
# flow/trunk_mend.tcl reads its shorts from, on the database as it stands
# before the round. TRUNK_STEP=check, after the last round, records the
# markers; they are left to the detailed route's count and the sign-off's
# DRC, since the held trunk is not routed again.
if {$::env(TRUNK_STEP) in {check mend_check}} {
  set report $reports/[expr {$::env(TRUNK_STEP) eq "check" ? "trunk_check.rpt" : "trunk_mend_check.rpt"}]
  read_db $route/8_2_trunk.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set_thread_count $::env(NUM_THREADS)
  file delete $report
  drt::check_drc_cmd $report [$die xMin] [$die yMin] [$die xMax] [$die yMax] ""
  if {![file exists $report]} { utl::error FLW 147 "the checker wrote no report $report" }
  if {$::env(TRUNK_STEP) eq "mend_check"} { exit }
  set file [open $report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  set summary [open $reports/trunk_route.rpt a]
  summary_line $summary trunk_markers $markers
  close $summary
  puts [exec cat $reports/trunk_route.rpt]
  if {$markers > 0} {
    utl::warn FLW 134 "$markers markers on the routed trunk, see $report"
  }
  exit
}

read_db $route/8_1_access.odb
read_kit_libs
route_setup
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

lassign [clock_network {clk reg_clk}] trunks
set trunk_nets [lmap net $trunks {sta::sta_to_db_net $net}]
set is_trunk [dict create]
foreach dbnet $trunk_nets { dict set is_trunk [$dbnet getName] 1 }

# ----------------------------------------------------------------------------
# Other nets held
# ----------------------------------------------------------------------------
# The router leaves a net without guides unrouted, so the other nets' guides
# are kept aside for the trunk route and restored after it. Held as special
# nets instead, they crashed the router as it wrote its access points back
# (trial T11, a segmentation fault in dbITerm::setAccessPoint).
lassign [set_aside_guides $is_trunk] guides held
puts "trunk route: [llength $trunk_nets] trunk nets, $held other nets held"

# ----------------------------------------------------------------------------
# Pin corridors
# ----------------------------------------------------------------------------
# Each trunk pin gets one stack from the router's access point to M6, and
# M2 to M5 are closed around it. A corridor is the stack's landing on each
# layer, stretched along the layer to the pin-access limit of the clock
# report, and grown by the clearance that the router keeps to an
# obstruction, which it takes for wide metal. The router then draws every
# stack in its own corridor.
source flow/trunk_stacks.tcl

set holes [pin_holes]
lassign [plan_nets $trunk_nets $holes "trunk route"] holes planned elsewhere failed

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set closed [close_layers $holes]
set obstructions [llength $closed]
puts "trunk route: $obstructions obstructions on [join [dict keys $holes] {, }]"

# ----------------------------------------------------------------------------
# Detailed route of the trunk
# ----------------------------------------------------------------------------
# The router also counts shorts of one nanometre where two obstructions meet
# beside a corridor, which it cannot mend and which go with the
# obstructions. Its own count is therefore recorded only, the number of
# iterations is bounded, and the trunk's markers are counted afterwards by
# the router's checker in a session without obstructions (TRUNK_STEP=check).
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/trunk_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(TRUNK_ROUTE_ITERATIONS)
set violations [drt::detailed_route_num_drvs]

foreach obstruction $closed { odb::dbObstruction_destroy $obstruction }
restore_guides $guides

# The later routes hold every net so marked as fixed wiring.
set unrouted 0
foreach dbnet $trunk_nets {
  if {[$dbnet getWire] eq "NULL"} { incr unrouted }
  odb::dbBoolProperty_create $dbnet clock_trunk 1
}

set summary [open $reports/trunk_route.rpt w]
summary_line $summary trunk_nets [llength $trunk_nets]
summary_line $summary stacks_planned $planned
summary_line $summary stacks_off_access_point [llength $elsewhere]
summary_line $summary pins_left_open [llength $failed]
summary_line $summary obstructions $obstructions
summary_line $summary router_violations $violations
summary_line $summary unrouted_trunk_nets $unrouted
close $summary
puts [exec cat $reports/trunk_route.rpt]

if {$unrouted > 0} {
  write_db $route/8_2_trunk_failed.odb
  utl::error FLW 130 "trunk route: $unrouted trunk nets without a wire"
}
write_db $route/8_2_trunk.odb
