..
   ===========================================================================
   floorplan_top.rst : top floorplan and clocking plan
   ===========================================================================

==================================
Top floorplan and clocking
==================================

.. sectnum::

Design
======

The top ``kangri_srt`` holds the eight hardened carrier partitions in four
rows of pairs with the spine column between them. Row r (0 at the south)
has ``u_carrier<r>`` in R0 on the west and ``u_carrier<r+4>`` in MY on the
east, so both partitions of a row present their inner edge, with the spine
pins and the clock pin, to the spine. Carrier buses leave the west edge of
the die for carriers 0 to 3 and the east edge for carriers 4 to 7. The
spine logic (``srt_spine``) is flat and is placed in the spine column and
the channels. Signals route on M2 to M7, and the supply grid uses M6 to M9
above the partitions, which route up to M5.

The table below summarizes the floorplan for the abstract of 341.712 x
261.630 um (run 148). Every size follows the abstract, which the flow reads by query
(``flow/kangri_srt/floorplan_size.tcl``).

======================== ============================ ======================
Item                     Value                        Section
======================== ============================ ======================
Die                      735.264 x 1073.790 um        Outline
Partition origins        x 10.800 (R0), 382.752 (MY)  Outline
Spine column             30.240 um                    Spine column
Edge channels            10.800 um west and east      Channels
North, south channels    10.800 um, 4.320 um          Channels
Row channels             4.050 um                     Channels
Power grid               M6 to M9, bumps on M9        Power grid
Routing layers           M2 to M7 (clock M4 to M7)
======================== ============================ ======================

Outline
=======

The partitions sit on a grid of 0.432 um in x and 2.16 um in y. Both are
common multiples of the 0.054 um site and of the M4 and M5 track pitches,
and 2.16 um is also a multiple of the 0.27 um row, so every copy, mirrored
or not, keeps its M4 pins on the top's tracks. With W and H the partition's
width and height, the positions are derived as below, each rounded up to
its grid.

==================== ============================================ =========================
Quantity             Rule                                         Value (um)
==================== ============================================ =========================
West column x        edge channel                                 10.800
Spine column x       west x + W                                   352.512
East column x        spine x + spine width                        382.752
Die width            east x + W + edge channel                    735.264
Row 0 y              south channel                                4.320
Rows 1 to 3 y        row below + H + 2.16                         270.000, 535.680, 801.360
Die height           row 3 y + H + north channel                  1073.790
==================== ============================================ =========================

Rounding to the 2.16 um grid widens each channel between rows to 4.05 um.

The core is inset 1.08 um (four rows) from the die on every side, so that
the outer rails keep their vias to the straps.

Spine column
============

The spine column's width is set by its vertical wiring. The cut across the
column just below the center carries the wires below.

=================================== =========
Bus                                 Wires
=================================== =========
Row sums of rows 0 and 1            432
Model broadcast                     162
Committed settings                  96
Status of carriers 0 to 3           36
Resets, valid lines and scan        about 130
Total                               about 860
=================================== =========

M3, M5 and M7 give 27.8, 20.8 and 15.6 vertical tracks per um (pitches of
0.036, 0.048 and 0.064 um), 64 in all. About 60% of them can carry signals
once the supply straps, the vias to the horizontal layers and the cells'
pin access are taken, which leaves about 38 tracks per um. The 860 wires
therefore need at least 23 um. The column is 30.24 um wide (70 steps of
the 0.432 um grid), which leaves 30% for repeaters, detours and the spread
of the buses at the rows, because M7 over the partitions' inner edges is
not used for signals. The floorplan check fails a column under 23 um.

The center of the column, between rows 1 and 2, holds the central sum, the
fit, the broadcast root, the clock root and the divider. The AXI4-Lite
slave sits at the north end, next to its pins. Each row's slice of
``srt_moment_sum`` and its model repeater sit beside that row. The placer
puts the spine's cells by connectivity alone. Inclusive regions for the
center and the north end stopped detailed placement (DPL-0036), so the
clock root and the divider are placed with the clock tree, not by the
floorplan.

The placer keeps every spine cell, and every buffer that it adds on a
spine net, in the column: cells placed outside it are moved in at their
own height after global placement. The north, south and row channels
beside the partitions carry soft placement blockages, because global
placement otherwise filled the north channel with moment sum and fill-in
logic that the move then piled into the column's north end at 81% of its
area, where the global route overflowed (run 118). With the blockages the
column is filled to at most 62% of its area, at its center.

Channels
========

Every channel is at most 12 um wide, as the table below gives.

================= ========= =================================================
Channel           Width     Contents
================= ========= =================================================
West, east edges  10.800 um Port buffers of the carrier buses
North edge        10.800 um AXI4-Lite port buffers and the AXI slave's spill
South edge        4.320 um  Scan and test port buffers
Between rows      4.050 um  None, the 1.08 um row halo removes its rows
================= ========= =================================================

The rows of an edge channel are 8.64 um long between the core edge and the
partition's halo, and the tap script puts a tap cell at each end, so every
cell there is within the 30 um tap distance.

