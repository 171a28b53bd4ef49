# ============================================================================
# clock_layers.tcl : routing layers of the clock trunks and leaves
# ============================================================================

# The global router applies the -clock range to non-leaf clock nets only,
# those without a register or SRAM clock pin among their loads. Leaf nets
# take the signal range. The guides of a trunk net still reach down to its
# pins through the lower layers.
set clock_trunk_layers $::env(CLOCK_TRUNK_LAYERS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
