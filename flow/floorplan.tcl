# ============================================================================
# floorplan.tcl : die, SRAM rows, keep-outs, taps and pins
# ============================================================================

source flow/common.tcl

read_kit_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die size from the netlist
# ----------------------------------------------------------------------------
set sram_master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sram_area [expr {16 * $sram_width * $sram_height}]
set core_area [expr {($cell_area + $sram_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# Solve (aspect*H - 2m)(H - 2m) = core area for the die height, then round the
# core to whole rows and sites.
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
set site   {}
foreach lib [[ord::get_db] getLibs] {
  if {$site eq {} || $site eq "NULL"} { set site [$lib findSite $::env(SITE)] }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows  [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set sites [expr {round(($aspect * ($rows * $row_height + 2.0 * $margin) - 2.0 * $margin) / $site_width)}]

# Frozen outline
# A netlist after the freeze keeps the frozen rows and sites, so that the
# outline does not move with a few cells more or less.
puts "floorplan: the netlist alone gives $rows rows of $sites sites"
if {$::env(CORE_ROWS) ne "" && $::env(CORE_SITES) ne ""} {
  set rows  $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  puts "floorplan: frozen outline of $rows rows of $sites sites kept"
}
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.1f um2, utilization %.2f%%" $cell_area $sram_area \
  [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um, core (%.3f %.3f) (%.3f %.3f)" $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# Each SRAM is found by master and by the lane and guest indices in its path.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
  set key [sram_lane_guest [$inst getName]]
  if {[dict exists $srams $key]} {
    utl::error FLW 1 "two SRAMs map to lane and guest $key"
  }
  dict set srams $key $inst
}
if {[dict size $srams] != 16} {
  utl::error FLW 2 "expected 16 $::env(SRAM_MASTER) instances, found [dict size $srams]"
}

# West to east in each row: two lane groups, each two face-to-face pairs.
# Pins point into the channel, read data towards the core band.
set channel $::env(SRAM_CHANNEL)
set row_slots {
  {0 MY channel} {1 R0 abut} {2 MY channel} {3 R0 abut}
}

proc snap_down {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid origin} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

# Each SRAM row stands SRAM_EDGE_ROWS rows in from its core edge, which
# leaves two rows clear of the halo along the edge. The leaf clock buffer of
# each SRAM is placed there, beside the clock pin at the outer end of the pin
# channel. At nine rows the single row left above the north SRAMs gets no M6
# strap and pdngen stops with PDN-0179. Macro y puts every M4 pin on a track.
set m4_pitch 0.048
set edge_gap [expr {$::env(SRAM_EDGE_ROWS) * $row_height}]
set y_north [snap_down [expr {$core_y1 - $edge_gap - $sram_height}] $m4_pitch 0.0]
set y_south [snap_up [expr {$core_y0 + $edge_gap}] $m4_pitch 0.024]

# Place from the east core edge westwards. Every SRAM keeps one offset to the
# core M5 straps, because at some offsets pdngen drops the SRAM grid's VSS
# strap beside a core strap and leaves the macro's VSS rails unconnected.
set placements {}
set cursor $core_x1
foreach lane_pair {{1 3} {0 2}} {
  lassign $lane_pair north_lane south_lane
  foreach slot [lreverse $row_slots] {
    lassign $slot guest north_orient east_side
    set gap [expr {$east_side eq "channel" ? $channel : 0.0}]
    set x [snap_down [expr {$cursor - $gap - $sram_width}] $::env(SRAM_X_PITCH) [expr {$core_x0 + $::env(SRAM_X_PHASE)}]]
    set south_orient [expr {$north_orient eq "R0" ? "MX" : "R180"}]
    lappend placements [list $north_lane $guest $x $y_north $north_orient]
    lappend placements [list $south_lane $guest $x $y_south $south_orient]
    set cursor $x
  }
}
set west_strip [expr {$cursor - $core_x0}]
if {$west_strip < $::env(WEST_STRIP_MIN)} {
  utl::error FLW 3 [format "west strip only %.1f um wide" $west_strip]
}
puts [format "floorplan: west strip %.2f um" $west_strip]

foreach placement $placements {
  lassign $placement lane guest x y orient
  set inst [dict get $srams [list $lane $guest]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: lane %d guest %d %-5s at (%.3f %.3f) %s" $lane $guest $orient $x $y [$inst getName]]
}

# ----------------------------------------------------------------------------
# Halos and channel blockages
# ----------------------------------------------------------------------------
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
foreach inst [dict values $srams] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# A channel holds only the SRAM pin escapes, and its rows would be too short
# for a tap, so it is closed to placement over the full macro height.
foreach placement $placements {
  lassign $placement lane guest x y orient
  if {$orient ni {MY R180}} { continue }
  set x0 [expr {round(($x + $sram_width) * $dbu)}]
  set right [dict get $srams [list $lane [expr {$guest + 1}]]]
  set x1 [[$right getBBox] xMin]
  set y0 [expr {round($y * $dbu) - $halo}]
  set y1 [expr {round(($y + $sram_height) * $dbu) + $halo}]
  odb::dbBlockage_create $block $x0 [expr {max($y0, round($core_y0 * $dbu))}] $x1 [expr {min($y1, round($core_y1 * $dbu))}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(SRAM_HALO) \
  -halo_width_y $::env(SRAM_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Spread a list of ports evenly over one stretch of an edge, alternating the
# two layers of that edge, each pin on a track of its layer. A port listed in
# fixed_layers keeps its own layer.
proc place_pin_band {ports edge from to layers {fixed_layers {}}} {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set step [expr {($to - $from) / double([llength $ports])}]
  set i 0
  foreach port $ports {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    if {[dict exists $fixed_layers $port]} { set layer [dict get $fixed_layers $port] }
    lassign [dict get $tracks $layer] offset pitch
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [dict get $widths $layer]
    set length [expr {$width * 10}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along]; set size [list $length $width] }
      east  { set location [list [expr {$die_x1 - $length / 2}] $along]; set size [list $length $width] }
      north { set location [list $along [expr {$die_y1 - $length / 2}]]; set size [list $width $length] }
      south { set location [list $along [expr {$length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr i
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} { lappend bits "${name}\[$i\]" }
  return $bits
}

set hor_layers $::env(PIN_HOR_LAYERS)
set ver_layers $::env(PIN_VER_LAYERS)
set mid [expr {$die_height / 2.0}]

# West edge, clock and reset at mid-edge. Both clocks enter on their trunk
# layers, clk on M6 for the trunk along the core band and reg_clk on M7.
place_pin_band {clk} west [expr {$mid - 0.2}] [expr {$mid + 0.2}] M6
place_pin_band {rst_n} west [expr {$mid - 1.2}] [expr {$mid - 0.8}] M4

# West edge, north of the clock: context handshake, then the replay stream
set ctx_ports [concat ctx_req ctx_op [bus ctx_guest 1 0] ctx_ack [bus ctx_status 1 0]]
set rpl_ports [concat rpl_valid rpl_last rpl_ready [bus rpl_data 127 0]]
place_pin_band $ctx_ports west [expr {$mid + 1.0}] [expr {$mid + 6.0}] $hor_layers
place_pin_band [lreverse $rpl_ports] west [expr {$mid + 6.0}] [expr {$die_height - $margin}] $hor_layers

# West edge, south of the clock: capture slots 0 to 3 from north to south
set slot_span [expr {($mid - 2.0 - $margin) / 4.0}]
for {set slot 0} {$slot < 4} {incr slot} {
  set ports [concat "cap_valid\[$slot\]" "cap_replay\[$slot\]" \
    [bus cap_guest [expr {2 * $slot + 1}] [expr {2 * $slot}]] \
    [bus cap_class [expr {2 * $slot + 1}] [expr {2 * $slot}]] \
    [bus cap_offset [expr {12 * $slot + 11}] [expr {12 * $slot}]] \
    [bus cap_data [expr {32 * $slot + 31}] [expr {32 * $slot}]]]
  set top [expr {$mid - 2.0 - $slot * $slot_span}]
  place_pin_band [lreverse $ports] west [expr {$top - $slot_span}] $top $hor_layers
}

# North edge, west end: register port
set reg_ports [concat reg_irq reg_ack [bus reg_rdata 31 0] reg_clk reg_rst_n reg_req reg_write \
  [bus reg_addr 15 0] [bus reg_wdata 31 0]]
place_pin_band $reg_ports north [expr {$core_x0 + 1.0}] [expr {$core_x0 + $west_strip - 1.0}] $ver_layers \
  {reg_clk M7}

# South edge, west end: test ports
set scan_count [llength [get_ports scan_in*]]
set test_ports [concat test_mode scan_en [bus scan_in [expr {$scan_count - 1}] 0] [bus scan_out [expr {$scan_count - 1}] 0]]
place_pin_band $test_ports south [expr {$core_x0 + 1.0}] [expr {$core_x0 + 1.0 + 0.8 * [llength $test_ports]}] $ver_layers

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { incr unplaced }
}
if {$unplaced > 0} {
  utl::error FLW 4 "$unplaced ports have no pin"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db $::env(BUILD_DIR)/floorplan/2_floorplan.odb
