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
severity, the fix or the reason for none, the test or run that covers it and
its state. A finding is met when the covering test or run passes, and open
when it misses, with its figure. Each open finding but D7, which is the
cause of D1, stands in the sign-off's pending list with its figure. The bench
runs are those of the verification document, section 3, and bench run B4 is
the latest.

==== ======== ==================================== ==================================== ======================== ========================
ID   Severity Failing case                         Fix or reason for none               Covered by               State
==== ======== ==================================== ==================================== ======================== ========================
R1   high     One guest at 2 writes a cycle shares None possible while each guest and   bench ``sustained``,     open, 129 against 2,000
              each lane's single SRAM port between lane has one single-port SRAM, which model ``perf``           (B4), model 125
              capture and compaction. A pass over  the requirements fix. The reference
              N entries lasts about 2N cycles      model compared three schemes and the
              while N more arrive, so the ring     RTL carries the best. The bound is
              overflows within a few thousand      derived in the specification,
              cycles.                              section 11.
R2   high     A pass that starts while a lane FIFO A pass covers exactly the entries at Rumur log-rules model    met, the model passes
              still holds an older write renumbers or before boundary B, starts only    (write in flight at pass and catches its fault 3,
              above it, so the older value is      when no lane FIFO holds one of them, start), bench            the bench passes (B4)
              restored and ordered writes can      and renumbers down from B.           ``compaction``
              swap.
R3   high     The merge released several entries   The merge releases every head that   bench ``restore_full``,  met, 285 cycles against
              only on equal stamps and renumbering precedes every lane's remaining      ``compaction`` (single   300 (B4)
              gave each survivor its own stamp, so entries, up to four a cycle.         writes a cycle)
              a compacted guest left one dword a   Renumbering keeps shared stamps
              cycle.                               shared. The prefetch buffer covers
                                                   the read loop.
R4   high     Headers that wait for the end of     A header counts only the entries in  bench ``first_beat``,    met, 8 cycles against 9
              their run push the first beat to     its 16-entry look-ahead, and the     ``restore_full``         (B4)
              edge 23.                             first beat may be padded.
R5   medium   A burst at offsets 2 to 5 was        Within a stamp, entries are ordered  bench ``compaction``     met (B4)
              ordered by lane, which splits every  by ascending offset.                 (unaligned bursts, run
              run.                                                                      lengths and beat count)
R6   high     Flip-flops behind a clock gate that  Every clock gate is forced open      ``make reset_sim`` and   met, no control output
              is closed in reset are never reset,  while its domain's reset is          ``reset_sim_netlist``    unknown after reset
              so a core reset does not empty the   asserted. Transfer outputs are gated (40 four-state runs      (R7), the bench passes
              log.                                 by the synchronized reset.           each), bench ``resets``  (B4)
R7   medium   A core reset between the core's      The core half of the crossing is     bench ``regport``        met (B4)
              acknowledge and the port's sample    reset by ``reg_rst_n`` synchronized  (``rst_n`` in each cycle
              acknowledges with reset data.        to ``clk``. A request taken before a of a read and a write),
                                                   core reset completes with its data.  ``resets``
R8   medium   One leaf buffer on two SRAM clock    One leaf buffer beside each SRAM     clock report after the   met, 20.6 to 21.2 ps at
              pins gives 62 to 65 ps, over the 45  clock pin, 2.6 um from it. The SRAM  clock tree, sign-off     the SRAM pins (C4),
              ps clock slew at SS.                 rows stand ten rows in from the core ``clocks``               sign-off passes (F4)
                                                   edges to make room for it.
R9   medium   A 10% derate on the typical-only     The SRAM library cell is derated     technology set-up        met, clock to ``rd_out``
              SRAM replaces the global late        late 1.16 and early 0.90.            report, SRAM read path   252.88 ps, 1.16 x 218 ps
              derate, which loses the aging share.                                      at SS (section 4)        (C4)
R10  medium   Scan, the clock tree and hold repair The growth is budgeted and           cell counts of every run open, as D5
              add 9,000 to 10,000 cells, so        ``WINDOW`` is set from the first
              ``WINDOW`` = 2,048 overshoots 48,000 synthesis and placement. The scan
              placed cells.                        chains are reordered along the clock
                                                   tree, which cuts the shift hold
                                                   buffers (section 4).
==== ======== ==================================== ==================================== ======================== ========================

2. Cases of the second review
=============================

A second reading of the plan gave five more cases. Each held for the plan as
it stood. They are listed below with their resolution.

