..
   ===========================================================================
   137_top_full_outline_views.rst : top laid out again on one partition LEF
   ===========================================================================

===========================================================
Run 137: top on partition views with full-outline blockages
===========================================================

The partition of run 135 was given new views, and the top RTL of commit
``96c9e1e`` was laid out again from synthesis on them with the committed
flow (``make top-synth`` to ``top-eco``, 4 threads up to global route and
in the ECO's repair, 8 in both detailed routes).

Views
=====

The tree-stage LEF of run 136 and the routed LEF differed in seven
blockage edges, because ``write_abstract_lef -bloat_occupied_layers``
ends each blockage at the outermost shapes of its stage and routing adds
shapes near the lower edge. ``flow/common/abstract.tcl`` now writes every
blockage over the whole outline, on each layer that the tool lists (LVTN,
LVTP, M1 to M5) and on every routing layer up to ``MAX_ROUTING_LAYER``.
Both view stages were run again (``make carrier-cts-abstract``, 2 min, and
``make carrier-abstract``, 12 min). The two LEFs are now the same file:

.. code-block:: text

   $ diff abstract/base_early/srt_carrier.lef abstract/base/srt_carrier.lef
   $ echo $?
   0
     OBS
       LAYER M1 ;
        RECT  0 0 231.984 177.39 ;

The Liberty views are byte for byte those of runs 135 and 136. They must
differ between the stages, since the tree-stage views carry the clock tree
stage's timing and the routed ones the routed extraction; only the routed
set has a netlist, SPEF and GDS.

Carrier mask path
=================

Run 136's worst setup path starts at the AXI setting
``u_axi_regs/carrier_mask[1]`` (y = 591 um, at the AXI slave) and selects
report or fill-in for 216 bits of row 1's pair sum about 270 um south. It
lost time in three places. The mask register was clocked 121 ps after
the pair_sum register (1,002 against 881 ps at SS with derates), since its
branch runs through the divider's delay chain. The select ran through a
BUFx3 driving 120 um of wire (124 ps) and an INVx1 at the far end
(116 ps). And the routed ECO's slew repair put
a BUFx8 (``wire26531``) on the 68-pin select net, whose new net the ECO
timed with no wire, so it read the path as met. On run 136's routed
layout the placement estimate reads the path at +38.9 ps and sign-off at
-55.4 ps. Of the 478 failing endpoints only four were on the mask; 473
were ``meas_*`` inputs into the partition pins (worst -30.5 ps, the clock
step's trade between their setup and hold) and one a fit register
(-0.2 ps).

Three changes in the flow answer this, with no timing exception. The flow
SDC gives the 931 registers that the mask reaches 100 ps of setup
uncertainty instead of 40, so every repair buffers and sizes the select
with room for what its estimate misses; sign-off keeps 40 ps. The tree
step now checks where the AXI registers end and moves the divider's gate
to an earlier node when they are more than half a delay step late. Run
136's tree had left them 6.8 ps ahead of the spine mean, but this run's
first tree left them 25.3 ps behind, and the move brought them to 4.9 ps
ahead:

.. code-block:: text

   [INFO FLW-0751] AXI registers 25.3 ps behind the spine mean: divider gate moved to clknet_1_1_3_clk_regs (697.8 ps).
   [INFO FLW-0742] AXI register mean 895.9 ps against 900.8 ps, 20 delay buffers in all.

The global route's slew repair keeps 20% of the limit free, so the routed
ECO finds fewer slew misses to buffer.

Scan hold
=========

The hold miss into the scan input of ``u_model_fit/round_sum[7][9]`` had
the same root as the mask path. The ECO's slew repair moved the
functional loads of ``pair_sum[0][131]`` behind a new buffer, leaving the
scan hop alone on the register's output. Its SPEF still gave that net the
old 21 fF of wire, so the ECO saw +23.4 ps of hold at FF, while the routed
net has 2 fF and sign-off read -9.6 ps. The ECO now gives every scan input
left on a net that its repair split two BUFx2 delay cells
(``ECO_SCAN_HOLD_STEPS``); a scan hop has a core period of setup in the
functional mode and 10 ns in shift.

.. code-block:: text

   [INFO FLW-0817] ECO: 1460 nets split by the repair, 225 scan inputs on them, 450 delay cells.

ECO route
=========

Run 136's ECO route stopped on DRT-1231 at a scan input in the spine
column, rerouted the 213 nets around it and ended with 392 markers that
its last 60 passes did not move, most of them spacing and shorts against
the supply along the spine column and cut spacing at the west edge's
carrier ports. The ECO now removes the wires of every signal net
(``ECO_REROUTE=all``) and routes the whole top again on the global routes
that its repair session keeps for every net.

Results
=======

The flow stages compare with run 136 as below (SS unless named; the flow's
figures on its own SDC, where the mask's endpoints carry 60 ps more).

=============================== ============================ ============================
Figure                          Run 136                      Run 137
=============================== ============================ ============================
Partition LEFs, early / routed  7 blockage edges differ      one file
Top cells, synthesis            53,213                       53,213
AXI mean against spine mean     897.1 against 903.9 ps       895.9 against 900.8 ps
After the tree                  -4.22 ps, 9,312 hold         -9.32 ps on mask endpoints,
                                buffers                      8,716 hold buffers
Global route                    0 overflow (8.18%),          0 overflow (8.23%),
                                829,196 um, +5.7 ps,         827,188 um, +11.6 ps,
                                2,044 hold buffers           1,969 hold buffers,
                                                             13 slew buffers
Detailed route                  0 violations, 36.7 min,      0 violations, 8 passes,
                                20.5 GB                      37.3 min, 20.4 GB
ECO, before repair              -155.6 ps, hold -24.5 ps     -160.6 ps, hold -22.8 ps
ECO, meas hold buffers removed  3,942                        4,195
ECO, clock step                 2 pin steps, 1 tree step     4 pin steps, 1 tree step
ECO, after repair               -26.7 ps, hold +0.02 ps,     -28.8 ps, hold +0.20 ps,
                                1,072 hold and 5 slew        1,480 hold and 9 slew
                                buffers                      buffers, 450 scan delays
ECO, nets routed again          8,078                        64,920 (every signal net)
ECO, detailed route             392 markers after 64 passes  0 violations after 7
                                                             passes, 36.5 min, 20.4 GB
=============================== ============================ ============================

The ECO stage took 49.3 min in all, with a peak of 20.8 GB. The routed top
holds 62,302 cells besides fill and taps (the eight partitions, 13,515
repair buffers and 8,919 flops among them).


Sign-off
========

The run was judged with ``signoff run signoff/kangri_srt.toml -j 4 --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
routing,placement,grid,macros,structure --out build/signoff/kangri_srt_137``
(16 min). The sign-off configuration names the partition's LEF, Liberty
and GDS under ``build/flow/srt_carrier/abstract/base``, relative to the
work tree, so it read this build's views of run 135's partition.

.. code-block:: text

   FAIL  macros       7 of 8 items passed, 219 s
           fail pending/*: nothing fails under the pending row kangri_srt:macros: remove the row
   FAIL  electrical   11 of 13 items passed, 329 s
           fail slew/func/SS: 2 pins over; worst u_spine/u_moment_sum/repeat_sum[0][16]$_DFF_P_/D 0.4204 ns (at most 0.32), wire26282/Y 0.412 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 330 s
           fail setup/func/SS: -0.04041 ns (at least 0), u_spine/u_model_fit/round_select[8]$_SDFF_PN0_/QN to u_spine/u_model_fit/round_sum[7][15]$_DFFE_PP_/D; 305 of 20503 endpoints miss, by 2.949 ns in all
           fail hold/func/FF: -0.001519 ns (at least 0), u_spine/u_model_fit/model[129]$_SDFFE_PN0P_/QN to u_spine/u_moment_sum/pair_sum[0][208]$_DFF_P_/SI; 12 of 20501 endpoints miss, by 0.005401 ns in all

=============================== ============================ ============================
Check                           Run 136                      Run 137
=============================== ============================ ============================
Setup, SS functional            -55.4 ps, 478 endpoints,     -40.4 ps, 305 endpoints,
                                -5.45 ns                     -2.95 ns
carrier_mask into pair_sum      -55.4 ps (4 endpoints)       +53.4 ps
meas_* into partition pins      -30.5 ps (473 endpoints)     -26.8 ps (289 endpoints)
round_select into round_sum     -0.2 ps (1 endpoint)         -40.4 ps (16 endpoints)
Setup, TT / FF functional                                    +112.2 / +184.6 ps
Hold, SS / TT / FF functional   met / -4.4 / -9.6 ps         +14.1 / +6.6 / -1.5 ps
Hold, FF shift                  6 endpoints                  -1.5 ps, 18 endpoints
macros                          FAIL, 7 blockage edges       LEFs equal; failed only on
                                                             the stale pending row
electrical                      FAIL, stale pending row      FAIL, 2 slew pins at SS
Routing, placement, grid,       pass                         pass
structure, parasitics, corners,
clocks, SDC, constrained,
exceptions
=============================== ============================ ============================

The pending row for ``macros`` was removed, and ``--only macros`` was run
again to confirm it (``build/signoff/kangri_srt_137_macros``).

.. code-block:: text

   PASS  macros       7 of 7 items passed, 178 s


What still fails
================

The two slew pins sit on a net that the ECO's slew repair buffered
(``wire26282``, not in the routed database before the ECO). The ECO has no
wire for such a net until it is routed, so it read no slew miss before
routing. The 16 new setup misses run from ``round_select[8]`` through a
chain of placement buffers (a BUFx3 driving 31 fF at 144 ps of slew) into
the fit's round sum, launched 145 ps after the capture clock at SS with
derates. They were not mended in this run. The ``meas_*`` inputs remain
the clock step's trade between their setup and the partition pins' hold,
and the 12 hold misses at FF (at most 1.5 ps) came with routing every net
again after a repair judged on the old wires.

Not run: DRC, LVS, the benches, equivalence, ``rtl``, crossings, power, IR,
size and the project checks, and flat timing, so no verdict is given. The
flow SDC, ``clock.tcl`` and ``abstract.tcl`` had their comments shortened
after this run, so the build's stamps now read those inputs as changed.

