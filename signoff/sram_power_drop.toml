# ============================================================================
# sram_power_drop.toml : SRAM power adder for the drop analysis
# ============================================================================

# Each SRAM's clock is gated, so an idle SRAM books only its Liberty leakage
# of 0.129 mW. The adder brings every SRAM to at least the 2.0 mW of one
# access a cycle (specification, section 7.1).
[power]
macro_mw.fakeram_256x64 = 1.871