==== ======== ==================================== ==================================== ======================== ========================
ID   Severity Failing case                         Fix or reason for none               Covered by               State
==== ======== ==================================== ==================================== ======================== ========================
S1   high     A restore requested while the        The restore takes the guest's stamp  Rumur log-rules model,   met (B4)
              guest's newest write is still in a   as its end, gives that guest capture bench ``review``
              lane FIFO ends without it, and the   priority, and starts reading only    (register 0 = 1 logged,
              decoder keeps the old value.         when no lane FIFO holds one of its   2 queued, restore at
                                                   writes at or before that stamp. With once)
                                                   empty FIFOs this costs no cycle.
S2   high     One guest cannot sustain 2 writes    None. Spreading a ring over the      bench ``sustained``      open, as R1
              per cycle with one single-port SRAM  lane's four SRAMs would break the
              per guest and lane, whatever the     requirement of one SRAM per guest
              priority.                            and lane.
S3   high     A double-bit error is re-encoded by  An uncorrectable entry stops the     bench ``ecc``,           met (B4)
              a pass as good data, and a corrupted pass and marks the guest's log       ``review``
              stamp can stall the merge.           invalid. A restore that meets one
                                                   ends early with ERROR, and later
                                                   restores are refused until a clear.
                                                   The merge never releases past an
                                                   error head.
S4   medium   An overflowed log can only be        ``COMMAND.clear`` empties one        bench ``overflow``       met (B4)
              recovered by a core reset, and the   guest's log in a defined order. On
              overflow outcome was undefined.      overflow the new write is dropped,
                                                   and restores are refused with
                                                   OVERFLOW until the clear.
S5   medium   The sustained test as written makes  The ordered writes go to register    bench ``sustained``,     met, the bench runs the
              every write live, so no design can   groups outside the 256 registers and model ``perf``           corrected workload (B4)
              pass it.                             rotate over the lanes.
==== ======== ==================================== ==================================== ======================== ========================

3. Findings of the closure
==========================

The runs from the frozen RTL to the sign-off showed the cases below. Their
state is that of the closing run R8 and its sign-off run F5, recorded in the
run record of the closure. The release runs R9 (release 1.0, commit f846a74)
and R10 (release 1.1, commit 30f3bbc) and their sign-off runs F6 to F9
repeated every figure of the table, as did R11 (release 1.2, commit 4097513)
and its sign-off runs F10 and F11. The third attempt at D4 is recorded in
the run record of release 1.0, the fourth and case D8 in that of release 1.1,
and the fifth in that of release 1.2. The sixth, made after release 1.2 and
stopped at its trial gate, has a record of its own
(runs/r13_sixth_trunk_attempt.rst), and so has the seventh, which closed D4
in release 1.3 (run R14, commit c0dc0c9, and its sign-off run F13;
runs/r14_seventh_trunk_attempt.rst). R14 changes the route from the trunk
on, so the figures of D1 and D3 in the table are R8's, which R14 does not
repeat: on R14 no data pin is over 90 ps at any corner (worst 82.9 ps at
SS, F13), and the worst clock slew is 39.2 ps (own report) and 26.4 ps at TT
(F13).

==== ======== ==================================== ==================================== ======================== ========================
ID   Severity Failing case                         Fix or reason for none               Covered by               State
==== ======== ==================================== ==================================== ======================== ========================
D1   high     After detailed routing the           The route stage keeps repeaters in   sign-off ``electrical``  met, no pin over 90 ps
              extraction read data slews up to     its timing repair, repairs slew      at SS, TT and FF         at any corner, worst
              174.4 ps at SS (116 pins, F4). Most  again after timing and hold repair,                           85.5 ps at SS (F5); 7
              had been left by buffer removal and  and aims 20% below the limit, from                            pins before the ECO
              hold buffers after the slew repair.  the extraction's ratio to the                                 (R8)
                                                   estimate (run X1).
D2   medium   One end-of-line keep-out and spacing The M3 and M4 landings of the core   sign-off ``routing``     met, no marker (F5)
              marker on M4 between net33416 and    grid's M2 to M5 via stacks are
              the M4 landing of a VDD via stack,   placed on their tracks.
              6 nm off its track, at (29.601,
              96.951) um (F4).
D3   medium   The routed clock tree had slews over Gate buffers present at most 1.25 fF own clock report on the  met, 42.8 ps worst, none
              45 ps at SS on clock gate outputs    to the ICGx1 gates, tree nets over   final database           over (R8); sign-off 29.9
              and one long net's far end (7 pins,  60 um take BUFx16f at least, and                              ps at TT (F5)
              48.7 ps, R7).                        the tree aims at 41.7 ps.
