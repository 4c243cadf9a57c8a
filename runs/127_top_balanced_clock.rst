..
   ===========================================================================
   127_top_balanced_clock.rst : routed ECO with balanced partition clocks
   ===========================================================================

=====================================================================
Run 127: routed ECO with balanced partition clocks, and its step count
=====================================================================

Run 121's routed database (top variant ``k3`` before its ECO, run 023's
corrected partition views) taken through the routed ECO again (variant
``k7``, 12 threads), after three changes to the ECO. The run did not
route and was stopped; repair trials on the same database then changed
how the clock step chooses its count, and run 128 takes the ECO again
with that choice.

Run 126's end
=============

The session ended while run 126's open-net stage was in its second
detailed pass. The ECO wrote its database only at its own end, so the
2 h 8 min of detailed routing before that stage were lost. Commit
``e00f1f5`` saves the routed database (``6_eco_routed.odb``) before the
open-net stage, which can start from it alone
(``ECO_OPEN_NETS_ODB=6_eco_routed.odb`` with
``flow/common/eco_open_nets.tcl``).

The same commit starts incremental global routing before the clock step
and the repair instead of after them. Started after the repair, it saw
only the nets of cells that legalization moved, and the nets of new cells
that stayed where the repair put them had no global route: the detailed
router left 196 of them open in run 123 and 380 in run 126.

Clock step
==========

Commit ``6994363`` balances the partition clock pins among themselves
before the register tree's delay is set (``FLW-0770`` to ``FLW-0776``).
On run 121's SPEF the pins arrived as below; each pin earlier than the
latest takes the count of BUFx4 steps ahead of its pin buffer that brings
it nearest the latest pin, averaged over SS and FF. One step measured
23.6 ps at SS and 13.7 ps at FF.

============== =============== =============== ===============
Pin            Before, SS / FF Steps           After, SS / FF
============== =============== =============== ===============
``u_carrier0`` 610.7 / 402.2   0               610.7 / 402.2
``u_carrier1`` 615.2 / 406.1   0               615.2 / 406.1
``u_carrier2`` 590.4 / 383.5   1               613.0 / 396.5
``u_carrier3`` 595.1 / 388.9   1               619.0 / 402.7
``u_carrier4`` 610.9 / 402.3   0               610.9 / 402.3
``u_carrier5`` 615.2 / 406.1   0               615.2 / 406.1
``u_carrier6`` 587.8 / 381.9   1               611.4 / 395.6
``u_carrier7`` 595.3 / 389.0   1               619.0 / 402.8
Spread         27.4 ps                         10.5 ps
============== =============== =============== ===============

The first attempt read 0.0 ps for the measuring step, because the
arrivals were read from a timing graph that the edit had left stale, and
stopped on the step's own check (``FLW-0773``); the arrivals are now read
after a timing update.

The register tree's count was still the one with the smallest skew over
the corners: five BUFx4 steps, which left -15.6 ps at SS and +18.8 ps at
FF (run 123 on the unbalanced pins: four steps, -3.3 and +25.9 ps).

Repair and detailed route
=========================

Before repair, setup read -94.5 ps (``u_fill_in``) and hold -54.9 ps
after the clock step. The repair resized 491 cells and left setup at
-19.6 ps on ``u_carrier2/meas_data[30]`` (TNS -2,424 ps), then added
2,089 hold buffers and left hold at +8.6 ps (margin 10 ps), on estimated
wires for the changed nets; 7,718 nets were marked to route again.

The detailed route's first attempt reached 10,482 and 1,224 markers and
stopped in its third pass on DRT-1231 at
``u_spine/u_axi_regs/g_carrier[6].recent_event[0][0]$_SDFF_PN0_/D``. The
ECO's retry removed the wires of 253 nets around that pin and ran the
router again: 11,819, 2,316, 1,894, 1,385, 1,322, 1,321, 1,308, 1,249,
1,237, 1,240, 1,235, 1,210 and 1,182 markers. The last passes took about
10 minutes each and removed about 25 markers each, so the run was stopped
after 3 h 0 min (peak 27.9 GB). The router writes its marker report only
at its end, so where the markers lay was not seen. Run 126, with 1,822
hold buffers and 6,671 nets, had routed to 0 markers in 12 passes.

Repair trials
=============

The same database was taken through the ECO up to its legalization and
stopped there (``ECO_STOP_BEFORE_ROUTE``, commit ``b5a3b64``; 2 threads,
about 7 minutes each), with the balanced pins and a set register tree
count (``ECO_REGISTER_STEPS``):

============= =============== ============== ============== ===========
Register      Skew, SS / FF   Setup after    Hold after     Hold
tree steps                    repair         repair         buffers
============= =============== ============== ============== ===========
3             +32.4 / +46.7   +1.0 ps        -17.2 ps       1,070
4             +8.4 / +32.7    +0.7 ps        -4.6 ps        1,405
5 (run 127)   -15.6 / +18.8   -19.6 ps       +8.6 ps        2,089
6             -39.5 / +4.8    -44.1 ps       +10.0 ps       2,241
============= =============== ============== ============== ===========

The skew's best count is thus not the repair's best. With three steps the
hold misses left are on the ``meas_data`` inputs of ``u_carrier1`` and
``u_carrier5``, the latest pins at FF, where setup at SS is short; with
five and six, setup is short on the inputs of ``u_carrier2`` and
``u_carrier6``. Commit ``b5a3b64`` judges every count from none to two
past the skew's best on the partitions' functional pins (inputs and
outputs, without clock, reset and test ports) before repair, and takes
the count with the smallest sum of hold misses (``FLW-0777``):

============= ================ ============ ============ =============
Register      Hold misses, sum Worst setup  Worst hold   Setup kept
tree steps                                               (see below)
============= ================ ============ ============ =============
0             102,846.1 ps     +96.6 ps     -63.6 ps     +36.7 ps
1             68,638.7 ps      +71.3 ps     -50.4 ps     +34.0 ps
2             38,254.6 ps      +45.9 ps     -37.2 ps     +31.3 ps
3             14,914.6 ps      +20.6 ps     -24.1 ps     +20.6 ps
4             3,122.9 ps       -4.7 ps      -29.6 ps     -4.7 ps
5             22,264.6 ps      -30.1 ps     -54.9 ps     -30.1 ps
6             65,325.7 ps      -55.4 ps     -80.3 ps     -55.4 ps
7             110,516.5 ps     -80.8 ps     -105.6 ps    -80.8 ps
============= ================ ============ ============ =============

"Setup kept" is the least setup that a pin keeps at SS once its hold miss
at FF is bought with delay that costs the step's SS-to-FF ratio (1.72) at
SS. A first form of the choice took the count with the most of it, which
grows to no steps at all and ignores the number of hold buffers; a
second took the smallest sum among counts that keep setup on every pin,
which gave three steps. Neither was used for a routed run. The sum alone
picks four, the trials' best.

The two corners cannot be balanced with BUFx4 steps: the partition
branch is mostly wire and arrives 1.53 times later at SS than at FF, the
spine's register tree 1.63 times. A delay with less of its share in cells
would bring the pins of ``u_carrier1`` and ``u_carrier5`` closer to the
others at FF; that was not tried.
