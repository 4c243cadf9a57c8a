..
   ===========================================================================
   128_top_eco_hold_count.rst : routed ECO with the hold-sum step count
   ===========================================================================

=====================================================================
Run 128: routed ECO with the register tree count of the least hold
=====================================================================

Run 121's routed database (top variant ``k3`` before its ECO, run 023's
corrected partition views) taken through the routed ECO (variant ``k9``,
12 threads, ``build/logs/k9_eco.sh``) at commit ``b5a3b64``: the partition
clock pins balanced as in run 127, and the register tree's count taken by
the smallest sum of hold misses on the partitions' functional pins (run
127's record gives the table). The run did not route and was stopped.

Clock step and repair
=====================

The clock step balanced the pins from 27.4 to 10.5 ps apart and took four
register tree steps (skew +8.4 ps at SS and +32.7 ps at FF, sum of hold
misses on the partition pins 3,122.9 ps). Before repair, after the clock
step, setup read -94.5 ps (``u_fill_in``) and hold -29.6 ps. The repair
inserted 13 buffers for slew, resized 28 cells and added 1,405 hold
buffers, as in run 127's four-step trial:

================================== =================================
Figure (estimated wires on the     Run 128
changed nets)
================================== =================================
Setup after repair                 +0.70 ps (``u_carrier2/meas_data[61]``)
Hold after repair                  -4.56 ps (``u_carrier5/meas_bin[7]``;
                                   RSZ-0064)
Slew misses                        0
Nets to route again                4,909 (run 127: 7,718)
================================== =================================

The hold left is on the ``meas_*`` inputs of ``u_carrier1`` and
``u_carrier5``, the latest partition pins at FF, where setup at SS is
short (the partition budgets document, section Hold on the carrier
inputs).

Detailed route
==============

The first attempt reached 8,651 and 866 markers and stopped at the start
of its third pass on DRT-1231 at
``u_spine/u_model_fit/a2_341[0][11]$_DFF_P_/SE``, the pin on which run
126's first attempt had stopped. The ECO's retry removed the wires of the
200 nets around that pin and ran the router again: 9,804, 1,631, 1,310,
886, 815, 784, 776, 764, 748, 748, 726 and 726 markers. Its last passes
took about 2 minutes each on nearly one thread and removed under 25
markers each, so the run was stopped after 1 h 56 min of detailed route
(peak 27.5 GB). Run 126, whose detailed route met no DRT-1231, routed
6,671 nets to 0 markers in 12 passes.

Both stalled retries (runs 127 and 128) stood near the marker count of
their first attempt's second pass (1,224 and 866). The retry had kept the
wires that the stopped attempt gave the changed nets; commit ``6485e67``
removes those too, so that the router starts again from the first
attempt's state. That has not been run.

Nothing of this run was saved: the ECO saves its database after its
detailed route, which did not end.
