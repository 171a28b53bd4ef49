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
core from (2.160, 2.160) to (240.030, 159.300) um. The outline was frozen
with the RTL (run P8, 52% starting utilization). The block holds 16
``fakeram_256x64`` SRAMs in two rows, ten placement rows (2.7 um) in from the
north and south core edges. Signals use M1 to M7, and M8 and M9 carry power
only. The figures of this document are those of run R7 and its sign-off run
F4 unless another run is named.

The block is not signed off. Its open misses are listed in section 8.

2. Pins
=======

The pin groups are listed below by edge. The position and layer of every pin
are given in the pin order table of the hand-off views
(``build/handoff/pin_order``), which is generated from the final database.

============= ====== ================================================ =======
Group         Edge   Span (um)                                        Layers
============= ====== ================================================ =======
``cap_*``     west   y 2.4 to 78.5, slot 0 to 3 from north to south   M4, M6
``rst_n``     west   y 79.74                                          M4
``clk``       west   y 80.72, mid-edge                                M6
``ctx_*``     west   y 82.1 to 86.4                                   M4, M6
``rpl_*``     west   y 87.0 to 159.0                                  M4, M6
``reg_*``     north  x 3.5 to 56.5, over the west strip               M5, M7
``reg_clk``   north  x 24.66                                          M7
test          south  x 3.6 to 17.2, at the west end                   M5, M7
============= ====== ================================================ =======

``clk`` is on M6 and ``reg_clk`` on M7, the layers of the block's clock
trunk. The other pins of each edge alternate between its two layers.

3. Clocks and port budgets
==========================

3.1 Port budgets
----------------

``clk`` runs at 850 MHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. The budgets below are the delays allowed outside the block, as the
block's constraints set them. Each is measured from the mean arrival of its
clock at the block's registers, and every minimum delay is 0.

=================== ======================================== =========== ========= =========
Interface           Ports                                    Clock       Input     Output
=================== ======================================== =========== ========= =========
capture             ``cap_valid``, ``cap_data``,             ``clk``     470 ps    -
                    ``cap_offset``, ``cap_class``,
                    ``cap_guest``, ``cap_replay``
replay              ``rpl_ready`` in, ``rpl_valid``,         ``clk``     470 ps    470 ps
                    ``rpl_data``, ``rpl_last`` out
save and restore    ``ctx_req``, ``ctx_op``, ``ctx_guest``   ``clk``     590 ps    590 ps
                    in, ``ctx_ack``, ``ctx_status`` out
register port       ``reg_req``, ``reg_write``,              ``reg_clk`` 2.0 ns    2.0 ns
                    ``reg_addr``, ``reg_wdata`` in,
                    ``reg_ack``, ``reg_irq`` out
register data       ``reg_rdata``                            -           -         1.176 ns
test, chains 0 to 6 ``test_mode``, ``scan_en``,              ``clk``     40%       40%
                    ``scan_in[6:0]``, ``scan_out[6:0]``
test, chain 7       ``scan_in[7]``, ``scan_out[7]``          ``reg_clk`` 40%       40%
resets              ``rst_n``, ``reg_rst_n``                 -           1.176 ns  -
=================== ======================================== =========== ========= =========

The test budgets are 40% of the period of their clock, 470 ps on ``clk`` and
2.0 ns on ``reg_clk`` in functional mode, and 4 ns in the ``shift`` mode.

``reg_rdata`` is driven from a hold register on ``clk``. It is stable for at
least two ``reg_clk`` cycles before ``reg_ack`` rises and until ``reg_ack``
falls, so it is bounded by a maximum delay of 1.176 ns from that register and
carries no ``reg_clk`` output delay. The requester must sample it qualified
by ``reg_ack``. The resets are bounded in the same way, since they have no
clock.

3.2 Clock insertion delay
-------------------------

