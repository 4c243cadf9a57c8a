..
   ===========================================================================
   147_sram_clock_chain.rst : present RTL, SRAM clocks ahead, global route
   ===========================================================================

==================================================================
Run 147: present RTL with the SRAM clocks ahead of the registers
==================================================================

The partition RTL of commit ``ecff0fb`` (the restart rule and the gain's
common exponent) was taken through the committed flow on 8 threads
(``make carrier-synth``, ``carrier-outline``, ``carrier-place``, variant
``v147``), with the SRAM clock change of ``5582c85`` and its rework at
``dd0a394``. The flow's own metrics reports were skipped
(``SKIP_REPORT_METRICS=1``) and the tree stage saved its database before
the repair (``CTS_SNAPSHOTS=1``).

Synthesis and outline
=====================

.. code-block:: text

   Chip area for top module '\srt_carrier': 45458.254320
   361066 cells
   DIE_AREA  = 0 0 341.712 261.630     (make carrier-outline, 52.95%)

The gain's exponent added 17,601 cells and 2,031 um2 to run 145, so the
outline was derived again (commit ``e684186``). The Kalman engine is
35,800 um2 of the 45,458.

Placement
=========

Global placement took 1,587 s on 8 threads (2,350 s on 4 in run 145) and
ended at a weighted congestion of 1.1662 (run 145: 1.1789).

SRAM clocks
===========

The tree builder put the twelve SRAM clock gates on a tree of their own
(``Clock net "clk"``, 12 sinks, beside ``clk_regs`` with 24,309) and
delayed it by a chain of six BUFx12 until the SRAM clock pins met the
registers. A probe of the tree snapshot read:

=============================== ================ ================
Arrival, placement estimate     SS               FF
=============================== ================ ================
Register clock pins, mean of    495.9 ps         264.4 ps
447
SRAM clock pins                 481.3 to 496.7   264.2 to 277.0
                                ps               ps
=============================== ================ ================

So the SRAM inputs met the SRAM's 50 ps of hold from their data paths
alone. The first form of the change (``5582c85``) moved each gate up the
tree by 80 ps of arrival: all twelve landed on the chain's output net at
the far end of a 60 um wire and gained only 28 to 65 ps at SS and 3 to
30 ps at FF. The stage was stopped. The second form takes buffers out of
the chain, those with the shortest joined wire first, until 130 ps at SS
is gone:

.. code-block:: text

   [INFO FLW-0912] SRAM clock chain: delaybuf_4_core_clk taken out, 27.1 ps, joined wire 33.4 um.
   ...
   [INFO FLW-0913] u_state_bank/g_bank[1].g_word[1].u_sram/u_macro/wclk: slow / fast arrival
                   481.3 / 264.2 ps before, 373.1 / 210.0 ps after.
   [INFO FLW-0914] SRAM clock chain buffers taken out: 5.

On the snapshot, four buffers out left the write data 11.7 ps of hold
before the flow's margins and the clock gate enables 589 ps of setup.

Tree stage
==========

=============================== ======================= ==================
Figure                          Run 145                 Run 147
=============================== ======================= ==================
Setup before repair, SS         -93.3 ps, 627           -159.8 ps, 1,475
                                endpoints               endpoints
Setup after repair (150         -47.1 ps at             -56.4 ps at
iterations)                     ``scan_out[0]``, 282    ``u_gain/g3_sum_r
                                endpoints               [158]``, 722
                                                        endpoints, TNS
                                                        -11.7 ns
Hold repair start               -60.8 ps, SRAM          -54.9 ps, scan
                                ``wdata_in``            input of
                                                        ``u_tap_gen``
Hold repair end (bound 1.5%)    -25.3 ps on SRAM        -21.5 ps on
                                ``wdata_in[41]``,       ``u_tap_gen/g_turn
                                5,245 buffers           [1].u_mac/acc[38]``
                                                        SI, 5,556 buffers
=============================== ======================= ==================

The hold figures include the flow's 25 ps margin (and 20 ps more on the
SRAM inputs). No SRAM pin is among the worst hold endpoints any more.
The repair stalled instead on one scan input for over 4,000 iterations
and stopped at its bound (``RSZ-0060``, ``FLW-0909``). The failing setup
endpoints all lie in the gain unit (``det_raw_r``, ``triple_r``,
``x_r``, ``noise_r``, ``g3_sum_r``), whose stages need shortening in the
RTL; which of them the exponent's normalization deepened was not traced.

Global route
============

Pin access took 672 s on 8 threads (2,091 s on 4 in run 145).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2264947       1273831           56.24%             0 /  0 /  0
   M3             3037239       1265607           41.67%             0 /  0 /  0
   M4             2328577        705192           30.28%             0 /  0 /  0
   M5             2241288         91118            4.07%             0 /  0 /  0
   Total          9872051       3335748           33.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2525007 um

No overflow is left (run 145: 63 at one SRAM channel mouth), so the
channel mouths are clear once the SRAM clocks lead.

Repair on the global routes
===========================

The stage's first setup repair had no iteration bound: after 750
iterations in about 15 minutes it stood at -35.9 ps on 2,363 failing
endpoints of the gain unit. It was stopped, and the stage was run again
from the tree database with the setup repair alone bounded at 300
iterations and the hold repair bounded by buffers, as before (commits
``2ba46fc`` and ``7f5bbcb``, ``flow/srt_carrier/global_route.tcl``).

=============================== ==========================================
Step                            Result
=============================== ==========================================
Slew repair                     24 nets, 44 buffers
Setup repair, 300 iterations    -130.8 ps (2,363 endpoints, worst
(917 s)                         ``u_gain/pn_r[58]``) to -45.8 ps (1,421
                                endpoints, worst ``u_gain/update_r[22]``,
                                TNS -25.4 ns)
Hold repair                     18,210 endpoints short of the 25 ps
                                margin; -22.7 ps at the start on the same
                                scan input as the tree stage; from
                                iteration 770 on it stood at +10.1 ps on
                                ``u_gain/e_r[6]`` SI, one buffer an
                                iteration; stopped at iteration 2,060
                                with 2,862 buffers
=============================== ==========================================

The picture of the tree stage is ``images/srt_carrier_placed_147.png``
(``scripts/placement_image.tcl`` on ``4_cts.odb``).

Not done
========

The hold repair of the global route stage was stopped while it stood on
that scan input, so the stage wrote no database, and the detailed route,
the final report and sign-off of the present RTL were not run. The
setup misses are the gain unit's, and the hold repair spends its buffer bound on one scan input at a time
in both stages; both need work before the next layout.
