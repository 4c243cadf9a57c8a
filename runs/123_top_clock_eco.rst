..
   ===========================================================================
   123_top_clock_eco.rst : run 121's routed ECO with the clock step
   ===========================================================================

=================================================
Run 123: run 121's routed ECO with the clock step
=================================================

Run 121's routed ECO ended with its session before its detailed route
finished. It was run again from run 121's saved routed database (variant
``k3`` on run 023's partition views), with a new first step
(``flow/kangri_srt/clock_eco.tcl``, commits ``6de41d9`` and ``4400e83``):
the skew between the partitions' registers and the spine's register mean
is measured on the routed SPEF at every corner, and the spine's register
tree is delayed at its root by the count of BUFx4 steps that leaves the
smallest skew over the corners. The recipe of ``make top-eco`` was run
directly (``ECO_PARASITICS=spef``, 200 setup iterations, hold margin
10 ps), because make would have placed ``k3`` again: ``place.tcl``
changed after ``k3`` was placed (commit ``5bfbcc5``).

Clock step
==========

The skew is the partition pins' mean arrival plus the partition view's
clock insertion delay (the mean of its min and max clock tree path arcs)
less the mean arrival at the spine's registers, which is what the tree
stage balances on the placement estimate (``FLW-0764``):

=========== ============== ========= ============== ==========
Corner      Partition pins Insertion Spine register Skew
                                     mean
=========== ============== ========= ============== ==========
SS, before  602.6 ps       286.6 ps  796.7 ps       +92.5 ps
FF, before  395.0 ps       175.1 ps  488.4 ps       +81.6 ps
SS, after   602.6 ps       286.6 ps  892.5 ps       -3.3 ps
FF, after   395.0 ps       175.1 ps  544.1 ps       +25.9 ps
=========== ============== ========= ============== ==========

One BUFx4 step measured 23.9 ps at SS and 13.9 ps at FF, and four steps
leave at most 26.2 ps. A BUFx4 gains a smaller share of its delay from SS
to FF than the partition's wire-heavy branch does, so no count of these
steps brings both corners within 20 ps.

The first trial put the measuring step on the clock port's own net. An
edited net loses its SPEF parasitics, and that net is long enough that
the spine's mean moved by +3.8 ps at SS and -5.2 ps at FF, and the step
stopped on its own check (``FLW-0766``). The steps now go in below the
tree stage's first delay buffer, on a net of one short hop. The second
trial ran the step at the ECO's global level, replaced the ECO's record
of cell positions, and the ECO then unlocked every cell and marked 66,246
nets to route again; it was stopped before its detailed route went far,
and the step now runs inside a procedure.

Repair
======

================================== ================= =================
Figure                             Run 121's ECO     Run 123
                                   (no clock step)
================================== ================= =================
Setup before repair, SPEF          -94.5 ps          -94.5 ps
                                   (``u_fill_in``)
Hold before repair, SPEF           -50.6 ps          -23.9 ps after the
                                   (partition input  clock step
                                   pins)
Hold endpoints found by the repair 2,628             769 (worst at
                                                     ``u_moment_sum``
                                                     report registers)
Hold buffers                       1,867             658
Setup after repair, before routing +0.16 ps          +0.03 ps
Hold after repair, before routing  -9.98 ps          +8.19 ps
                                   (RSZ-0064)        (RSZ-0064)
Cells legalized                    2,457             698
Nets routed again                  9,256             2,635
================================== ================= =================

Run 121's ECO was first run again without the clock step in this session,
with 50 setup iterations instead of the 200 that ``make top-eco`` passes
to the top; it left -2.16 ps of setup and 2,426 hold buffers and was
stopped for the clock step.

Detailed route
==============

The ECO's detailed route connected the 2,635 nets in 7 passes (markers
6,239, 653, 421, 88, 61, 61, 0), in 1 h 24 min on 8 threads with a peak
of 26.3 GB; run 121's ECO had 62 markers left after 8 passes of 9,256
nets when its session ended.

Open nets
=========

The sign-off subset run on this database failed ``parasitics``: 196 of
66,246 loaded nets had no parasitics. Each of them connects a cell that
the ECO created, one missing from the routed database it started from
(``net23056``, ``u_spine/u_moment_sum/net23066``,
``net23222`` between the new ``hold23234`` and the earlier
``hold16893``, and so on), and they had no wires in the database. The
detailed router connects only nets with a global route. The ECO routes
globally before its repair, and afterwards incrementally only what
changes after ``global_route -start_incremental``, which is legalization;
a new cell that legalization left where the repair put it gave its nets
no global route. Commit ``860d9e8`` adds a step after the ECO's detailed
route (``flow/common/open_nets.tcl``) that finds every net with two or
more pins and no wires, routes globally again and runs the detailed
router, which keeps the nets that have wires, and stops if a net is still
open. ``flow/common/eco_open_nets.tcl`` runs that step on the database
this ECO wrote.

The stage routed globally again and ran the detailed router: markers 175,
55, 46, 5, 5 and 0 after six passes, in 42 min on 8 threads with a peak
of 23.4 GB, and then found no open net (``FLW-0822``). The database was
then reported and streamed again (``do-6_report``, ``do-gds``).

The picture ``runs/images/kangri_srt_routed.png`` shows run 123 after its
ECO and open-net stage (``scripts/layout_image.py`` on its
``6_final.gds``).

Sign-off
========