The budgets start at the mean clock arrival at the block's registers, so a
neighbour whose registers see another insertion delay moves the budget by the
difference. The decoder and fetch neighbours are built to the same insertion
delay of at most 350 ps at SS. The delays that the block reached are listed
below. They are read by the project's clock report at SS with the automotive
derates, on the final database and its extracted parasitics.

==================== ======= ================== ======== =======
Clock                Sinks   Insertion delay    Skew     Limit
==================== ======= ================== ======== =======
``clk``              10,684  269.2 to 327.3 ps  58.1 ps  350 ps
``clk``, SRAM pins   16      288.5 to 315.7 ps  -        350 ps
``reg_clk``          33      92.7 to 112.2 ps   19.5 ps  350 ps
==================== ======= ================== ======== =======

4. Resets
=========

Each reset asserts asynchronously and is released through its own
synchronizer. The two resets may be applied in either order or together, and
neither needs the other. While the core is in reset the register port leaves
a request unacknowledged, and no port accepts a transfer while the logic
behind it is in reset. What a reset of one domain alone does is described in
the interface description, section 8. The minimum lengths below cover the
synchronizers, one edge of every synchronously reset flip-flop and, for
``reg_rst_n``, the synchronizer on ``clk`` (20 ns are 17 ``clk`` cycles).

============= ================= ================= =============== ========================================
Reset         Domain            Minimum length    Clocks running  After release
============= ================= ================= =============== ========================================
``rst_n``     core, on ``clk``  4 ``clk`` cycles  ``clk``         the third ``clk`` edge is the first at
                                (4.7 ns)                          which a capture write, ``ctx_req`` or a
                                                                  register access is taken
``reg_rst_n`` register port,    4 ``reg_clk``     ``reg_clk`` and inputs of the first two ``reg_clk``
              both sides of the cycles (20 ns)    ``clk``         edges are ignored, and ``reg_req`` must
              crossing                                            be low for one ``reg_clk`` cycle before
                                                                  the next request
============= ================= ================= =============== ========================================

5. Power
========

The block is fed from the chip's bumps on its M9 straps, and M8 spreads the
current across it. For the drop analysis every SRAM counts the 2.42 mW of
its Liberty model with its clock running every cycle, which covers the 2.0 mW
that the specification asks for (specification, section 7.1). The static drop
limit of 2% per rail is the block's whole share, and the chip's own grid drop
adds to it. The figures are listed below.

================================ ======================== =====
Figure                           Value                    Run
================================ ======================== =====
static drop, VDD                 1.27% (8.9 mV at 0.7 V)  F4
static drop, VSS                 1.34% (9.4 mV)           F4
limit, each rail                 2%                       -
block power, sustained workload  61.5 mW                  F4
SRAM power in the analysis       2.42 mW each             F4
================================ ======================== =====

5.1 Bump sites
--------------

The M9 straps run north to south over the core height, 1.6 um wide at a
pitch of 10.8 um for each rail. They alternate between the rails, VSS first
with its centre at x = 4.16 um and VDD at x = 7.36 um, 22 straps of each. The
M8 straps run east to west, 1.6 um wide, with one VDD and one VSS strap every
5.4 um.

The bump sites assume that the chip's bump array is centred on the block. VDD
lies on a 50 um grid through the die centre (121.10 um, 80.73 um). VSS lies on
the same grid shifted by 25 um in both directions, so that the two rails form
a checkerboard. Each site is moved sideways onto the centre line of the
nearest M9 strap of its rail, at most half the strap pitch, and the drop
analysis feeds the rail at that point. The feed points of the frozen outline
are listed below. They are written by scripts/bump_sources.py from the power
grid database into signoff/power_sources.toml.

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
``scan_out[i]``. The test pins lie at the west end of the south edge, in the
order ``test_mode``, ``scan_en``, ``scan_in[7]`` to ``scan_in[0]`` and
``scan_out[7]`` to ``scan_out[0]`` from west to east.

6.1 Chains
----------

The chains of run R7 are listed below.