Pins
====

Each carrier port is placed on the die edge at the height of the partition
pin that it feeds or that drives it, so the path crosses the edge channel
straight on M4 through its port buffer. The other ports are spread from the
spine's center line, four M5 tracks (0.192 um) apart, as the table below
gives.

====== ======================================================================
Edge   Ports
====== ======================================================================
West   ``meas_*`` and ``tap_*`` of carriers 0 to 3, on M4
East   ``meas_*`` and ``tap_*`` of carriers 4 to 7, on M4
North  ``clk`` and ``rst_n`` at the center line, then the write channels to
       the west and ``axi_rst_n``, ``axi_phase`` and the read channels to the
       east, on M5
South  ``test_mode`` and ``scan_in`` to the west, ``scan_en`` and
       ``scan_out`` to the east, on M5
====== ======================================================================

Every port that switches gets one buffer at the pin in global placement.

Power grid
==========

The grid is written in ``flow/kangri_srt/pdn.tcl``. The table below gives
its layers.

====== ========= ========= ========= ========= =========================================
Layer  Width     Spacing   Pitch     Offset    Use
====== ========= ========= ========= ========= =========================================
M1     0.018 um            0.54 um   0         Followpins of the spine and channel rows
M2     0.018 um            0.54 um   0         Followpins, joined to M1 and M5
M5     0.120 um  0.072 um  5.40 um   0.300 um  Straps outside the partitions
M6     0.288 um  0.096 um  5.40 um   0.513 um  Straps across the partitions
M7     0.544 um  4.856 um  10.80 um  2.700 um  Straps
M8     1.600 um  10.90 um  25.00 um  6.250 um  Straps
M9     1.600 um  23.40 um  50.00 um  12.50 um  Straps, supply pins and bump sites
====== ========= ========= ========= ========= =========================================

The partitions' supply pins are their M5 straps. A macro grid joins them to
every M6 strap that crosses them, with only the M5 to M6 vias. The M6 to M7
vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um,
because pdngen's default arrays break the via spacing rules. M8 and M9
have no resistance in the platform, so the flow sets 8.4 and 8.9 mohm per
square (``flow/kangri_srt/setup.tcl``).

The bumps stand on the M9 straps every 50 um along each strap, VDD and VSS
staggered by 25 um, so each rail's bumps are 50 um apart. Each bump is
given to sign-off as three source points across its 16 um pad (at its
center and 6 um above and below). The power grid step writes them to
``bump_sites.toml`` in the run's results folder. The top's share of the
static drop is 2.5% at SS.

Clocks and constraints
======================

``clk`` enters on the north edge at the spine's center line, and two
structures hang from the pin. The partition branch is an H down the spine
column: a root buffer below the pin, a trunk to the midpoint between rows
1 and 2, a leg to the middle of each half and a stub to each row's pin
height, with BUFx12 repeaters at most 90 um apart and a BUFx12 beside each
partition clock pin. Every pin therefore sees the same wire and the same
buffers. The spine's registers hang on the flow's own tree.

After the tree is built, the tree step reads the spine's mean register
arrival at SS and the partition's insertion delay from its timing view. It
adds BUFx4 delay buffers, about 25 ps each at SS, at the root of the
register tree and of the partition branch and ahead of each pin buffer,
until every partition pin leads the spine's mean by that insertion delay.
The top is synthesized, placed, clocked and routed on the views of the
partition's clock tree stage (``make carrier-cts-abstract``), so that it
can be laid out while the partition routes; its final stage, its routed
ECO and sign-off read the routed partition's views, whose LEF has the same
outline, pins and blockages. On the routed wires, and with the routed
views' insertion delay, these delays no longer hold, so the routed ECO sets
them again on the routed database's own extraction before it repairs
anything (``flow/kangri_srt/clock_eco.tcl``). It first balances the
partition pins among themselves: each pin earlier than the latest takes
the count of BUFx4 steps ahead of its pin buffer that brings it nearest
the latest pin, averaged over SS and FF. It then delays the register
tree's root by BUFx4 steps. The count that leaves the smallest skew
between the partitions' registers (pin plus the view's insertion delay)
and the spine's register mean, worst over SS and FF, is not the one to
take: on run 121's database five steps gave that (-15.6 ps at SS, +18.8 ps
at FF), and the repair then left setup at -19.6 ps with 2,089 hold buffers,
which did not route (run 127). Every count up to two past that one is
judged instead by the sum of the hold misses on the partitions'
functional pins, and the count with the smallest sum is taken: four steps
there (+8.4 ps of skew at SS, +32.7 ps at FF), after which the repair left
setup at +0.7 ps and hold at -4.6 ps with 1,405 hold buffers. In run 127
the pins lay 27.4 ps apart before balancing and 10.5 ps after (four
steps).