D4   medium   Trunk nets leave M6 and M7 beyond    Trunk guides below M6 away from pins own clock report on the  met in release 1.3: 0
              the pin access that the kit's via    are moved to M6 and M7 before        final database; sign-off segments off M6 and M7
              stacks need.                         detailed routing. The router takes a ``routing``; trials T2   (R14), against 3,453
                                                   guide as a region and uses lower     to T24, R13, R14         (1,257 um) in R8 to
                                                   layers inside it (T2); held to M6                             R11; routing check 0
                                                   and M7 it cannot reach the pins                               violations (F13)
                                                   (T3). Trunk wiring written by the
                                                   flow passed after global routing,
                                                   but the router routed it again (T5).
                                                   The router now draws the trunk alone
                                                   in corridors over the pins (T12),
                                                   routes again alone each trunk net
                                                   with a stack landing over the limit
                                                   (T21), holds it as grown
                                                   obstructions through the signal
                                                   route and the ECO (T18), and routes
                                                   again a signal net that its checker
                                                   finds beside the trunk (T22, T24).
D5   medium   The frozen RTL places 69,533 cells   None within the function. The        cell counts of           met against the corrected
              against the first estimate of about  planned size is corrected to about   synthesis, placement and planned size, 69,533
              48,000, with ``WINDOW`` at its       70,000 cells, with the share and     the final database       placed, 78,941 final
              smallest setting.                    cause of each unit in the                                     (R8)
                                                   specification, section 10. The
                                                   locked ceiling of 96,000 holds.
D6   high     The goal of 2,000 writes per 1,000   None possible. The bound is about    bench ``sustained`` and  open, 129 against 2,000;
              cycles for one guest lies above what 930 for the bench workload           ``lossless``             920 lossless (B5, F5)
              one single-port SRAM per guest and   (specification, section 11).
              lane allows with any live state.
D7   medium   The slew ECO lost setup in its route The loss was on the ECO's new nets,  ECO trial E7, run R8     met, +6.4 ps after the
              (-3.7 ps in R7, -14.6 ps in E6),     timed without wire before the route. the ECO                  ECO (R8, F5); -3.7 to
              so it gave way.                      The ECO now swaps threshold                                   +6.4 ps by three swaps
                                                   flavours on the extracted route                               (E7)
                                                   when setup is under its margin.
