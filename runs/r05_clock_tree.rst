..
   ============================================================================
   r05_clock_tree.rst : runs C1 to C4 and P7, clock tree and scan reorder
   ============================================================================

================================================================
Runs C1 to C4 and P7: clock tree, SRAM rows and scan reorder
================================================================

1. Run C1: first clock tree
===========================

The first clock stage ran the kit's ``clock_tree_synthesis`` on the placed
database of run P5, which had no scan chains yet. The 16 SRAM clock pins were
taken off ``clk`` first, and each SRAM then got a leaf buffer on the leaf net
of its input registers. The tool found 185 clock nets and balanced each on
its own: the 182 clock gates on ``clk``, 4,012 ungated registers on
``clk_regs``, and one net below each gate.

The tree missed the 350 ps insertion limit by 77 ps and the 45 ps clock slew
at every SRAM, as the clock report showed::

  FAIL latency clk: 10671 sinks, 16 SRAMs, max 426.6 ps at u_capture.pin_data[77]$_DFF_P_/CLK, limit 350 ps, 6276 over
       SRAMs from 350.6 to 394.3 ps, latest g_lane[2].u_bank.guest[3].u_sram.u_macro/clk
  INFO skew clk: 132.3 ps, from 294.3 ps at g_lane[3].u_reader.head_data[9]$_DFFE_PP_/CLK to 426.6 ps
  FAIL clock slew: 542 trunk and 1078 leaf nets, max 83.9 ps at g_lane[2].u_bank.guest[3].u_sram.u_macro/clk, limit 45 ps, 90 pins over

With the SRAM rows on the core edges, no row was left between an SRAM's clock
pin and the edge, so each SRAM leaf stood at the channel mouth, 43.7 to
43.9 um from its pin, and drove that wire into the 25 fF pin. Nothing
matched the depths of the 185 separately built nets, and arrivals spread over
132 ps. The spread was not traced to single branches. Setup
was -41.3 ps before repair and +2.6 ps after it, with 5,632 hold buffers
and 74,951 cells.

2. Run C2: first full pass
==========================

Run C2 is the clock stage of the first pass from a clean checkout at commit
9f16998, on the P6 placement with stitched chains. The tree is that of C1.
It took 9.6 minutes on eight threads. The clock report of C2 is copied
below::

  FAIL latency clk: 10684 sinks, 16 SRAMs, max 439.0 ps at g_lane[2].u_bank.sram_wdata[162]$_DFF_P_/CLK, limit 350 ps, 8379 over
       SRAMs from 363.6 to 415.8 ps, latest g_lane[0].u_bank.guest[3].u_sram.u_macro/clk
  INFO skew clk: 139.3 ps, from 299.7 ps at g_lane[2].u_reader.g_deep[4].stored_entry[39]$_DFF_P_/CLK to 439.0 ps
  PASS latency reg_clk: 33 sinks, 0 SRAMs, max 89.5 ps at u_port.u_ack_sync.sync_meta$_DFF_P_/CLK, limit 350 ps, 0 over
  FAIL clock slew: 526 trunk and 1078 leaf nets, max 83.9 ps at g_lane[0].u_bank.guest[3].u_sram.u_macro/clk, limit 45 ps, 111 pins over

Hold repair inserted 14,758 buffers and left -1.9 ps at FF on one scan
input::

  [INFO RSZ-0046] Found 7270 endpoints with hold violations.
      final |     201 |   14758 |            0 |    +5.0% |  -2.049 |  -2.365 | u_capture.pin_data[86]$_DFF_P_/SI

The pass ended with 86,763 cells, 16,177 more than placement. Of the hold
buffers, 8,944 end on scan inputs. The chains had been stitched by location
before the tree existed, so a shift hop often ran from an early leaf into a
late one, and every such hop took hold buffers. Setup was +5.9 ps after
repair, and hold at SS +32.9 ps.

3. Run P7: SRAM rows ten rows in
================================

For the SRAM leaves, both SRAM rows were moved ten placement rows (2.7 um)
in from their core edges, so the south row stands at y = 4.872 um and the
north row at y = 114.864 um. Two whole rows are then left clear of the 2.0 um
halo along each edge, beside the clock pins at the outer ends of the pin
channels. At nine rows pdngen put no M6 strap over the single row left above
the north SRAMs and stopped with PDN-0179. ``clk`` moved to M6 on the west
edge and ``reg_clk`` to M7 on the north edge, the layers of the trunk.

P7 placed the netlist of C2 on the same outline (242.622 x 161.730 um). The
power grid connected, and setup met with ideal clocks::

  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  Startpoint: g_lane[3].u_fifo.read_index[1]$_SDFFE_PN0P_
  Endpoint: g_lane[3].u_bank.sram_wdata[191]$_DFF_P_
                                 4.3   slack (MET)