The two corners cannot both reach zero with these steps. The partition
branch is mostly wire: its pins arrive at 614.3 ps at SS and 401.8 ps at
FF (run 127), 1.53 times, while the spine's register tree arrives 1.63
times later at SS than at FF (796.7 and 488.4 ps before the steps). A
BUFx4 step adds 23.8 ps at SS and 13.8 ps at FF, so each step moves the
SS skew 10 ps further than the FF skew. Skew towards the partitions
capturing late at FF costs hold on the ``meas_*`` inputs at FF, and the
hold delay that pays for it costs 1.7 times as much setup at SS.

Before the clock step, the routed ECO removes the hold buffers that the
top's own flow put between the die pins and the partitions' ``meas_*``
pins (``flow/kangri_srt/input_hold_eco.tcl``), because the partition now
holds those inputs itself (the partition budgets document, section Hold on
the carrier inputs). Its repair then adds back what the views still ask
for. On run 121's database with run 130's views that removed 1,737 buffers,
and the repair left setup at +1.03 ps and hold at -6.46 ps on the
``meas_data`` inputs of ``u_carrier1`` and ``u_carrier5`` at FF.

The divider's clock gate (``srt_clock_reset``) is sized from
``ICGx1_ASAP7_75t_L`` to ``ICGx4_ASAP7_75t_L`` and is fed from the register
tree node near it whose arrival, with the gate's own delay to its
registers, brings the AXI registers to the core registers' mean. Delay
buffers at its clock pin make up any remainder. ``axi_clk`` is a generated
clock on the gate's output pin, found by query. Its pulse is one core high phase, so it is declared with edges 1,
2 and 5 of ``core_clk``. Every ``axi_clk`` rising edge is a ``core_clk``
rising edge, so no crossing between the two needs an exception.

The constraints are ``constraints/kangri_srt.sdc`` for the flow and
``kangri_srt_func.sdc`` and ``kangri_srt_shift.sdc`` for sign-off, which
share ``kangri_srt_common.tcl``. The table below gives the modes.

====== ================================= =============================== ==========
Mode   Clocks                            Case analysis                   Use
====== ================================= =============================== ==========
flow   ``core_clk`` 1250 ps, ``axi_clk`` none                            Flow
func   ``core_clk`` 1250 ps, ``axi_clk`` ``test_mode`` 0, ``scan_en`` 0  Sign-off
shift  ``scan_clk`` 10000 ps             ``test_mode`` 1, ``scan_en`` 1  Sign-off
====== ================================= =============================== ==========

In the flow, ``test_mode`` and ``scan_en`` are free, so hold is repaired on
the shift paths. They have a 625 ps input delay with a multicycle of 8 for
setup and 7 for hold, counted in launching ``core_clk`` periods, because
they change only between shift cycles, which are eight core periods long.

Port budgets count from the mean clock arrival at the registers. The table
below gives the maximum delays outside the die. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

==================== ================ ============ =============
Ports                Clock            Input        Output
==================== ================ ============ =============
``meas_*``           core clock       810 ps
``tap_*``            core clock                    810 ps
``axi_phase``        core clock                    810 ps
``s_axi_*``          ``axi_clk``      1250 ps      1250 ps
``scan_*`` (func)    ``core_clk``     625 ps       625 ps
``scan_*`` (shift)   ``scan_clk``     5000 ps      5000 ps
``rst_n``,           none             1250 ps
``axi_rst_n``                         bound
==================== ================ ============ =============

Every minimum delay is 0 ps. The core clock is ``core_clk`` in the flow
and in func mode and ``scan_clk`` in shift mode, and the AXI ports use
``scan_clk`` in shift mode too.

``axi_phase`` is read outside by core-clock logic next to the equalizers,
like the tap outputs, so it gets the same 810 ps and leaves 440 ps for the
register to the pin. ``rst_n`` and ``axi_rst_n`` reach only the
first stages of their synchronizers, so they are bounded with
``set_max_delay -ignore_clock_latency`` and have no hold check.
Uncertainty is 40 ps for setup and 10 ps for hold, and cells and nets are
derated by 5% early and late.

Scan
====

The spine's flops become ``SDFH*`` scan flops after the floorplan
(``flow/common/scan_swap.tcl``), the synchronizer stages too, since they
have no clear. Chains 0 to 15 run through the partitions from the top's
``scan_in`` and ``scan_out`` ports. Chains 16 and 17 run through the spine's
own flops and are stitched by location after global placement.

Floorplan check
===============

``scripts/check_floorplan.py`` holds both placed levels and their settings
to the targets below (``make top-check``). It prints each check with its
figure and fails on any miss, an unreadable database included. The table
below lists its limits.

==================================== =================================================
Check                                Limit
==================================== =================================================
Partition starting utilization       53% +- 3 points (cells and macros over the core)
Partition aspect ratio               1.30 +- 0.05
Macro and partition channels         at most 12 um
Spine column                         at least 23 um
Pin edges                            as in the pin table of each level
Carrier pins lined up                within 0.5 um of the partition pin
Orientation                          macros R0, partitions R0 west and MY east
Scan                                 no plain flop left, chains balanced within one flop
Routing layers                       partition M5, top M7
==================================== =================================================
