# replay_engine.limits.toml: the specification's limits for the replay engine
#
# Flat block on ASAP7, 850 MHz at SS (0.63 V, 100 C), automotive set-up.
# Clock and port entries each name their modes, because the first entry that
# matches binds and the shift mode runs both clocks at 100 MHz.

kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct   = 2.0                # static drop per rail
clock_slew_ps = 45                 # 45 ps at SS on clock nets implies this at typical

[timing]
max_slew_ns  = 0.090               # data nets at SS; clock nets are held to 45 ps by the SDC
max_fanout   = 20
max_delay_ns = 1.176               # longest bound on a crossing or an asynchronous input

# Clocks, functional mode

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176             # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0               # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift mode

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0              # 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["shift"]
period_ns      = 10.0              # 100 MHz
uncertainty_ns = [0.008, 0.150]

# Port budgets, west edge

[[timing.port]]
name     = ["cap_*"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name      = ["rpl_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ctx_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Port budgets, north edge

[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Port budgets, test ports

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads

[[timing.port]]
name   = ["clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Performance goals, from the testbench's FIGURE lines

[[goal]]
figure = "bench_first_beat_cycles"
max    = 9

[[goal]]
figure = "bench_restore_cycles"
max    = 300

[[goal]]
figure = "bench_sustained_writes_per_1000_cycles"
min    = 2000

[[goal]]
figure = "bench_burst_writes_per_1000_cycles"
min    = 4000

# Outline fixed at RTL freeze: 3:2 at 52% starting utilization,
# die 242.190 x 161.460 um

[[goal]]
figure = "die_area_um2"
min    = 39100
max    = 39105