P7 has 69,471 placed cells and 2,616 taps, against 70,586 and 2,652 in P6.
The worst data slew fell from 145.8 ps to 94.6 ps. Setup fell from +75.1 ps
to +4.3 ps on the same lane 3 write-data path, and the cause has not been
examined.

4. Run C3: own clock tree
=========================

Run C3 built the tree of ``flow/cts.tcl`` on P7, without the scan reorder.
The tree step reported::

  cts: clk drives 4025 registers, 182 clock gates, 16 SRAMs
  cts: 182 gated branches, 782 buffers
  cts: g_lane\[0\].u_bank.guest\[0\].u_sram.u_macro leaf 2.6 um from its pin, with 73 input registers
  cts: region 0 0, 242 inputs, 6 stages
  cts: region 3 1, 506 inputs, 4 stages
  cts: clk tree of 10 buffer stages to every register, 1315 buffers
  cts: reg_clk tree of 4 buffer stages, 1328 buffers in both trees

Every SRAM leaf stood 2.6 um from its pin, and every clock check passed::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 345.1 ps at g_lane[0].u_fifo.entry[5].word_q[27]$_DFF_P_/CLK, limit 350 ps, 0 over
       SRAMs from 316.7 to 333.6 ps, latest g_lane[0].u_bank.guest[2].u_sram.u_macro/clk
  INFO skew clk: 52.7 ps, from 292.5 ps at u_packet.g_place[3].stored[1]$_DFF_P_/CLK to 345.1 ps
  PASS clock slew: 549 trunk and 963 leaf nets, max 44.2 ps at clkbuf_tree_468/A, limit 45 ps, 0 pins over

The slew repair found 26 nets over its 42 ps target in each pass and resized
none of them, so each of their drivers is a clock gate or a BUFx24, which the
repair leaves alone. No clock pin reached 45 ps. Hold repair still needed 10,632 buffers, 6,838 of
them on scan inputs, because the chains kept their placement order.

5. Run C4: own tree and scan reorder
====================================

Run C4 is C3 with ``flow/scan_reorder.tcl`` between the slew repair and timing
repair, as in commit 1ce40e3. It started from the tree database of C3. Each
chain keeps its flops. Within a chain the flops are taken leaf by leaf in
30 ps bands of falling clock arrival, so a shift hop rarely goes to a later
clock. The reorder report is copied below::

  chain  clock     length  parity  leaves wire_before wire_after     head     tail rises_before rises_after worst_before worst_after
  0      clk         1524       0     170     3634.5     4931.9     10.6     35.3     162      16     28.3     28.5
  5      clk         1524       0     295     2853.8     8603.1      9.9    182.4     319      21     40.9     13.7
  7      reg_clk       31       1       9      202.6      242.2    129.7    162.7       2       1     14.6     10.1
  scan wire between flops              21119.2 to 39562.6 um
  rises over 5 ps                      1254 to 110
  SI hold slack under 15 ps            6208 to 611
  repair buffers removed               117

The scan wire grew by 18.4 mm. The chains now end where their last band
lies, 19.2 to 182.4 um from their ``scan_out`` pins. Setup before repair
fell from -47.1 ps in C3 to -81.9 ps on 579 endpoints. Repair brought it to
+2.5 ps with 22 resized cells and two buffers. Hold repair then needed 4,293
buffers, of which 643 end on scan inputs::

  [INFO RSZ-0046] Found 2043 endpoints with hold violations.
      final |      86 |    4293 |            0 |    +1.5% |  15.000 |   0.000 | g_lane[1].u_bank.sram_wdata[92]$_DFF_P_/SI

The clock report of C4 was run for this record (``make clock_report_cts``,
two threads, 42 s) and passed every check::

  PASS latency clk: 10684 sinks, 16 SRAMs, max 345.1 ps at g_lane[0].u_fifo.entry[5].word_q[18]$_DFF_P_/CLK, limit 350 ps, 0 over
       SRAMs from 316.7 to 333.6 ps, latest g_lane[0].u_bank.guest[2].u_sram.u_macro/clk
  INFO skew clk: 52.6 ps, from 292.5 ps at u_packet.g_place[3].stored[1]$_DFF_P_/CLK to 345.1 ps
  PASS latency reg_clk: 33 sinks, 0 SRAMs, max 119.1 ps at u_port.write_pin$_DFFE_PN_/CLK, limit 350 ps, 0 over
  PASS clock slew: 549 trunk and 963 leaf nets, max 44.2 ps at clkbuf_tree_468/A, limit 45 ps, 0 pins over
  INFO layers: no clock net of /var/cache/replay_engine/combo/build/cts/7_cts.odb is routed, layers not checked