======= =========== ======== ===================
Chain   Clock       Length   ``scan_out`` gives
======= =========== ======== ===================
0       ``clk``     1,524    input true
1       ``clk``     1,524    input true
2       ``clk``     1,524    input true
3       ``clk``     1,523    input inverted
4       ``clk``     1,524    input true
5       ``clk``     1,524    input true
6       ``clk``     1,523    input inverted
7       ``reg_clk`` 31       input inverted
======= =========== ======== ===================

The ASAP7 scan flop has only an inverting output, so every stage inverts. A
bit applied at ``scan_in[i]`` appears at ``scan_out[i]`` after as many shift
edges as the chain has flops, inverted when that number is odd. The value
held in a flop therefore alternates in polarity along the chain.

After the clock tree each chain is reordered along it, so that a shift hop
seldom runs into a flop clocked later than its source. A chain keeps its
flops, length and parity, and only their order changes. The chain list
(``build/place/scan_chains.txt``) gives each chain's flops in shift order,
its length and its parity, and the pattern generator must take the order and
the polarity of each flop from it. The heads lie beside their ``scan_in``
pins, and the tails of the ``clk`` chains end up to 182 um from their
``scan_out`` pins (run C4). Chain 7 runs to the register port flops in the
north-west corner, 130 um from its pins, and back.

The four flops of the two reset synchronizers are in no chain, because they
have an asynchronous reset and no ASAP7 scan flop has one. In test mode both
synchronizers pass their reset pin straight through.

6.2 Shift
---------

Both clocks shift at 100 MHz (10 ns), as timed in the ``shift`` sign-off
mode. The ``clk`` chains and the ``reg_clk`` chain shift at the same time, and
a full load of the longest chain takes 1,524 cycles, 15.24 us. The pin
settings for shift are listed below.

=============== ======= ==========================================================
Pin             Shift   Effect
=============== ======= ==========================================================
``test_mode``   1       both reset synchronizers bypassed
``scan_en``     1       every scan flop shifts, every clock gate is open
``rst_n``       1       held inactive, as in the flush
``reg_rst_n``   1       held inactive, since its path to ``reg_ack`` is not timed
                        in shift
``clk``         10 ns   chains 0 to 6
``reg_clk``     10 ns   chain 7
=============== ======= ==========================================================

In functional use ``test_mode`` and ``scan_en`` must be 0. The chains are
checked by a zero-delay flush of the final netlist, which shows their
connectivity, order, length and polarity (run R7). Shift timing, hold
included, is checked by the sign-off in the ``shift`` mode on the routed
database (run F4). No test patterns have been generated.

7. Views
========

The hand-off views and the targets that build them are listed below.

VIEWS_TABLE

8. Open misses
==============

The block is handed off from its best routed database with the misses
below, each listed in the sign-off's pending list with its figure.

==================== ==================================== ==== ======================================
Miss                 Figure                               Run  Cause
==================== ==================================== ==== ======================================
data slew at SS      116 pins over 90 ps, worst 174.4 ps  F4   the slew ECO mended every miss but
                     at place27526/A, the same in shift        lost setup in its route, so it gave
                                                               way
data slew at TT, FF  45 and 46 pins, worst 166.5 and      F4   the long wires of the SS misses
                     164.1 ps
routing marker       one place on M4 at (29.601, 96.951)  F4   not known, the router reported no
                     um, between VDD and net33416              violation there
clock slew           7 clock pins over 45 ps, worst 48.7  R7   tree buffer inputs and clock gate
                     ps at clkbuf_tree_935/A                   outputs of the routed tree. The
                                                               sign-off's clock check passes
clock trunk layers   508 trunk segments off M6 and M7     R7   the router keeps trunk nets on M3 to
                                                               M5 near buffer pins
placed cells         69,533 placed, 77,239 final, against R7   units larger than their estimates
                     about 48,000                              (specification, section 10)
sustained capture    129 writes per 1,000 cycles against  B4   one single-port SRAM per guest and
                     2,000                                     lane (specification, section 11)
==================== ==================================== ==== ======================================
