..
   ===========================================================================
   130_carrier_input_hold.rst : partition holds its carrier inputs
   ===========================================================================

======================================================
Run 130: the partition holds its carrier inputs
======================================================

Run 023's routed partition (variant ``keep3``) taken through the routed
ECO again as variant ``keep5`` (8 threads, ``build/logs/after_k10.sh``,
commit ``66a933f``), with the ``meas_*`` minimum input delay at -40 ps
from the partition's register mean instead of 0 ps (the partition budgets
document, section Hold on the carrier inputs). The routed database's SDC
was given the new minimum delay on its 89 ``meas_*`` lines, as the
committed constraint now writes it. The top's repair was then tried on the
new views.

Input hold step and repair
==========================

On the routed SPEF, before any edit, setup read -25.4 ps (the partition's
own standing misses, as in run 023's ECO) and hold -17.7 ps at FF on
``u_meas_in/bin_index[1]``. The new step (``flow/srt_carrier/input_hold_eco.tcl``)
put BUFx2 steps at the D pins of the 89 input registers: two steps on 81
of them and one on 8, 170 in all. The paths from the ports were kept from
the resizer. They already carried 465 hold buffers of the partition's own
flow, about five for each input, around the port buffer. The repair then
added 33 buffers for slew, resized 7 cells and swapped pins on 4, and left
setup at +0.15 ps on its estimate. That estimate read the kept inputs at
-36.9 ps of hold, because a net that an edit splits loses its extracted
wire there, and the repair left them (RSZ-0064).

Repair trials on the same database, stopped before routing, led to the
step:

================================== ==================== ==================
Trial                              Setup after repair   Hold after repair
================================== ==================== ==================
Resizer alone, routed SPEF         +0.15 ps             -17.7 ps, 9 of 89
                                                        inputs short
Resizer alone, global routes       -8.75 ps             +21.2 ps
Steps, then the resizer with the   +0.15 ps; ``meas_*`` +0.87 ps, after 37 ps
paths free                         down to +1.89 ps     more at FF on the
                                                        estimate
Steps, paths kept (run 130)        +0.15 ps             -36.9 ps on the
                                                        estimate
================================== ==================== ==================

Routing and final report
========================

The ECO routed 1,142 nets again to 0 markers in 56 passes (55 min on 8
threads, peak 35.4 GB). Its end then failed: ``global_connect`` skipped
the 733 cells marked do-not-touch (ODB-0383), so the 170 new steps had
no supply pins connected, and the script stopped after writing its
database. A short script on the written database cleared the marks and ran
``global_connect`` (1,466 unconnected supply pins before, 0 after) and
``check_placement``. The ECO now releases the marks after the repair
(commit ``48b7713``), which gives the same database.

The final report reads:

================================== ===================== ==================
Figure                             Run 023               Run 130
================================== ===================== ==================
Setup, SS                          +1.49 ps              +1.38 ps
Hold, worst corner                 met                   +3.82 ps at FF
                                                         (``meas_data[29]``,
                                                         against -40 ps)
Slew pins over 320 ps              0                     2 (322.4 ps at
                                                         ``u_state_bank/place15608/A``,
                                                         320.1 ps)
================================== ===================== ==================

Views
=====

The table below compares the ``meas_*`` checks of the views of both runs,
over rise and fall and relative to the ``clk`` pin (``*.ports.tsv``).

================================== ===================== =====================
Check                              Run 023               Run 130
================================== ===================== =====================
Hold, FF                           95.9 to 130.8 ps      72.0 to 105.6 ps
Setup, SS                          -146.1 to -82.3 ps    -78.7 to -40.3 ps
================================== ===================== =====================

The hold check at FF fell by about 24 ps, and the setup check at SS moved
about 42 to 67 ps later, since the two BUFx2 steps cost about 1.7 times
as much at SS.

Sign-off
========

``signoff run --only`` with every check but ``drc``, ``bench``,
``coverage``, ``mutants`` and ``gatesim`` (``--record``, out
``build/signoff-130``):

The run ends SIGNOFF FAIL: 20 checks pass, among them LVS, routing,
parasitics, slack, clocks, SDC, equivalence, ``rtl``, power and IR;
``electrical`` fails on the two slew pins above, which no pending row
lists, and ``size`` stays open (100,256 cells against 72,000). The figures
below are sign-off's.

================================== ===================== ==================
Figure                             Run 023               Run 130
================================== ===================== ==================
Setup, SS / TT / FF                +1.5 / +101.3 /       +1.4 / +102.1 /
                                   +148.6 ps             +148.7 ps
Hold, SS / TT / FF                 +27.7 / +25.1 /       +48.7 / +27.5 /
                                   +17.5 ps              +7.0 ps
Power, SS, workload                35.00 mW              35.01 mW
Static IR drop                     0.247%                0.248%
================================== ===================== ==================

Sign-off lists ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``goals``, ``faults`` and ``record`` as not applicable in this run.

Second pass for the slew pins (run 131)
=======================================

Run 130's final database went through the routed ECO once more (variant
``keep6``, 8 threads, hold margin 0 ps, no input hold step). On its SPEF
the repair found 3 slew misses and added 1 buffer, and the router took
211 nets to 0 markers in 12 passes (33 min, peak 37.0 GB). Both pins stayed
over the limit (322.7 ps at ``u_state_bank/place15608/A``, 321.5 ps at
``u_state_bank/_2587_/B``), with setup at +0.82 ps, so its views and
sign-off were not run. The two nets are an INVx2 (``u_state_bank/_1701_``)
driving 35.6 fF of wire over about 68 um to two BUFx2 inputs, and a
NAND2x1 (``u_state_bank/_2586_``) driving 21.6 fF over about 54 um; the
resizer left both in two passes on the routed SPEF. Its slews appear to leave out
the 5% late derate that the checks apply, and a repair trial with a slew
margin of 10% (``ECO_SLEW_MARGIN``, now set by make at both levels)
repaired 14 nets with 10 buffers and cleared ``_2587_/B``. The pin at the
far end of the INVx2's wire stayed at 322.4 ps. The resizer appears to judge the
driver's own output slew, 245 ps there. A step for such far-end misses has
not been written, and no routed ECO has run with the margin.