The SRAM clock pins have 20.6 to 21.2 ps of slew in C4, against 82.6 to
83.9 ps in C2. The ``reg_clk`` tree is 30 ps later than in C2, and its
register port budget is 2.0 ns.

6. Development of the reorder
=============================

The reorder was developed on the tree database of C2, replaying its repair
step. Without the reorder that database took 14,935 hold buffers (8,504 on
scan inputs). With 30 ps bands it took 7,184 (754 on scan inputs) and ended
with 81,787 cells, and the SI pins under the 15 ps hold margin fell from 5,382
to 702 before repair. Other bands and walks were tried in scratch runs on
earlier versions of the script, and they are not recorded here.

``make scan_flush`` passed on the reordered database of that run, and its
fault case failed chain 3 alone, as it must::

  scan_flush: PASS, 8 chains, 10697 flops
  FAIL chain 3: clk, 1523 stages, parity 1, 47 of 64 bits wrong, first at bit 0

``make scan_reorder_fault`` stopped the reorder on each of its four faults::

  [ERROR FLW-0092] scan flops lost or duplicated: u_compactor.lane_queue\[3\].slot\[3\].cls_q\[0\]$_DFF_P_ lost; chain 0 changed its flops
  [ERROR FLW-0092] scan flops lost or duplicated: g_lane\[2\].u_bank.sram_wdata\[174\]$_DFF_P_ listed 2 times
  [ERROR FLW-0091] clocks mixed in a chain: chain 0 (clk): u_port.addr_pin\[5\]$_DFFE_PN_ on reg_clk
  [ERROR FLW-0093] 1 scan flops with SI open: u_compactor.a_ofs\[25\]$_DFF_P_

7. Comparison
=============

The four clock stages are compared below. All figures are at the clock
stage on placement parasitics, with clock wires estimated as M5. Latency,
skew and slew are from the clock report at SS, and slacks from the stage's
timing report after repair. Hold buffers are counted by the load at the end
of each buffer chain. "Other cells" are combinational inputs and clock-gate
enables.

================================= ============== ============== ============== ==============
Figure                            C1             C2             C3             C4
================================= ============== ============== ============== ==============
placement                         P5             P6             P7             P7
tree                              stock          stock          own            own
scan reorder                      no chains      no             no             yes
``clk`` latency (ps)              294.3-426.6    299.7-439.0    292.5-345.1    292.5-345.1
sinks over 350 ps                 6,276          8,379          0              0
SRAM clock pins (ps)              350.6-394.3    363.6-415.8    316.7-333.6    316.7-333.6
``clk`` skew (ps)                 132.3          139.3          52.7           52.6
worst clock slew (ps)             83.9           83.9           44.2           44.2
clock pins over 45 ps             90             111            0              0
SRAM clock pin slew (ps)          82.7-83.9      82.6-83.9      20.6-21.2      20.6-21.2
``reg_clk`` latency, max (ps)     89.2           89.5           119.0          119.1
setup before repair (ps)          -41.3          -82.9          -47.1          -81.9
setup after repair (ps)           +2.6           +5.9           +3.3           +2.5
hold at SS (ps)                   +33.4          +32.9          +27.1          +30.9
hold at FF (ps)                   +5.9           -1.9           +13.5          +13.1
hold buffers                      5,632          14,758         10,632         4,293
hold buffers, scan inputs         0              8,944          6,838          643
hold buffers, flop D pins         603            654            447            448
hold buffers, SRAM write data     764            674            628            589
hold buffers, SRAM address        49             43             47             42
hold buffers, other SRAM and SE   14             10             5              6
hold buffers, other cells         4,202          4,433          2,667          2,565
placed cells before the tree      67,883         70,586         69,471         69,471
cells after the tree              74,951         86,763         81,431         74,976
================================= ============== ============== ============== ==============

The SRAM clock pin slews and the hold buffers by load were read from each
final database for this record. A hold buffer is followed through further
hold buffers to its last load. Cells exclude taps.

8. Not run
==========

C3 and C4 were not routed when this was written, so their figures rest on
placement parasitics, and the trunk layer check (``make clock_report`` on the
routed database) has not been run. Shift hold was repaired on placement
parasitics at FF only, and the scan flush has not been run on C4. The fall
of placement setup from P6 to P7 has not been examined. The ``reg_clk``
tree grew from 89.5 to 119.1 ps, which is not explained either. C1 to C4
used the netlist from before the later ring-control fix.
