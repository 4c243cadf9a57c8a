..
   ===========================================================================
   105_top_place_fullsize.rst : top placed on the partition's real outline
   ===========================================================================

==================================
Run 105: top placement, real outline
==================================

Setup
=====

The partition abstract was a LEF written from the partition's floorplan
database (250.56 x 192.51 um, its real pins and M5 supply straps) with a
scratch Liberty of fixed arcs (190 ps clock to output, 45 ps setup), both
made in the build folder and never committed. The die is 552.96 x 797.31
um with a 30.24 um spine column. The spine was synthesized from the RTL of
this run without regions (run 104). Floorplan and placement took 19 min
52 s with 4 threads, synthesis 6 min 40 s before them.

Results
=======

The table below gives the figures at SS with ideal clocks.

============================== ================ ================ ================
Figure                         Global place     After repair     Detailed place
============================== ================ ================ ================
Setup WNS                      -448 ps          -448 ps          -448 ps
Setup TNS                      -42,587 ps       -41,018 ps       -39,778 ps
Hold WNS (fast corner)         -1.9 ps          -1.9 ps          -1.9 ps
Hold violations                                 712              712
Standard cells                 74,318           74,341           74,341
Standard-cell area             8,412 um2        8,418 um2        8,418 um2
============================== ================ ================ ================

The worst path is an AXI input captured by a core-clock register. The
input arrives at 1,250 ps on ``axi_clk`` and the register captures on the
next ``core_clk`` edge, also at 1,250 ps, so no budget is left for the
logic inside.

.. code-block:: text

   Startpoint: s_axi_wvalid (input port clocked by axi_clk)
   Endpoint: u_spine/u_axi_regs/carrier_status[6][1]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
   -448.00   slack (VIOLATED)

The worst register to register path is -166 ps inside ``srt_fill_in``
(``total_moment[0]`` to ``total_table[2][24]``). ``core_clk`` reaches 706
MHz and ``axi_clk`` 365 MHz on these figures.

The floorplan check passed every item on this database and on the
partition's placed database, with the spine chains not stitched.

Open
====

The AXI to core path needs the RTL to capture AXI inputs on ``axi_clk``
first, or a core register enabled only at ``axi_clk`` edges with a
multicycle of 2 that states it. Scan chains 16 and 17 are not stitched,
because the common stitch script numbers chains from 0. Hold, global
routing, IR drop and the clock tree were not run. The partition arcs are
a stand-in, so every port path into a partition is an estimate.
