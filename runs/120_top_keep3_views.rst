..
   ===========================================================================
   120_top_keep3_views.rst : top to global route on run 022's views
   ===========================================================================

==================================================
Run 120: top to global route on run 022's views
==================================================

Variant ``k3`` of the top took run 119's synthesis (the top's sources are
unchanged since its commit ``57fc395``) and was built again from the
floorplan, at commit ``22aaf29``, against views of run 022's partition
written before its routed ECO (the same ``flow/common/abstract.tcl``, one
session a corner, into ``abstract/keep3pre``):
``make top-cts`` and ``make top-route TOP_VARIANT=k3
CARRIER_VARIANT=keep3pre``. The views' LEF differs from run 020's only in
the extent of the routing obstructions, so the floorplan and placement
were made again. Its Liberty arcs differ from the ECO'd partition's by up
to 2.4 ps (run 023).

================================ ================= =================
Figure                           Run 119           Run 120
                                 (run 020 views)   (run 022 views)
================================ ================= =================
Partition insertion delay, SS    330.3 ps          286.4 ps
Spine register mean, SS          851.3 ps          808.4 ps
Partition clock pins, SS         507.0 to 507.1 ps 526.8 to 526.9 ps
                                 (target 511.4)    (target 522.0 ps)
Hold buffers after the tree      12,336            6,317
Setup WNS after the tree         +2.4 ps           0.0 ps
Worst hold after the tree        +9.4 ps           +9.3 ps
Global route overflow            0                 0 (11.2% of tracks)
Hold before route repair         -12.2 ps, 741     -41.9 ps, 1,057
                                 endpoints         endpoints (meas_data)
Setup WNS after route repair     +2.1 ps           +4.5 ps
Hold after route repair          +10.0 ps          +8.9 ps (RSZ-0064)
Route repair time                7 min             34 min
================================ ================= =================

With the placement estimate the carrier input ports met hold after the
tree. On the global routes they missed by up to 41.9 ps at FF, and the
hold repair on the routes took 34 minutes.

Detailed route: not finished
============================

The detailed route started beside the partition's ECO and was paused
while that ECO routed. After 35 minutes of running it was killed by the
kernel for memory (signal 9) while the partition's sign-off run and a
scan-shift simulation ran beside it. A second start was stopped by hand
after 10 minutes, when the partition's ECO had to be made again (run
023), since run 022's views would then no longer be the final ones.

The top is to be built again from the tree on run 023's views.