D8   high     The hand-off LEF of release 1.0      LEF pin shapes are written plainly   ``make handoff``: view   met, LEF read and every
              could not be read (ODB-0292), its    and the view check reads the LEF     check with OpenROAD's    budgeted port within 5
              timing models held no derates,       with OpenROAD. The models are        LEF reader, read-back of ps (R10); 19 bounded
              counted the SDC's output load twice  written without the SDC's load, each the views as one         ports outside at SS,
              and gave output hold from the latest arc is timed again with the derates, instance                 listed
              path (read-back on R9's views).      and hold is read from the FF model.
==== ======== ==================================== ==================================== ======================== ========================

4. Checks of rows R8 to R10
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

5. Review of the SRAM clock gating
==================================

Release 1.4 gates the clock of each SRAM and of its input registers, and
the lane's read word and response entry (specification, section 7.1). The
change alters the clocking, so it was reviewed as the plan was: against the
requirements, the specification and the change only, with each case worked
cycle by cycle. The reviewer compared the released and the gated log_bank
side by side in Icarus (five runs of 200,000 cycles with resets, upsets,
injections and one run with ``scan_en`` toggling) and the released and
gated block in Verilator (ten runs of 1,000,000 cycles with saves, restores,
compaction and register writes), and found no difference at any output. The
Verilator runs are two-state, so they compare values and not unknowns. The
findings are listed below, cases without a fault included, with their state
in the first closing run R16, its sign-off run F16 and mutant run M6
(runs/r16_power_recovery.rst). R16 itself missed the data slew limit on 15
pins, in the two rows under lane 3's SRAMs, which the hold buffers of case
G8 and the SRAMs' input registers fill (record, section 7). No case of the
review foresaw that miss. The second closing run R17 (commit d9e9507,
runs/r17_second_closing_run.rst) cleared it with a soft blockage over the
south edge strip and the join of case G8's SRAM gates at their input gate's
depth, and missed the clock slew limit at two input gates' top nets
(51.7 ps), the trunk layers (4 segments) and one short between trunk nets;
no case of the review foresaw those either. The third closing run R18 (commit
600d30d, runs/r18_third_closing_run.rst), release 1.4, met every target
of the power recovery; the states below give its figures beside the
earlier runs'.

==== ======== ==================================== ==================================== ======================== ========================
ID   Severity Failing case                         Fix or reason for none               Covered by               State
==== ======== ==================================== ==================================== ======================== ========================
G1   none     Scan shift and test mode. With       None. Writes in shift and capture    own scan flush           met, R16 and R18
              ``scan_en`` high every new gate      are those of release 1.3.
              passes the clock, so an SRAM is
              written with shift data whenever
              its enable and write enable both
              shift to 1, as in release 1.3. In
              capture the SRAM is clocked only
              with its loaded enable high.
G2   none     Reset. The gates are held open in    None.                                own four-state reset     met, R16 and R18
              reset, so the SRAM is clocked with                                        simulation, RTL and
              its enable low from the first edge.                                       netlist
              The read word and response entry
              are known after three reset edges,
              within the minimum reset.
G3   none     First access after a long idle       None.                                gating bench             met, M6, F16 and F31
              stretch. The input gate's latch                                           (idle, then read back)
              takes the grant in the low phase,
              the registers load at the next
              edge, and the SRAM gate passes the
              edge after that with the registered
              enable.
G4   low      Read data held by a gated SRAM. No   None in the design. The model's      review runs only; no     open, listed as a
              stale word is used, but an idle      unknown output is a simulation aid,  check of the project     weakness
              SRAM gets no edge, so the model's    and the bench compares the data.
              read data no longer turns unknown
              after an idle cycle. A mutant that
              samples one cycle early gave a known
              wrong entry in 4,502 of 11,820
              responses, against 1,708 before, and
              is caught only by a data check.
G5   none     Read word and response entry hold    None.                                bench, 16 of 16          met, 16 of 16 (F16,
              while no read returns. Every reader                                                                F31)
              qualifies them with the valid flags.
G6   none     Upset injection. The injected write  None.                                bench ``ecc``,           met, 16 of 16 (F16,
              and ``inject_done`` still coincide,                                       ``upset``                F31)
              and the model's strikes act without
              a clock.
G7   none     Capture and compaction of one guest  None.                                bench ``compaction``,    met, 16 of 16 (F16,
              while another is restored. The three                                      ``sustained``            F31)
              selects of one SRAM are exclusive,
              and a read followed by a write to
              the same SRAM returns the read word
              before the write.
G8   medium   Hold at the SRAM pins. The input     The clock tree puts the SRAM's gate, hold at FF in sign-off   met, +6.0 ps (F16),
              registers and the SRAM now sit       the input gate and the enable        ``slack``; own clock     +5.8 ps (F22),
              behind two gates. Apart, their       register in one subtree. Lane 0's    report                   +4.7 ps (F31)
              skew must be bought with hold        guests 2 and 3, whose input
              buffers on 74 pins of each SRAM.     registers lie 106 um apart, keep
                                                   their input gates as branches of
                                                   their own, since in the subtree they
                                                   added a stage to the whole tree.
                                                   Since commit d9e9507 an SRAM gate
                                                   within 50 um of its input gate joins
                                                   the subtree at that gate's depth
                                                   instead of behind a pad (R16: SRAM
                                                   pins 20 to 36 ps after their write
                                                   data registers at FF).
G9   medium   Clock slew at the gated SRAM leaf.   The gate drives the BUFx16f leaf     own clock report         met, 38.7 ps (R16),
              An ICGx1 driving the leaf's 2.18 fF  through a gate buffer of at most                              40.7 ps (R18)
              input reads 42.8 ps at SS before     1.25 fF, and the SRAM's branch
              routing, over the 41.7 ps aim.       counts three stages, as a gate with
                                                   its registers does, so the stage
                                                   count stays at ten.
G10  low      Setup of the input gate's enable.    None needed if the placed slack      sign-off ``slack``       met, +8.5 ps (R16);
              The enable is the combinational      holds.                                                        R18: at least +7.1 ps,
              grant, and the gate's latch needs                                                                  not among the five
              it about 85 to 95 ps earlier at SS                                                                 worst paths
              than the released endpoints did.
G11  medium   Drop analysis. A gated SRAM books    ``power.macro_mw`` of 1.871 mW for   sign-off ``power`` and   met, 1.30% (F16),
              less than the 2.0 mW per SRAM that   each SRAM, so that an idle one       ``ir``                   1.31% (F31)
              the requirements fix for the drop    counts 2.0 mW; the block's own draw
              analysis.                            comes from the same check without
                                                   the adder.
G12  low      Mutants that hold a new enable at 1  The sign-off sets aside a mutant     sign-off ``mutants``;    met, 19 of 20 (M6,
              give release 1.3's behaviour, which  that a proof shows changes no        gating bench             F31)
              no output shows.                     output. The one that survived, an
                                                   SRAM read in every cycle, is caught
                                                   by a new bench that counts SRAM
                                                   clock edges and accesses.
==== ======== ==================================== ==================================== ======================== ========================
