..
   ============================================================================
   r01_first_synthesis.rst : first synthesis and the WINDOW setting
   ============================================================================

===========================================
Run S1 and S2: first synthesis and WINDOW
===========================================

The full RTL was synthesized by ``make synth`` (Yosys 0.69, flat, ABC mapped
for 1,176 ps at SS, LVT, RVT and SLVT with DFFHQx4 barred). The first run used
``WINDOW`` = 1536 and the second 1024, the lowest setting allowed.

=================================== ========== ==========
Figure                              S1 (1536)  S2 (1024)
=================================== ========== ==========
standard cells                      62,615     59,741
flops                               11,116     10,688
buffers                             6,126      5,866
inverters                           6,122      5,903
clock gates                         210        182
SLVT share at synthesis             19.7%      18.7%
run time                            128 s      112 s
=================================== ========== ==========

The count is far above the plan's 44,000 at ``WINDOW`` = 2048. Each unit came
out larger than its estimate, most of all the packet builder (about 9,100
cells against 5,000, from the four read ports of its look-ahead), the
compactor without its seen arrays (about 5,750 against 2,500, mostly the
survivor queues), context control (2,900 against 800) and ring control (2,900
against 1,500). About 5,900 inverters come from the QN-only flops that scan
needs. A step of 512 in ``WINDOW`` moves about 2,900 cells, twice the plan's
figure.

``WINDOW`` is therefore set to 1024, which comes nearest to 48,000 placed
cells. The placed count of run P1 is 68,510, so the target of about 48,000
placed cells is missed by 43% with the smallest window the plan allows. This
is listed as open. Reducing it needs smaller units, not a smaller window.
