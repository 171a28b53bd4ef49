..
   ============================================================================
   r04_scan_and_reset.rst : run P6, scan chains and reset simulation
   ============================================================================

======================================================
Run P6: placement with scan chains, and reset checks
======================================================

1. Run P6
=========

Run P6 placed the RTL of commit c636232, which takes a restore's boundary at
its request edge. Synthesis of that RTL (run S3) gave 61,321 standard cells,
10,701 flip-flops and 182 clock gates. ``make place`` was run at commit
872c194 on eight threads in 17.6 minutes. The scan chains are now stitched
inside placement, after global placement and before ``repair_design`` and
detailed placement, so that their order follows the placed flops.

Setup meets at SS with ideal clocks and the automotive derates. The worst
func path is again the lane 3 write-data encoder::

  Startpoint: g_lane[3].u_fifo.read_index[1]$_SDFFE_PN0P_
  Endpoint: g_lane[3].u_bank.sram_wdata[254]$_DFF_P_
                              75.1   slack (MET)

The table below compares P6 with P5.

================================= ====================== ======================
Figure                            P5                     P6
================================= ====================== ======================
RTL                               commit 2ebc70e         commit c636232
die (um)                          241.380 x 160.920      242.622 x 161.730
core area (um2)                   37,123.6               37,511.1
placed cells (no taps)            67,883                 70,586
tap cells                         2,633                  2,652
cell area (um2)                   9,809.1                10,112.5
utilization after placement       56.7%                  56.9%
SLVT share                        12.0%                  10.0%
worst setup slack, func (ps)      +55.4                  +75.1
total negative slack, func (ns)   0.0                    0.0
worst data slew (ps)              131.7                  145.8
scan chains                       none                   8, 10,697 flops
================================= ====================== ======================

Utilization was 51.95% at the floorplan, and ``make check_floorplan`` passed
8 of 8 items. The restore-boundary registers and the scan nets together add
2,703 placed cells. The share of each was not measured. The worst data slew
grew to 145.8 ps against the 90 ps limit, on the input of repeater
``wire35630``. Its net has not been examined yet.

2. Scan chains
==============

Each scan flop's clock is traced through buffers, inverters and clock gates
to its port. The ``clk`` flops form seven chains and the ``reg_clk`` flops
one. Each chain runs out from the test pins at the west end of the south edge
through one wedge of the die and back through the next, so that its head and
tail lie beside its own pins. Inside a wedge the flops are taken in bands of
distance from the pins. The chain report of P6 is copied below::

  chain  clock     length  parity  si_wire_um     head_um     tail_um
  0      clk         1524       0      2882.6        11.2         6.1
  1      clk         1524       0      2883.8        16.1         5.0
  2      clk         1524       0      2950.6         8.9         5.6
  3      clk         1523       1      3007.1        10.0         3.1
  4      clk         1524       0      2814.1         9.2         3.8
  5      clk         1524       0      2670.9        11.9         5.4
  6      clk         1523       1      2604.6         7.7         5.3
  7      reg_clk       31       1       186.7       130.8       176.4

  clk      7 chains, 1523 to 1524 flops
  reg_clk  1 chains, 31 to 31 flops
  total    10697 flops stitched, 4 synchronizer pairs kept together

The 31 ``reg_clk`` flops sit by the register port pins at the west end of
the north edge, so chain 7 starts 131 um and ends 176 um from its pins. Its
budget is 2 ns, and the worst ``reg_clk`` path of P6
(``u_port.addr_pin[13]`` to ``scan_out[7]``) has 2,320.9 ps of slack. The four flops of the two
``reset_sync`` cells are left out, since they have an asynchronous reset and
no ASAP7 scan flop has one. In each of the four ``sync_cell`` pairs the first
stage is stitched directly into its own second stage.

The SDFH flops have only a QN output, so every stage inverts and a chain of
odd length delivers its input inverted. The parity column gives this per
chain.

The stitch stops on an open scan input (FLW-0080) and on a chain that mixes
clocks (FLW-0081). ``make scan_stitch_fault`` injects both on the scan
database of P6, and both were stopped::

  [ERROR FLW-0081] scan chain faults: chain 0 (clk): u_port.ack_q$_SDFF_PN0_ on reg_clk
  [ERROR FLW-0080] 1 scan flops with SI open: g_lane\[0\].u_fifo.entry\[5\].word_q\[46\]$_DFF_P_

3. Scan flush
=============

