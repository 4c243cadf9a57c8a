..
   ===========================================================================
   119_top_routed_views.rst : top to global route on the routed partition views
   ===========================================================================

==================================================================
Run 119: top to global route on the routed partition views
==================================================================

The top was built again from synthesis as variant ``route`` at commit
``57fc395``, now against run 020's routed partition views
(``make top-cts TOP_VARIANT=route CARRIER_VARIANT=outl``, then the flow's
global route stage alone), so that its detailed route can start from it.

The table below compares it with run 118's third pass, which used the
partition's views after its tree.

================================ ================= =================
Figure                           Run 118, pass 3   Run 119
================================ ================= =================
Partition views                  after the tree    routed
Partition insertion delay, SS    298.2 ps          330.3 ps
Spine register mean, SS          827.9 ps          851.3 ps
Hold buffers after the tree      6,205             12,336
Setup WNS after the tree         -0.2 ps           +2.4 ps
Global route overflow            0                 0 (11.4% of tracks)
Setup WNS after route repair     +2.8 ps           +2.1 ps
Hold after route repair          +10.0 ps, 1,035   +10.0 ps, 728
                                 more buffers      more buffers
================================ ================= =================

The routed views double the hold buffers after the tree. Their hold
requirements at the partition pins were not compared with the tree
views' in this run.

Not run
=======

Detailed route (about 3.3 hours and 28 GB on 8 threads in run 113, which
cannot run beside the partition's 33 GB route), final report, GDS and
sign-off.
