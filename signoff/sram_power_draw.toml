# ============================================================================
# sram_power_draw.toml : no SRAM power adder, for the block's own draw
# ============================================================================
