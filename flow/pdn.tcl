# ============================================================================
# pdn.tcl : core, SRAM and upper-metal power grid
# ============================================================================

source flow/common.tcl

read_checkpoint $::env(BUILD_DIR)/floorplan/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
# The offset puts one M6 pair in each strip of rows between an SRAM row and
# the core edge. Without it those rows had only M1 and M2 followpins and
# 0.2 um M5 stubs, and they dropped 38 mV (5.5%) against 10 to 13 mV in the
# rest of the core (run F1).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)

# M7 straps are kept sparse so that the clock branches have free tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64  -pitch 21.6 -offset 5.0
# M8 pairs repeat at twice the M9 density. With M8 at the M9 pitch, VDD
# dropped 17.0 mV (2.43%) in run F2, 14 mV of it in the M8 and M9 mesh. M9
# keeps its pitch because the bump feed points lie on its straps.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
# The M3 and M4 landings of the M2 to M5 stacks are snapped to their tracks.
# Off the track, an M4 landing lies 18 nm from a wire on the next track, and
# in run R7 a corner-spacing patch of the router ended at such a landing.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays break the cut spacing rules at this width.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# M5 straps over each SRAM land on its M4 rails and meet the core M6 straps.
# Halo order: left, bottom, right, top. The pins are on the left edge.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo [list $::env(SRAM_HALO) $::env(PDN_SRAM_HALO_Y) $::env(SRAM_HALO) $::env(PDN_SRAM_HALO_Y)] \
  -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)

pdngen

# ----------------------------------------------------------------------------
# Upper-metal resistance
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(BUILD_DIR)/floorplan/3_pdn.odb