``make scan_flush`` writes the placed database of P6 to Verilog, builds cell
models from the slow-corner Liberty files, and shifts a 0011 pattern and a
walking one through every chain in Verilator, with the chain lengths and
parities of the chain list. The clock gate has its own model in the
testbench, because the Liberty files do not give the ICG's function. The
bench was built in 60 s and all chains passed::

  PASS chain 3: clk, 1523 stages, parity 1, 64 bits
  PASS chain 7: reg_clk, 31 stages, parity 1, 64 bits
  scan flush: all 8 chains passed

``make scan_flush_fault`` opens the scan input of the middle flop of chain 3
and must fail there alone. It did::

  fault: chain 3, g_lane[1].u_bank.sram_wdata[11]$_DFF_P_/SI opened
  FAIL chain 3: clk, 1523 stages, parity 1, 47 of 64 bits wrong, first at bit 0
  scan_flush_fault: the open scan input was caught on chain 3

The flush runs with zero delay and two-state values. It checks connectivity,
order, length and parity, but not shift hold, which needs the clock tree. It
has run only on the placed database so far.

4. Power grid failure in the first try
======================================

The first try of P6 stopped in ``make pdn``. The larger netlist had grown
the outline by 1.2 x 0.8 um, which moved the SRAMs against the core M5
straps. At some offsets pdngen drops the SRAM grid's VSS strap beside a core
M5 strap, and four R0 and MX SRAMs were left with open VSS rails::

  [WARNING PSM-0039] Unconnected instance g_lane\[3\].u_bank.guest\[1\].u_sram.u_macro/VSS at location (188.612um, 23.400um).
  [WARNING PSM-0039] Unconnected instance g_lane\[1\].u_bank.guest\[3\].u_sram.u_macro/VSS at location (232.082um, 138.336um).
  [ERROR PSM-0069] Check connectivity failed on VSS.

The SRAMs had been snapped to the placement site from the core's west edge.
Each SRAM x is now snapped to a 2.7 um grid, the pitch of the core M5
straps, at a fixed phase of 1.62 um from the core's west edge. Every SRAM
therefore keeps the offset to the core straps that connected before,
whatever the outline. Back-to-back neighbours, which abutted before, now
stand 2.18 um apart, and their 2.0 um halos cover the gap. The power grid of
P6 connected::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

5. Reset simulation
===================

``make reset_sim`` simulates the RTL in Icarus 13 with four-state values from
an unknown start. Icarus 13 cannot read the RTL as written. It refuses the
struct assignment pattern at ``packet_builder.sv`` line 108, and, with that
line rewritten by hand, reports 98 elaboration errors, most of them variable
array indices where it wants constants. Yosys therefore takes the RTL through
``read_slang`` and ``proc``, without optimisation, to plain Verilog, and that
is simulated. The 40 runs cover both resets together, each order, a core
reset alone during a restore and a port reset alone during a register read,
each with and without traffic afterwards, for four seeds.

The simulation was first made at commit 064ea68, before the restore-boundary
fix, in 11 s, and repeated on the RTL of c636232 in 14 s with the same
counts. The seven control outputs are never unknown after reset, and the two
data buses are known whenever their qualifier is high. The results of the
repeated run are listed below.

=============== ======== ====== ========= ======================================
Output          Verdict  Runs   Samples   Judged
=============== ======== ====== ========= ======================================
``rpl_valid``   PASS     40     29,581    known after reset, low in reset
``rpl_last``    PASS     40     29,425    known after reset
``ctx_ack``     PASS     40     29,581    known after reset, low in reset
``ctx_status``  PASS     40     29,425    known after reset
``reg_ack``     PASS     40     29,669    known after reset, low in reset
``reg_irq``     PASS     40     28,529    known 4 ``reg_clk`` cycles after reset
``scan_out``    PASS     40     28,819    known after both resets
``rpl_data``    PASS     40     254       known while ``rpl_valid`` is high
``reg_rdata``   PASS     40     1,183     known while ``reg_ack`` is high
=============== ======== ====== ========= ======================================

``make reset_sim_fault`` removes the reset of the register behind
``ctx_ack`` in a copy of context control. It fails on ``ctx_ack``, as it
must::

  ctx_ack     FAIL        40    29581  together-0-1: samples 616 unknown 610 high_in_reset 0 first 12.949 ns

``make reset_sim_netlist`` runs the same testbench on the synthesized netlist
with the kit's cell models. It passed in 84 s on the netlist before the fix,
and again on the netlist of run S3 (146 s on a loaded machine).

6. Not run
==========

A cold start with only one reset applied is not simulated. The scan flush
has not been run with delays or after the clock tree, so shift hold is
unchecked. Hold, the clock tree and routing were not run, so the slacks above
use ideal clocks.