Top repair trials on the new views
==================================

Run 121's routed top with run 130's views, taken through the routed ECO
and stopped before routing (4 threads):

================================== ==================== ====================
Trial                              Setup after repair   Hold after repair
================================== ==================== ====================
Run 128, run 023's views           +0.70 ps             -4.56 ps (FF,
                                                        ``meas_*`` of
                                                        ``u_carrier1`` and
                                                        ``u_carrier5``)
Run 130's views, the top's own     -41.6 ps (SS,        +10.0 ps
meas_* hold buffers kept (``k11``) ``meas_*`` of
                                   ``u_carrier2`` and
                                   ``u_carrier6``)
Run 130's views, those 1,737       +1.03 ps             -6.46 ps (FF,
buffers removed first (``k12``)                         ``meas_data`` of
                                                        ``u_carrier1`` and
                                                        ``u_carrier5``)
================================== ==================== ====================

Run 121's top carries 1 to 4 hold buffers of its own flow on each of its
712 ``meas_*`` paths. With the partition holding its inputs they only
cost setup, so the top's ECO now removes them before its clock step
(``flow/kangri_srt/input_hold_eco.tcl``), and its repair adds back what the
views ask. Even so the top is no better than on run 023's views. Each
BUFx2 step buys less hold at FF than it costs setup at SS, inside the
partition as in the top. The partitions that are latest at FF
(``u_carrier1`` and ``u_carrier5``) and earliest at SS (``u_carrier2``
and ``u_carrier6``) therefore still bound the ``meas_*`` window. What
would close it is a clock that puts the partition pins as near together
at FF as at SS (the balanced pins lie 10.5 ps apart over the corners),
not more delay on the data.

Flat timing with run 123's top (run 132)
========================================

``scripts/flat_timing.sh`` read run 123's routed top (with the hold
buffers of its own flow on the ``meas_*`` paths) and run 130's partition,
in the functional mode at SS and FF (``build/logs/flat132.sh``). The
table below compares it with run 125, which read run 023's partition.

================================== ===================== =====================
Figure                             Run 125 (run 023)     Run 132 (run 130)
================================== ===================== =====================
Setup, SS                          -35.3 ps (spine)      -68.3 ps (partition
                                                         inputs, u_carrier5)
Partition inputs, setup at SS      not the worst         -8.2 to -68.3 ps
Partition inputs, hold at FF       +1.1 ps or more       +3.3 to +35.7 ps
Hold, SS / FF (partition outputs)  -17.2 / -5.5 ps       -17.2 / -5.5 ps
Port groups over budget, SS / FF   24 / 26               24 / 26
================================== ===================== =====================

With the top's own hold buffers still in place, the partition's steps
move the ``meas_*`` paths from short of hold at FF (sign-off, run 125:
-18.1 ps) to short of setup at SS, as the top's repair trial ``k11`` read.
Flat timing times the port paths from the mean of every register, the
partitions' included, so its input figures do not compare with sign-off's.

Not run
=======

Run 131's views and sign-off. The partition's DRC, bench, coverage, mutants and gate-level runs (the
layout-independent ones stay as in run 023). The top's routed ECO on
these views. Flat timing with this partition.