``signoff run signoff/kangri_srt.toml -D variant=k3 -D carrier=keep3
-j 12 --record``, the whole run, on the database after the open-net
stage, ends SIGNOFF FAIL: 19 checks pass, the one failure is ``record``,
and every open check is listed (excerpts; the run's report is
``build/signoff/kangri_srt``):

============== ========================================================
Check          Result
============== ========================================================
parasitics     pass, 3 of 3 (the run before the open-net stage: 196
               nets without parasitics)
slack          open, 39 of 42: setup -35.3 ps at SS in the functional
               mode, ``u_fill_in/total_moment[2]`` to
               ``total_table[3][25]`` (13 endpoints, 171 ps in all); hold
               -5.9 ps at FF in the functional mode and -5.6 ps in
               shift, ``meas_data[462]`` to ``u_carrier5/meas_data[62]``
               (185 and 174 endpoints); SS and TT hold met
electrical     open, 3 of 13: 3 pins over the 320 ps slew limit at SS
               (``place11780/A`` 0.528 ns, ``wire23071/Y`` 0.514 ns), 2
               at TT; ``wire23071/Y``, a buffer the ECO's repair added,
               drives 27.0 fF against 23.04 fF at every corner
lvs            pass, 7 of 7
routing        pass, 6 of 6
drc            pass, 3 of 3, in 7,042 s on 12 cores; the deck ran on 567
               of the die's 2,835 windows, and 260,516 markers in 18 rules
               that stock blocks break too were not judged
goals          pass, 2 of 2
levels         open: run 023's own whole run ends SIGNOFF OPEN
record         fail: nothing failed under the pending row for the
               missing record, which this run's ``--record`` wrote; the
               row is removed
equiv, rtl     pass
clocks, sdc,   pass
constrained,
exceptions
bench, gatesim open: the second-order runs (listed)
coverage,      open: not judged, they stop at the second-order runs
mutants        (listed)
power, ir      open: stop on the SRAM's power setting at the top (listed)
size           open: 47,363 spine cells against 42,000 (listed)
============== ========================================================

The ECO's repair read +0.03 ps of setup, +8.19 ps of hold and no slew
miss before its detailed route, judging the nets it changed on estimated
wires, and the routed result misses by the figures above; a second pass
on run 123's own SPEF would see them.

Flat timing
===========

``scripts/flat_timing.sh --signoff`` on the sign-off run's netlists and
SPEF of run 123 and run 023 (``build/checks-123/flat_timing``):

=============================== ============ ============ ============
Figure                          SS func      SS shift     FF func
=============================== ============ ============ ============
Worst setup                     -35.3 ps     +1,245.1 ps  +177.9 ps
Worst hold                      -72.6 ps     -72.6 ps     -41.1 ps
Boundary setup                  +9.5 ps      +4,218.8 ps  +177.9 ps
Boundary hold                   -72.6 ps     -72.6 ps     -41.1 ps
Partition clock offset (limit   -4.6 to      -4.6 to      +0.6 to
20 ps)                          -31.9 ps     -32.0 ps     +24.9 ps
Port groups over their budgets  24           38           31
=============================== ============ ============ ============

The worst hold is on the partitions' outputs into the spine: from
``u_carrier2`` -72.6 ps, ``u_carrier1`` -52.8 ps (``mom_data[201]`` to
``u_moment_sum/report[1][9]``), every partition between -20.5 and
-72.6 ps. On the partition's views OpenROAD reads that path at +14.7 ps
and sign-off at SS finds no hold miss, because the view's output arc
(391.9 ps from ``clk`` to ``mom_data[201]``) carries the partition's
largest clock tree latency (``max_clock_tree_path`` 312.2 ps at SS,
191.6 ps at FF) where the flat path takes the smallest (the view's
``min_clock_tree_path``: 261.0 ps at SS, 158.5 ps at FF): flat, the same
path takes 340.2 ps from the partition's clock pin. The views are thus
hold-optimistic on every partition output by about 51 ps at SS and 33 ps
at FF, and neither the ECO's repair nor sign-off sees it. The clock
step made it worse: it delayed the spine's registers by 96 ps at SS,
which the inputs into the partitions needed and the outputs from them
lose; run 119's flat run at SS in the functional mode, with no clock
step and run 020's partition, read the outputs' hold between -7.0 and
+55.0 ps. An early derate of 0.86 on the
partitions' cell arcs (a probe on this database) moved the path to
-27.3 ps, short of the flat -52.8 ps.

The flat shift mode at FF reads the same output hold (-41.1 ps), setup
+1,248.1 ps, partition clocks +0.7 to +25.0 ps, and 45 port groups over
their budgets. Each of the four sessions fails, so the script fails.

Second ECO pass (not finished at this record)
=============================================

A second ECO pass (variant ``k3e``) starts from run 123's database after
the open-net stage and judges on run 123's own SPEF. Its first attempt
stopped in the clock step, which named its measuring buffer after one the
first pass had made (``invalid command name "NULL"``); commit ``e7ba283``
counts the names on. The second attempt measured the skew at -6.4 ps (SS)
and +23.9 ps (FF), found that no step improves it, and took its measuring
buffer out again (-6.1 and +24.0 ps after). Its repair before routing, on
estimated wires for the nets it changes: setup -35.3 to +0.06 ps, 2
buffers for slew, 13 cells resized, 7 pin swaps and 86 hold buffers
(+9.53 ps). Its detailed route was running when this record was written;
it repairs on the partition views, so it cannot see the flat hold on the
partition outputs.
