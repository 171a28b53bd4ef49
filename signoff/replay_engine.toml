# ============================================================================
# replay_engine.toml : sign-off configuration of replay_engine
# ============================================================================

include = ["signoff/replay_engine.limits.toml", "signoff/power_sources.toml",
           "signoff/sram_power_$sram_power.toml"]
design  = "design.json"

# About 80,000 cells flat: every tool gets three times its usual time-out.
patience = 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
[files]
synth = "$build/synth/replay_engine.v"
odb   = "$build/final/replay_engine.odb"
gds   = "$build/final/replay_engine.gds"

# The build folder; a trial judges its own with -D build=FOLDER
# (make trial_gate in flow/trial.mk). The SRAM power for the drop analysis
# comes from signoff/sram_power_drop.toml; -D sram_power=draw leaves it out
# for the block's own draw.
[vars]
build      = "build"
sram_power = "drop"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/replay_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/replay_engine.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is released through reset_sync on its own clock, and every flop that can catch the asynchronous assertion of a reset is reset by it, holds data that is loaded again before it is read, or is the first stage of a sync_cell (reg_port takes each reset to clk through one)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode passes both resets around reset_sync straight to the registers for scan"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port.req_pin", "u_port.ack_level", "u_regs.irq_level"]
reason = "request and acknowledge levels of the four-phase register handshake and the interrupt level, each through sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_port.write_pin", "u_port.addr_pin", "u_port.wdata_pin"]
reason = "loaded only while req_pin is low, so held until the synchronized request has been taken on clk"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
          "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
          "reg_wdata[31]"]
reason = "registers are 32-bit words, so the two low address bits select nothing, and no writable field lies above bit 8 (THRESHOLD is the widest, 9 bits); synthesis removes the pin registers of these bits"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=sustained"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# design.json already holds the twelve runs that a bench may have, so the
# lossless run stands here as a second bench of the same top.
[[extra_bench]]
top       = "replay_engine_tb"
files     = ["tb/replay_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=lossless"]

# SRAM clock gating, seen at the SRAM models' pins: no edge while idle, none
# without an access, exact access counts for known traffic, data after idle.
[[extra_bench]]
top       = "replay_engine_gating_tb"
files     = ["tb/replay_engine_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=gating"]

# Clears and lost writes: one cut for all four lanes when a guest's ring is
# full, and every guest answers again after writes were lost to full rings.
[[extra_bench]]
top       = "replay_engine_clear_tb"
files     = ["tb/replay_engine_clear_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=clear_cut +seed=1", "+test=clear_cut +seed=2",
             "+test=span_hang +seed=2", "+test=span_hang +seed=5"]

# Idle compaction, discard count and STATUS guest: no pass of an idle guest,
# whose restores start at r+8, no discard counted by a pass that a double
# error stops, and guest 0 in STATUS with no save or restore running.
[[extra_bench]]
top       = "replay_engine_status_tb"
files     = ["tb/replay_engine_status_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=idle_guest", "+test=discarded", "+test=active_guest"]

# ----------------------------------------------------------------------------
# Own faults
# ----------------------------------------------------------------------------
[[fault]]
name    = "tech_loosened_grade"
build   = "cp tests/cases/tech_loosened_grade.toml flow/automotive_grade.toml"
command = "python3 flow/tech_setup.py --out build/tech"
says    = "loosens the kit's stock value"
