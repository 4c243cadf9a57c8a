..
   ===========================================================================
   103_top_region_legalize.rst : nested spine regions stop legalization
   ===========================================================================

==================================
Run 103: spine regions and legalization
==================================

Cause
=====

The first run on the partition's real outline (250.56 x 192.51 um, die
552.96 x 797.31 um) had three inclusive regions in the spine column: a
20 um box for ``srt_clock_reset`` nested inside a 160 um box for
``srt_model_fit``, both at the center, and the AXI slave's region at the
north end. The box edges were 0.27 um rows off the row grid. Global
placement honoured the regions, and detailed placement then stopped on an
inverter of the AXI reset synchronizer, which global placement had left at
the top edge of the inner box.

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [ERROR DPL-0017] cannot place instance u_spine/u_clock_reset/u_axi_sync/_4_.

Fix
===

The clock divider, the synchronizers and the fit now share one region of
160 um at the center, so no region lies inside another, and every region
edge is rounded inward to the row grid.

============================== ============================= ==========================
Figure                         Before                        After
============================== ============================= ==========================
Regions at the center          2, nested                     1
Region edges                   off the row grid              on the row grid
Detailed placement             DPL-0017                      failed again, run 104
============================== ============================= ==========================

The first failure went away, but the shared region failed legalization in
turn (run 104).
