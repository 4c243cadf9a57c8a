..
   ===========================================================================
   121_top_keep3_routed.rst : top routed on run 023's views, and its ECO
   ===========================================================================

==========================================================
Run 121: top routed on run 023's views, and its routed ECO
==========================================================

Variant ``k3`` of the top took run 119's synthesis again and was built
from the floorplan against run 023's partition views (``abstract/keep3``:
run 022 after its routed ECO, one OpenROAD session a corner):
``make top-route`` and then ``make top-eco TOP_VARIANT=k3
CARRIER_VARIANT=keep3``, from the tree at commit ``e193821``.

Tree and global route
=====================

================================ ================= =================
Figure                           Run 120           Run 121
                                 (run 022 views)   (run 023 views)
================================ ================= =================
Partition insertion delay, SS    286.4 ps          286.6 ps
Spine register mean, SS          808.4 ps          784.8 ps (2 delay
                                                   buffers)
Partition clock pins, SS         526.8 to 526.9 ps 502.5 to 502.6 ps
                                                   (target 498.2 ps)
Hold buffers after the tree      6,317             6,026
Setup WNS after the tree         0.0 ps            0.0 ps
Worst hold after the tree        +9.3 ps           +8.65 ps
Global route overflow            0                 0 (11.2% of tracks)
Hold before route repair         -41.9 ps, 1,057   -20.0 ps, 1,077
                                 endpoints         endpoints (meas_data,
                                                   meas_bin)
Setup WNS after route repair     +4.5 ps           +0.77 ps
Hold after route repair          +8.9 ps           +10.0 ps, 2,085 more
                                                   buffers (21 min)
================================ ================= =================

Detailed route
==============

The detailed route ended with 0 violations after 28 passes, in 3 h 38 min
on 8 threads with a peak of 22.9 GB (run 119: 17 passes, 1 h 56 min).
The markers fell from 24,014 after the first pass to 174 after the tenth;
from then on every marker lay in one patch of 5 x 26 um on the spine
column's west edge (x 208 to 213 um, y 383 to 409 um, nets of
``u_spine/u_fill_in``), and each pass took about 10 minutes on little
more than one thread:

   24014 7978 6055 1738 1045 846 678 444 401 383 174 174 165 159
   128 116 100 100 53 40 29 14 11 10 10 10 10 0

``scripts/column_density.py`` on the placed database (2 x 40 um bins,
excerpt) shows the cause: the spine cells that global placement had left
outside the column were set on its edges (``flow/kangri_srt/place.tcl``),
and after legalization the two 4 um strips along the edges held 95 to 98%
while the middle held 40 to 50%::

   utilization % of 2 x 40 um bins in .../k3/3_place.odb
      y \ x  204  206  208  210  212  214  216 ...  228  230  232  234
        380    0   58   98   91   55   43   43 ...   43   45   55   16
        340    0   59   98   81   50   42   44 ...   47   47   62   20
        300    5   61   98   88   59   43   45 ...   64   82   95   36
   highest bin: 98% at x 208, y 300 um

Run 122 spreads those cells over the column.

Routed ECO on the extracted parasitics
======================================

``flow/common/eco.tcl`` read the routed database's own SPEF at each
corner (``6_eco.log``):

================================ ==================== ====================
Figure                           Before repair        After repair, before
                                                      routing
================================ ==================== ====================
Setup WNS, worst corner          -94.5 ps, 54         +0.16 ps
                                 endpoints
                                 (``u_fill_in/
                                 total_table``)
Setup TNS                        -1,313 ps            0
Hold WNS, worst corner           -50.6 ps, 2,628      -9.98 ps (RSZ-0064:
                                 endpoints            not all repaired
                                 (``u_carrier4/       within the margin)
                                 model_data[82]``)
Slew misses                      29                   0
================================ ==================== ====================

The repair added 13 buffers for slew and load, resized 24 cells, swapped
the pins of 8 and added 1,867 hold buffers; 9,256 nets lost their wires
to be routed again. On the global-route estimate the same database had
read setup +0.77 ps and hold +10.0 ps: the extracted wires cost 95 ps of
setup in the fill-in store and 60 ps of hold at the partitions' input
pins (``model_data``, ``meas_data``). The remaining hold misses lie on
those pins at the fast corner.

Where the hold goes on the extracted wires
==========================================

An OpenROAD session on the saved routed database with its SPEF read at
each corner (``report_checks -path_delay min -format
full_clock_expanded`` through ``u_carrier4/model_data[82]`` and
``u_carrier5/meas_data[62]``) gives the clock arrivals below.

=================================== ============ ============
Arrival                             SS           FF
=================================== ============ ============
Spine launch register clock pin     721.1 ps     442.3 ps
``u_carrier4/clk``                  645.3 ps     424.9 ps
Partition pin hold time (Liberty)   150.0 ps     106.0 ps
Hold slack at ``model_data[82]``    +12.5 ps     -50.6 ps
Hold slack at ``meas_data[62]``     +7.6 ps      -44.4 ps
=================================== ============ ============

The tree stage placed the partition clock pins at 502.6 ps at SS on its
estimate, against a target of 498.2 ps; on the extracted wires they arrive
at 645.3 ps, 143 ps later. The partition tree is mostly long wire (each
trunk stage 37 to 69 ps at FF, with input slews up to 111 ps). The
same session on the same routed database with the flow's placement
estimate instead of the SPEF puts ``u_carrier4/clk`` at 531.6 ps (SS) and
324.9 ps (FF) and the spine register at 727.6 and 439.4 ps: the estimate
that the tree stage balances on undercounts the partition tree's wires by
114 ps at SS and 100 ps at FF, and the spine's register tree by less than
7 ps. The trunk nets are routed mostly on M5, the layer whose RC the
estimate takes for clock wires (``partition_clock_trunk_4``: 131 of
203 um on M5, 27 on M4, 22 each on M6 and M7), and ``report_net`` at SS
compares the two parasitics on the trunk nets:

=============================== ============ ============ ============
Net                             Pin distance Estimate     SPEF (routed
                                                          length)
=============================== ============ ============ ============
``partition_clock_trunk_3_net`` 78 um        13.4 fF      29.3 fF
                                                          (137 um)
``partition_clock_trunk_4_net`` 153 um       26.4 fF      39.5 fF
                                                          (203 um)
=============================== ============ ============ ============

The routed trunk runs 1.3 to 1.8 times the estimate's length, through M4,
M6 and M7 detours in the column, and carries 13 to 25% more capacitance
per micron than the M5 figure of the estimate. The resistance was not
compared. The spine's register tree is mostly cells (twelve delay buffers and ten buffer levels). From SS to
FF the spine's registers gain 279 ps and the partition pins 220 ps. The
partitions' capture clock, pin arrival plus the hold time of their
Liberty, therefore trails the spine by 74 ps at SS and by 89 ps at FF,
which the hold repair has to make up on every port path into the
partitions. Balancing the partition tree on wire delays that match the
extraction (its own wire RC for the tree stage, or a clock ECO on the
SPEF), and shorter buffered trunk stages, would address the cause rather
than the symptom; neither has been tried.

Not finished at this record
==========================

The ECO's detailed route was running when this record was written: its
markers after each pass were 9,501, 1,153, 608, 216, 133, 103, 79 and
62, at about 24 GB. No sign-off run has been made on
run 121, with or without its ECO.

The picture ``runs/images/kangri_srt_routed.png`` showed run 121 before
its ECO (``scripts/layout_image.py`` on its ``6_final.gds``) until run
123 replaced it. This ECO was run again, with a clock step, as run 123.
