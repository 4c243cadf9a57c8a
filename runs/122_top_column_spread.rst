..
   ===========================================================================
   122_top_column_spread.rst : spine cells spread over the column
   ===========================================================================

=================================================
Run 122: spine cells spread over the column
=================================================

Run 121's detailed route spent 18 of its 28 passes on one patch of the
spine column's west edge, where placement had piled the cells that it
moved into the column (run 121). Commit ``5bfbcc5`` keeps that move and
then spreads the spine cells of each half of the column evenly: within
each 10 um band of height they keep their order in x and are spaced by
their widths across the half, before legalization
(``flow/kangri_srt/place.tcl``).

Variant ``k4`` took run 121's synthesis and floorplan unchanged (copied,
with their stamps) and was placed, given its tree (``make top-cts
TOP_VARIANT=k4 CARRIER_VARIANT=keep3``) and globally routed (the flow's
``do-5_1_grt`` with the same settings as ``make top-route``).

``scripts/column_density.py``, 2 x 40 um bins, the same rows as in run
121's record::

   utilization % of 2 x 40 um bins in .../k4/3_place.odb
      y \ x  204  206  208  210  212  214  216 ...  228  230  232  234
        380    0   48   77   61   59   61   61 ...   44   42   55   18
        340    0   47   69   55   59   61   57 ...   47   46   58   20
        300    0   53   78   62   63   61   60 ...   62   62   80   27
   highest bin: 80% at x 232, y 300 um

================================ ================= =================
Figure                           Run 121           Run 122
================================ ================= =================
Highest 2 x 40 um bin, placed    98%               80%
Average legalizer displacement   0.5 um            0.2 um
Spine register mean, SS          742.7 ps, then    740.6 ps, then
                                 784.8 ps with 2   807.1 ps with 3
                                 delay buffers     delay buffers
Partition clock pins, SS         502.5 to 502.6 ps 526.7 ps
                                 (target 498.2)    (target 520.5)
Hold buffers after the tree      6,026             6,434
Setup WNS after the tree         0.0 ps            0.0 ps
Worst hold after the tree        +8.65 ps          +9.44 ps
Global route overflow            0 (11.21%)        0 (11.03%)
Global route wire length         881,497 um        868,332 um
Setup WNS after route repair     +0.77 ps          +7.2 ps
Hold before route repair         -20.0 ps, 1,077   -37.7 ps, 1,198
                                 endpoints         endpoints (meas_data)
Hold after route repair          +10.0 ps          +8.5 ps (RSZ-0064),
                                                   29 min
================================ ================= =================

The spread removes the edge strips and shortens the wires, and setup
gains 6 ps on the global routes. The tree added a third delay buffer
before the spine's registers, so the partition clock pins sit 24 ps later
than in run 121, and the carrier input ports start their hold repair
37.7 ps short at FF against 20.0 ps. Run 121's ECO found hold on those
pins 60 ps worse on the extracted wires than on the global-route
estimate, so the routed ECO of this variant must be expected to meet a
larger hold repair there.

Run 122 was set to be detail routed after run 121's ECO, as
``make top-eco TOP_VARIANT=k4 CARRIER_VARIANT=keep3`` continues it; it
has no detailed route yet.
