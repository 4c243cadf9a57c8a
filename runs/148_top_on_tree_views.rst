..
   ===========================================================================
   148_top_on_tree_views.rst : top on run 147's views, to the global route
   ===========================================================================

=====================================================
Run 148: top on the partition views of run 147
=====================================================

The top RTL of commit ``ecff0fb`` was synthesized, placed and clocked by
the committed top flow (variant ``v147``, 4 threads), on run 147's views
of the partition: the global placement's views for synthesis and
placement, and the tree stage's views (``4_cts``, one session a corner)
from the tree on. The LEF of both is the same file (full-outline
blockages, 107,137 bytes).

Floorplan and placement
=======================

The partition outline of run 147 gives a die of 735.264 x 1,073.790 um
(top floorplan document, Outline). Synthesis gave 56,396 cells with the
eight partitions as macros. Global placement ended at a weighted
congestion of 0.9917, and the design area is 723,928 um2 (92% with the
partitions). With ideal clocks on the placement estimate the fit's round
sum meets by 80.9 ps (run 146 on run 145's views: 116.4 ps).

Tree
====

.. code-block:: text

   [INFO FLW-0733] u_carrier0/clk at 758.6 ps against 757.0 ps.
   [INFO FLW-0742] AXI register mean 1136.3 ps against 1143.2 ps, 18 delay buffers in all.
   final | 15 | 39 | 18 | 0 | 0 | +0.0% | -141.685 | -56864.0 | -7916.1 | 122 | u_spine/u_moment_sum/pair_sum\[0\]\[49\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 7156 hold buffers.

The worst path after the tree starts at ``u_spine/u_axi_regs/carrier_mask[4]``
(``axi_clk``) and runs through four buffers of 47 to 204 ps each along
the spine column into the pair sum of row 0, 430 ps of wire on the
taller die. It is timed over two core cycles and misses by 141.9 ps on
the placement estimate.

Global route
============

.. code-block:: text

   Total         27805686       1658314            5.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1077583 um
   final | 134 | 1932 | 2 | 0 | 2 | +0.0% | -40.266 | -71901.5 | -14461.5 | 637 | u_carrier6/meas_data[25]
   final | 0 | 5023 | 0 | +0.1% | 10.002 | 0.000 | u_spine/u_fill_in/fill[1346]$_SDFFE_PN0P_/SI

=============================== ===================== ====================
Figure, SS, flow SDC            After the tree        Global route
=============================== ===================== ====================
Setup WNS                       -141.9 ps             -40.3 ps
Failing endpoints               122                   637
Worst endpoint                  ``pair_sum[0][49]``   ``u_carrier6/
                                                      meas_data[25]``
Hold                            met, 7,156 buffers    met at the 10 ps
                                                      margin, 5,023 more
Overflow                                              0
=============================== ===================== ====================

On the global routes the mask paths no longer lead; the worst endpoints
are the carrier inputs into the partition pins (-50.2 ps before the
repair), as in run 137.

The picture of the global route stage is
``images/kangri_srt_placed_148.png`` (``scripts/placement_image.tcl`` on
``5_1_grt.odb``).

Not done
========

The detailed route of this top waits for the partition's routed views,
and its timing on the tree views stands in for nothing that sign-off
reads. The stage's ``make`` was stopped by mistake while its OpenROAD
session went on; the session wrote ``5_1_grt.odb`` and its log normally.
