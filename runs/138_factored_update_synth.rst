..
   ===========================================================================
   138_factored_update_synth.rst : partition synthesis of the factored update
   ===========================================================================

=============================================
Run 138: partition with the factored update
=============================================

The partition RTL of commit ``da301b7``, whose Kalman engine holds the
Cholesky factor of P and forms its gain from the exact adjugate of S and
its covariance in the Joseph form, was synthesized with the committed flow
(``make carrier-synth``, 34 min). Nothing was placed.

========================= ======================== ========================
Figure                    Run 134 (``0b06cd8``)     Run 138 (``da301b7``)
========================= ======================== ========================
Cells                     160,634                  612,039
Area                      20,867 um2               76,994 um2
Flops                                              32,793
Gain unit (E1 to E7)                               249,634 cells,
                                                   30,328 um2
========================= ======================== ========================

.. code-block:: text

   612039  7.7E+04 srt_carrier
   249634 3.03E+04   srt_kalman_gain$srt_carrier.g_engine[0].u_engine.u_gain
   Chip area for top module '\srt_carrier': 76994.123640

The gain unit carries 60 Booth trees, 24 of them of 59 x 18 bits for the
adjugate, the determinant with h and the product u, because the x path
must finish in 24 cycles and bins may come more than 8 cycles apart, so a
group is shared only within one bin's window. The covariance unit carries
39 trees of up to 35 x 46 bits. At the outline rule of 53% the partition
would need about 145,000 um2, 3.7 times run 134's outline. Its detailed
route took 45.3 GB at 146,340 cells in run 135, so at this size it can be
expected to exceed the machine's 47 GB; that was not tried. The units must share their multipliers
across more cycles, and the widths of E4 and E8 be revisited, before the
partition is laid out.

Not run: floorplan, placement, timing. The units' own timing was checked
only unplaced and alone (the gain unit within 1,013 ps at SS, the
covariance unit's worst path -952 ps before buffering).
