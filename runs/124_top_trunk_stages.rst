..
   ===========================================================================
   124_top_trunk_stages.rst : partition trunk in 45 um stages (rejected)
   ===========================================================================

======================================================
Run 124: partition trunk in 45 um stages (rejected)
======================================================

On run 121's SPEF the partition trunk's stages took 54 to 98 ps where the
placement estimate gave about 50 ps, and the partition pins arrived
114 ps later than the estimate (run 121). Commit ``6de41d9`` halved the
trunk's stages to at most 45 um, on the reasoning that a shorter stage
has about a quarter of the wire delay, so the estimate's error on it
would shrink. Variant ``k5`` took run 122's placement (variant ``k4``,
copied with its stamps), was given its tree (``make top-cts
TOP_VARIANT=k5 CARRIER_VARIANT=keep3``) and routed globally (the flow's
``do-5_1_grt``). The partition clock arrival at ``u_carrier4/clk`` was
then read on the database after global route, once on the placement
estimate and once on a global route made again in the same session
(``estimate_parasitics -global_routing``).

================================ ================= =================
Figure                           Run 122 (90 um)   Run 124 (45 um)
================================ ================= =================
Trunk stage on the estimate, SS  50 ps (run 121)   36 ps
Spine register mean, SS          807.1 ps          879.5 ps
                                 (3 delay buffers) (6 delay buffers)
Partition clock pins, SS         526.7 ps          597.3 to 597.4 ps
                                 (target 520.5)    (target 592.9)
Hold buffers after the tree      6,434             8,251
Global route overflow            0 (11.03%)        0 (11.07%)
Global route wire length         868,332 um        871,344 um
Hold before route repair         -37.7 ps          -20.6 ps
                                                   (1,075 endpoints)
Setup after route repair         +7.2 ps           +3.4 ps
Hold after route repair          +8.5 ps           +10.0 ps, 2,131
                                                   buffers
================================ ================= =================

``u_carrier4/clk`` on the database after global route:

================== ================= ================= ===========
Variant            Placement         Global route      Difference
                   estimate, SS / FF estimate, SS / FF SS / FF
================== ================= ================= ===========
``k3`` (run 121)   531.6 / 324.9 ps  589.0 / 371.8 ps  +57.4 /
                                                       +46.9 ps
``k5`` (run 124)   632.3 / 378.6 ps  690.6 / 422.2 ps  +58.3 /
                                                       +43.6 ps
================== ================= ================= ===========

A 45 um stage still takes 36 ps, so the BUFx12's own delay, not the wire,
dominates a stage: halving the stages made the branch 71 ps longer, the
spine's registers were delayed to match, and the global routes put the
pins as much later than the estimate as before. The largest single
difference in ``k5`` is the stage that splits the branch up and down the
column (``partition_clock_trunk_7``: 39.7 ps on the estimate, 63.8 ps on
the global routes). The change was reverted to 90 um stages; the
difference between the estimate and the routed wires is left to the
routed ECO's clock step (run 123). ``k5`` is not routed further.
