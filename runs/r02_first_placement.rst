..
   ============================================================================
   r02_first_placement.rst : first placements of the full netlist
   ============================================================================

==========================================
Runs P1 to P4: first placements at 850 MHz
==========================================

Each run took the ``WINDOW`` = 1024 netlist through ``make place``: floorplan
at 52%, power grid, scan flip-flop swap, timing-driven global placement,
``repair_design`` and detailed placement, with the flow-mode SDC at SS and
the automotive derates, ideal clocks. Placement took about 15 minutes on four
to six threads.

Run P1 ended at -222.2 ps. Its worst path was ``scan_en`` to the SE pins of
10,684 scan flops, timed at the core period with a 40% input delay. The flow
mode leaves ``scan_en`` free so that shift paths get hold repair, but neither
sign-off mode times its setup (it is 0 in func and 1 in shift), so the flow
mode now cuts only its setup. With ``scan_en`` at 0 the worst func path was
-173.8 ps::

  Startpoint: u_context.guest_q[0]$_SDFF_PN0_
  Endpoint: u_ring.ring_full[0]$_SDFF_PN0_
   849.9 ^ _095516_/Y (OA211x2_ASAP7_75t_R)
  1115.7 v _101429_/Y (MAJx2_ASAP7_75t_SL)
  1282.8 ^ u_ring.ring_full[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                            -173.8   slack (VIOLATED)

The pass end (``comp_pass_done`` through context control) arrived at about
850 ps and steered the tail pointer into the 9-bit fill subtractor, whose
ripple of MAJ cells and the full compare followed. Run P2 precomputed the
fill and full tests in ring control, but the miss moved to ``u_ring.fill``
(-215.1 ps), because the tail pointer itself was still muxed by the pass end.
For run P3 the pass end and the clear reached ring control on ports of their
own, with both fills subtracted in advance. The miss stayed at -211.9 ps on
the same start point. Synthesis of that netlist reported the cause::

  Warning: found logic loop in module replay_engine:
      wire \u_context.comp_abort
      cell $5467 ($and) source: rtl/compactor.sv:75.22-75.56
      wire \u_compactor.finish

The compactor's pass end tested ``~abort``, and context control's abort
tested ``~comp_pass_done``. The timer cut the loop at an arbitrary arc and
timed the rest as one long path, and the same loop had made the bench's
compaction and resets runs fail in Verilator. The compactor no longer reads
``abort`` in its pass end (context control raises abort only without a pass
end). Run P4 met setup at SS with 95.2 ps to spare; its worst path is a lane
FIFO read index to an SRAM write-data register::

  Startpoint: g_lane[3].u_fifo.read_index[1]$_SDFFE_PN0P_
  Endpoint: g_lane[3].u_bank.sram_wdata[251]$_DFF_P_
                              95.2   slack (MET)

================================= ============ ============ ============ ============
Figure                            P1           P2           P3           P4
================================= ============ ============ ============ ============
placed cells (no taps)            68,510       66,828       67,819       67,785
utilization after placement       56.9%        56.3%        56.4%        56.4%
SLVT share                        10.9%        11.1%        10.7%        11.4%
worst setup slack, func (ps)      -173.8       -215.1       -211.9       +95.2
total negative slack, func (ns)   -24.7        -41.2        -24.6        0.0
================================= ============ ============ ============ ============

The die of P4 is 241.812 x 161.190 um with a core of 37,255.4 um2, of which
the SRAMs take 11,235.8 um2; the synthesized netlist has 60,672 cells. A
global route estimate of P1 (``make route_estimate``) showed no overflow,
with M2 43% used; it was not repeated for P4. Slew misses remain after
``repair_design`` (the worst 132.5 ps against 90 ps on a repeater input in
P4). Hold, the clock tree and routing were not run, so these slacks use ideal
clocks.

Run P5: ring control without the split tail ports
=================================================

The split tail ports and the precomputed fills of run P3 answered a miss that
the logic loop had caused. With the loop gone they were taken out again
(commit 2ebc70e), and ``make place`` was run on eight threads in 15 minutes.
Setup still meets at SS with ideal clocks, and the worst path is again in the
lane 3 write-data encoder, not in ring control::

  Startpoint: g_lane[3].u_fifo.read_index[1]$_SDFFE_PN0P_
  Endpoint: g_lane[3].u_bank.sram_wdata[249]$_DFF_P_
                              55.4   slack (MET)

The table below compares P5 with P4.

================================= ============ ============
Figure                            P4           P5
================================= ============ ============
placed cells (no taps)            67,785       67,883
utilization after placement       56.4%        56.7%
SLVT share                        11.4%        12.0%
worst setup slack, func (ps)      +95.2        +55.4
total negative slack, func (ns)   0.0          0.0
worst data slew (ps)              132.5        131.7
================================= ============ ============

The 40 ps lost on the encoder path lie within the spread seen between P1 and
P3 for the same netlist, and no path through ring control is among the 20
worst. The data slew misses sit on long repeater nets (``wire*`` buffers
about 130 um apart near the north edge) that legalization left behind.
