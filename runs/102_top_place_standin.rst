..
   ===========================================================================
   102_top_place_standin.rst : first top placement on a small stand-in
   ===========================================================================

==================================
Run 102: first top placement
==================================

Setup
=====

The spine RTL as of this run was synthesized with the partition as a black
box, from a scratch abstract of 148.6 x 114.5 um (LEF and Liberty made in
the build folder, never committed). The die came out 349.1 x 479.5 um. The
flow ran through detailed placement with 4 threads in 22 min 38 s, of which
synthesis took about 7 min.

Results
=======

The table below gives the figures after detailed placement at SS.

============================== =================
Figure                         Value
============================== =================
Setup WNS                      -730 ps
Setup TNS                      -181,840 ps
Hold WNS (fast corner)         -8,434 ps
Hold violations                936
Standard cells                 84,293 (taps 11,598)
Standard-cell area             9,958 um2
Spine cells after synthesis    65,763
Scan flops                     8,486
============================== =================

Diagnosis
=========

The hold figure came from the flow SDC. The multicycle on ``scan_en`` and
``test_mode`` (setup 8, hold 7) was counted in periods of the capturing
clock, so for ``axi_clk`` registers the hold check stood at 8,750 ps.

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_spine/u_axi_regs/staged_rs[16]$_SDFFE_PN0P_
             8756.76   data required time
             -8434.40   slack (VIOLATED)

The setup figure is a path inside ``srt_model_fit`` of about 40 logic
levels from ``report_eligible`` in ``srt_moment_sum`` to ``round_sum``, with
a high-fanout select buffered across the column. That is a pipelining
matter of the RTL. The placement also showed two floorplan faults: the
clock divider was placed at the north edge next to ``clk`` instead of the
center, and about 20,600 spine cells spilled into the west and east edge
channels, because this stand-in's column (30.24 x 479.5 um) is too short
for 65,763 cells.

Fix
===

The multicycle now counts launch periods (``-start``), which puts the hold
check at the launch edge. Rechecked on this database, the worst hold slack
from ``scan_en`` is +22 ps to core registers and +156 ps to ``axi_clk``
registers. The floorplan now has inclusive regions for the clock divider
and the fit at the center of the column and for the AXI slave at its
north end. The next run uses the partition's real outline.

Not checked: scan chains (the common stitch script numbers chains from 0
only, so chains 16 and 17 stayed open), global routing and IR drop.
