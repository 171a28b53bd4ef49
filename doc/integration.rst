..
   ============================================================================
   integration.rst : notes for chip integration
   ============================================================================

=====================================
Replay engine: integration notes
=====================================

1. Block
========

``replay_engine`` is one flat ASAP7 block of 241.38 x 160.92 um (run P2 of
runs/runs.rst; the outline is recomputed from each netlist at the 52% starting
utilization until it is frozen). It holds 16 ``fakeram_256x64`` SRAMs in two
rows along the north and south edges. Signals use M1 to M7. M8 and M9 carry
power only.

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
analysis each SRAM counts 2.0 mW, as if accessed every cycle. The static drop
limit of 2% per rail is the block's whole share; the chip's own grid drop adds
to it. No sign-off IR figure has been made yet.

5.1 Bump sites
--------------

M9 and M8 carry the block's grid. The M9 straps run north to south over the
core height, 1.6 um wide at a pitch of 10.8 um for each rail. They alternate
between the rails, VSS first with its centre at x = 4.16 um and VDD at
x = 7.36 um, 22 straps of each. The M8 straps run east to west with the same
width and pitch.

The bump sites assume that the chip's bump array is centred on the block. VDD
lies on a 50 um grid through the die centre (120.69 um, 80.46 um). VSS lies on
the same grid shifted by 25 um in both directions, so that the two rails form
a checkerboard. Each site is moved sideways onto the centre line of the
nearest M9 strap of its rail, at most 5.33 um, and the drop analysis feeds the
rail at that point. The feed points for the outline of 241.38 x 160.92 um are
listed below. They are written by scripts/bump_sources.py from the power grid
database, and move with the outline until it is frozen.

==== ====== ====================================
Rail y (um) x (um)
==== ====== ====================================
VDD  30.46  18.16, 72.16, 115.36, 169.36, 223.36
VDD  80.46  18.16, 72.16, 115.36, 169.36, 223.36
VDD  130.46 18.16, 72.16, 115.36, 169.36, 223.36
VSS  5.46   47.36, 90.56, 144.56, 198.56
VSS  55.46  47.36, 90.56, 144.56, 198.56
VSS  105.46 47.36, 90.56, 144.56, 198.56
VSS  155.46 47.36, 90.56, 144.56, 198.56
==== ====== ====================================
