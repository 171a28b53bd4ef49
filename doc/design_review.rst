..
   ============================================================================
   design_review.rst : review findings, fixes and covering tests
   ============================================================================

==============================
Replay engine: design review
==============================

1. Findings of the plan review
==============================

The plan was reviewed against the requirements before design work started.
Each fault below was shown with a failing case. The table gives the case, its
severity, the fix or the reason for none, and the test or run that covers it.
The bench runs are those of doc/verification.rst.

==== ======== ======================================== ============================================== ========================================
ID   Severity Failing case                             Fix or reason for none                         Covered by
==== ======== ======================================== ============================================== ========================================
R1   high     One guest at 2 writes per cycle shares   None possible while each guest and lane has    bench ``sustained`` (``FIGURE
              each lane's single SRAM port between     one single-port SRAM, which the requirements   sustained_writes_per_1000_cycles``),
              capture and compaction. A pass over N    fix. The reference model compares three        model ``perf``, pending row with the
              entries lasts about 2N cycles while N    schemes and the RTL carries the best. The      figure
              more arrive, so the ring overflows       shortfall is a listed miss.
              within a few thousand cycles.
R2   high     A pass that starts while a lane FIFO     A pass covers exactly the entries at or before Rumur log-rules model (write in flight
              still holds an older write renumbers     boundary B, starts only when no lane FIFO      at pass start), bench ``compaction``
              above it, so the older value is restored holds one of them, and renumbers down from B.
              and ordered writes can swap.
R3   high     The merge released several entries only  The merge releases every head that precedes    bench ``restore_full`` (``FIGURE
              on equal stamps and renumbering gave     every lane's remaining entries, up to four a   restore_cycles``), bench ``compaction``
              each survivor its own stamp, so a        cycle. Renumbering keeps shared stamps shared. (single writes a cycle)
              compacted guest left one dword a cycle.  The prefetch buffer covers the read loop.
R4   high     Headers that wait for the end of their   A header counts only the entries in its        bench ``first_beat`` and
              run push the first beat to edge 23.      16-entry look-ahead, and the first beat may be ``restore_full`` (``FIGURE
                                                       padded.                                        first_beat_cycles``)
R5   medium   A burst at offsets 2 to 5 was ordered by Within a stamp, entries are ordered by         bench ``compaction`` (unaligned bursts,
              lane, which splits every run.            ascending offset.                              run lengths and beat count)
R6   high     Flip-flops behind a clock gate that is   Every clock gate is forced open while its      ``make reset_sim``, 40 four-state runs
              closed in reset are never reset, so a    domain's reset is asserted. Transfer outputs   in Icarus, all pass, and the seven
              core reset does not empty the log.       are gated by the synchronized reset.           control outputs are never unknown after
                                                                                                      reset (on the netlist too), and bench
                                                                                                      ``resets`` (core reset mid-restore, then
                                                                                                      an empty restore)
R7   medium   A core reset between the core's          The core half of the crossing is reset by      bench ``regport`` (``rst_n`` in each
              acknowledge and the port's sample        ``reg_rst_n`` synchronized to ``clk``. A       cycle of a read and a write)
              acknowledges with reset data.            request taken before a core reset completes
                                                       with its data.
R8   medium   One leaf buffer on two SRAM clock pins   One leaf buffer beside each SRAM clock pin.    clock report after the clock tree: run
              misses the 45 ps clock slew at SS.       The SRAM rows stand ten rows in from the core  C4 has 20.6 to 21.2 ps at the SRAM clock
                                                       edges to make room for it, 2.6 um from the     pins and 44.2 ps at worst, none over
                                                       pin.                                           45 ps (C2, with leaves 44 um away: 82.6
                                                                                                      to 83.9 ps). Sign-off ``electrical``
                                                                                                      not yet run on a routed database.
R9   medium   A 10% derate on the typical-only SRAM    The SRAM library cell is derated late 1.16 and technology set-up report row ``derate
              replaces the global late derate, which   early 0.90.                                    fakeram_256x64 late (typical view
              loses the aging share.                                                                  only)``: 1.16 (typical view 10 + aging
                                                                                                      6). SRAM read path at SS in run C4: the
                                                                                                      clk to ``rd_out`` arc is 252.88 ps,
                                                                                                      1.16 x the Liberty 218 ps.
R10  medium   Scan, the clock tree and hold repair add The growth is budgeted and ``WINDOW`` is set   placed 70,586 cells (P6); after the tree
              9,000 to 10,000 cells, so ``WINDOW`` =   from the first synthesis and placement. The    86,763 (C2, 14,758 hold buffers, 8,944
              2,048 overshoots 48,000 placed cells.    scan chains are reordered along the clock      on scan inputs) and 74,976 (C4, 4,293
                                                       tree, which cuts the shift hold buffers.       hold buffers, 643 on scan inputs, 448
                                                                                                      on D pins, 637 on SRAM inputs, 2,565 on
                                                                                                      other cells)
==== ======== ======================================== ============================================== ========================================

2. Cases of the second review
=============================

A second reading of the plan gave five more cases. Each held for the plan as
it stood. They are listed below with their resolution.

==== ======== ======================================== ============================================== ========================================
ID   Severity Case                                     Resolution                                     Covered by
==== ======== ======================================== ============================================== ========================================
S1   high     A restore requested while the guest's    Fixed. The restore takes the guest's stamp as  Rumur log-rules model, bench ``review``
              newest write is still in a lane FIFO     its end, gives that guest capture priority,    (register 0 = 1 logged, 2 queued,
              ends without it, and the decoder keeps   and starts reading only when no lane FIFO      restore at once)
              the old value.                           holds one of its writes at or before that
                                                       stamp. With empty FIFOs this costs no cycle.
S2   high     One guest cannot sustain 2 writes per    Open. Spreading a ring over the lane's four    bench ``sustained``, pending row with
              cycle with one single-port SRAM per      SRAMs would break the requirement of one SRAM  its figure
              guest and lane, whatever the priority.   per guest and lane, so the figure stands as a
                                                       listed miss.
S3   high     A double-bit error is re-encoded by a    Fixed. An uncorrectable entry stops the pass   bench ``ecc`` and ``review``
              pass as good data, and a corrupted stamp and marks the guest's log invalid. A restore
              can stall the merge.                     that meets one ends early with ERROR, and
                                                       later restores are refused until a clear. The
                                                       merge never releases past an error head.
S4   medium   An overflowed log can only be recovered  Fixed. COMMAND.clear empties one guest's log   bench ``overflow``
              by a core reset, and the overflow        in a defined order. On overflow the new write
              outcome was undefined.                   is dropped, and restores are refused with
                                                       OVERFLOW until the clear.
S5   medium   The sustained test as written makes      Fixed in the test definition. The ordered      bench ``sustained``, model ``perf``
              every write live, so no design can pass  writes go to register groups outside the 256
              it.                                      registers and rotate over the lanes.
==== ======== ======================================== ============================================== ========================================

3. Checks of rows R8 to R10
===========================

The SRAM derate of row R9 was checked on the clock-stage database of run C4
with the slow-corner libraries, the func mode and placement parasitics. The
timing report of one SRAM read path, from the SRAM's clock pin to the guest
mux register, is copied below::

  Startpoint: g_lane[1].u_bank.guest[2].u_sram.u_macro
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: g_lane[1].u_bank.muxed_word[53]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
      Cap    Slew   Delay    Time   Description
                   316.66  316.66   clock network delay (propagated)
            20.98    0.00  316.66 ^ g_lane[1].u_bank.guest[2].u_sram.u_macro/clk (fakeram_256x64)
     4.21    8.65  252.88  569.54 ^ g_lane[1].u_bank.guest[2].u_sram.u_macro/rd_out[53] (fakeram_256x64)
     2.00   29.17   31.99  603.31 ^ _075189_/Y (AO221x1_ASAP7_75t_SL)
                           801.15   slack (MET)

The Liberty model gives the clock to ``rd_out`` arc as 0.218 ns at every slew
and load, and the delay calculator reads that value (table value 0.22 ns at
two digits). The arc in the path is 252.88 ps, which is 218 x 1.16 exactly,
so the SRAM's own late derate applies in place of the global 1.11.

The hold buffers of row R10 are listed below by the load at the end of each
buffer chain.

======================== ============ ============
Load                     C2           C4
======================== ============ ============
scan inputs              8,944        643
flop D pins              654          448
SRAM write data          674          589
SRAM address             43           42
other SRAM pins and SE   10           6
other cells              4,433        2,565
total                    14,758       4,293
======================== ============ ============
