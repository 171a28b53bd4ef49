..
   ============================================================================
   integration.rst : notes for chip integration
   ============================================================================

=====================================
Replay engine: integration notes
=====================================

1. Block
========

``replay_engine`` is one flat ASAP7 block of 242.190 x 161.460 um, with its
core from (2.160, 2.160) to (240.030, 159.300) um. This outline was frozen
with the RTL (run P8 of runs/runs.rst, 52% starting utilization). It holds 16 ``fakeram_256x64`` SRAMs in two
rows, ten placement rows (2.7 um) in from the north and south core edges.
Signals use M1 to M7. M8 and M9 carry power only.

2. Pins
=======

The pin groups are listed below by edge.

============ ================================================ ================
Edge         Pins                                             Layers
============ ================================================ ================
west         ``clk`` at mid-edge with ``rst_n`` beside it;    M4, M6
             ``ctx_*`` then ``rpl_*`` north of ``clk``;
             ``cap_*`` south of it, slot 0 to 3 from north
             to south
north        ``reg_*`` and ``reg_irq``, over the west strip    M5, M7
south        ``test_mode``, ``scan_en``, ``scan_in``,          M5, M7
             ``scan_out``, at the west end
============ ================================================ ================

``clk`` is on M6 and ``reg_clk`` on M7, the layers of the block's clock
trunk. The other pins of each edge alternate between its two layers.

3. Clocks and budgets
=====================

``clk`` runs at 850 MHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. The block's budgets are measured from the mean clock arrival at its
registers. The capture inputs and the replay outputs take 470 ps, the save and
restore handshake 590 ps, and the register port 2.0 ns. The decoder and fetch
neighbours are built to the same insertion delay of at most 350 ps.

``reg_rdata`` is driven from a hold register on ``clk``. It is stable for at
least two ``reg_clk`` cycles before ``reg_ack`` rises and until ``reg_ack``
falls, so it is bounded by a maximum delay of 1.176 ns from that register and
carries no ``reg_clk`` output delay. The requester must sample it qualified
by ``reg_ack``.

4. Resets
=========

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``reg_rst_n`` for
at least 4 ``reg_clk`` cycles, with both clocks running. Both assert
asynchronously. The outcome of each reset alone is in the interface
description, section 8.

5. Power
========

The grid is fed at bump sites on M9, one per rail every 50 um. For IR
analysis each SRAM counts the 2.42 mW of its Liberty model with its clock
running every cycle, above the planned 2.0 mW (specification, section 7.1). The static drop
limit of 2% per rail is the block's whole share; the chip's own grid drop adds
to it. Sign-off run F4 read a static drop of 1.27% on VDD and 1.34% on VSS.

5.1 Bump sites
--------------

M9 and M8 carry the block's grid. The M9 straps run north to south over the
core height, 1.6 um wide at a pitch of 10.8 um for each rail. They alternate
between the rails, VSS first with its centre at x = 4.16 um and VDD at
x = 7.36 um, 22 straps of each. The M8 straps run east to west, 1.6 um wide,
with one VDD and one VSS strap every 5.4 um.

The bump sites assume that the chip's bump array is centred on the block. VDD
lies on a 50 um grid through the die centre (121.10 um, 80.73 um). VSS lies on
the same grid shifted by 25 um in both directions, so that the two rails form
a checkerboard. Each site is moved sideways onto the centre line of the
nearest M9 strap of its rail, at most half the strap pitch, and the drop analysis feeds the
rail at that point. The feed points of the frozen outline are listed below.
They are written by scripts/bump_sources.py from the power grid database into
signoff/power_sources.toml.

==== ====== ====================================
Rail y (um) x (um)
==== ====== ====================================
VDD  30.73  18.16, 72.16, 126.16, 169.36, 223.36
VDD  80.73  18.16, 72.16, 126.16, 169.36, 223.36
VDD  130.73 18.16, 72.16, 126.16, 169.36, 223.36
VSS  5.73   47.36, 101.36, 144.56, 198.56
VSS  55.73  47.36, 101.36, 144.56, 198.56
VSS  105.73 47.36, 101.36, 144.56, 198.56
VSS  155.73 47.36, 101.36, 144.56, 198.56
==== ====== ====================================

6. Scan
=======

The block has eight scan chains with 10,697 scan flip-flops in all, seven
chains on ``clk`` and one on ``reg_clk``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The test pins lie at the west end of the south edge, between
x = 3.5 and 17.2 um, in the order ``test_mode``, ``scan_en``, ``scan_in[7]``
to ``scan_in[0]`` and ``scan_out[7]`` to ``scan_out[0]`` from west to east,
on M5 and M7 alternately.

6.1 Chains
----------

The chains of run C4 are listed below. Their lengths are those of run P6,
follow the netlist, and can still change by a few flops until it is frozen.

======= ========== ======== ===================
Chain   Clock      Length   ``scan_out`` gives
======= ========== ======== ===================
0       clk        1,524    input true
1       clk        1,524    input true
2       clk        1,524    input true
3       clk        1,523    input inverted
4       clk        1,524    input true
5       clk        1,524    input true
6       clk        1,523    input inverted
7       reg_clk    31       input inverted
======= ========== ======== ===================

The ASAP7 scan flop has only an inverting output, so every stage inverts. A
bit applied at ``scan_in[i]`` appears at ``scan_out[i]`` after as many shift
edges as the chain has flops, inverted when that number is odd. The value
held in a flop therefore alternates in polarity along the chain. The stitch
writes the chain list (``build/place/scan_chains.txt``) with each chain's
flops in shift order, its length and its parity, and the pattern generator
must take the polarity of each flop from it.

After the clock tree each chain is reordered along it, so that a shift hop
seldom runs into a flop clocked later than its source. A chain keeps its
flops, length and parity, and only their order changes. The reorder writes
the chain list again, to the same file, and the pattern generator must take
the order from it. The heads stay 2.5 to 11.6 um from their ``scan_in``
pins, and the tails of the ``clk`` chains now end 19 to 182 um from their
``scan_out`` pins (run C4). Chain 7 starts 130 um and ends 163 um from its
pins, beside the register port.

The four flops of the two reset synchronizers are in no chain, because they
have an asynchronous reset and no ASAP7 scan flop has one. In test mode both
synchronizers pass their reset pin straight through.

6.2 Shift
---------

Both clocks shift at 100 MHz (10 ns), as timed in the ``shift`` sign-off
mode. The ``clk`` chains and the ``reg_clk`` chain shift at the same time,
and a full load of the longest chain takes 1,524 cycles, 15.24 us. The pin
settings for shift are listed below.

============== ======= ==========================================================
Pin            Shift   Effect
============== ======= ==========================================================
``test_mode``  1       both reset synchronizers bypassed
``scan_en``    1       every scan flop shifts, every clock gate is open
``rst_n``      1       held inactive, as in the flush
``reg_rst_n``  1       held inactive, since its path to ``reg_ack`` is not timed
``clk``        10 ns   chains 0 to 6
``reg_clk``    10 ns   chain 7
============== ======= ==========================================================

In the ``shift`` mode the scan inputs and outputs have budgets of 4 ns (40% of
the period) from the mean clock arrival, ``scan_in[7]`` and ``scan_out[7]`` on
``reg_clk`` and the others on ``clk``. In functional use ``test_mode`` and
``scan_en`` must be 0.

The chains have been checked by a zero-delay flush, which shows their
connectivity, order, length and polarity, on the placed netlist and on a
reordered clock-tree database. Shift hold is repaired at the clock stage on
placement parasitics. It has not been checked after routing, and no test
patterns have been generated.
