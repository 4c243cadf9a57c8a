..
   ===========================================================================
   104_top_region_overflow.rst : spine regions dropped after legalization
   ===========================================================================

==================================
Run 104: spine regions dropped
==================================

Cause
=====

With one region of 30.24 x 160 um at the center for ``srt_clock_reset`` and
``srt_model_fit`` and one at the north end for ``srt_axi_regs``, global
placement and the timing repair after it completed, and detailed placement
then failed on cells of the fit. Timing repair had added buffers to the
fit's group that could not be legalized within the placer's reach of 100
rows from their global positions.

.. code-block:: text

   [INFO DPL-0035]  u_spine/u_model_fit/place17999
   [INFO DPL-0035] message limit (1000) reached. This message will no longer print.
   [ERROR DPL-0036] Detailed placement failed.

The table below gives the figures at SS before legalization (partition
outline 250.56 x 192.51 um, spine as synthesized in this run).

============================== ================ ================
Figure                         Global place     After repair
============================== ================ ================
Setup WNS                      -1,891 ps        -1,155 ps
Setup TNS                      -878,342 ps      -395,659 ps
Hold WNS (fast corner)         -1.9 ps          -1.9 ps
Standard cells                 76,544           80,430
Standard-cell area             8,623 um2        9,557 um2
============================== ================ ================

Fix
===

The regions were removed from ``flow/kangri_srt/floorplan.tcl``, and the
spine is placed by connectivity alone (run 105). Placing the clock root
and the fit at the center needs either a larger region with the repair
buffers kept in it, or the H-tree's own buffers at the root, which come with
the clock tree step. Neither was tried.
