..
   ============================================================================
   r02_first_placement.rst : first placements of the full netlist
   ============================================================================

=========================================
Runs P1 to P3: first placements at 850 MHz
=========================================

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
For run P3 the pass end and the clear reach ring control on ports of their
own, both fills are subtracted in advance, and the late selects drive only
the final muxes.

================================= ============ ============ ============
Figure                            P1           P2           P3
================================= ============ ============ ============
placed cells (no taps)            68,510       66,828       see table
utilization after placement       56.9%        56.3%
SLVT share                        10.9%        11.1%
worst setup slack, func (ps)      -173.8       -215.1
total negative slack, func (ns)   -24.7        -41.2
================================= ============ ============ ============

The die is 241.38 x 160.92 um with a core of 37,123.6 um2, of which the SRAMs
take 11,235.8 um2. A global route estimate of P1 (``make route_estimate``)
showed no overflow, with M2 43% used. Seven slew misses remained after
``repair_design``. Hold, the clock tree and routing were not run.
