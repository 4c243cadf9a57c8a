..
   ===========================================================================
   106_top_place_narrowed.rst : top placed on the narrowed partition
   ===========================================================================

==============================================
Run 106: top placed on the narrowed partition
==============================================

Setup
=====

``kangri_srt`` at commit ``287493c`` was synthesized with the partition as
a black box, floorplanned around the abstract of run 011 (LEF and SS
Liberty written from the partition's global placement, with only the slow
corner loaded and no port drivers), and placed on 4 threads. Timing is at
SS with 5% OCV and ideal clocks.

Result
======

The table below gives the placed figures.

=========================== ==================
Figure                      Value
=========================== ==================
Die                         297,845 um2
Standard cells              72,352 (8,479 um2)
Setup WNS                   -1,234 ps
Setup TNS                   -91,586 ps
Setup violations            194
Hold violations             136
=========================== ==================

The worst path of each group is below (``3_place.odb``, OpenSTA).

================================= ========== ===================================================
Group                             Slack (ps) Path
================================= ========== ===================================================
Register to register              -598.5     ``u_fill_in/constant[5]`` to ``u_fill_in/product_low[28]``
Partition output to top output    -1,234.0   ``u_carrier4/tap_bin[7]`` to ``tap_bin[39]``
AXI input to AXI output           -199.4     ``s_axi_wvalid`` to ``s_axi_wready``
Hold, top input to partition      -689.9     ``meas_data[570]`` to ``u_carrier7/meas_data[10]``
================================= ========== ===================================================

Diagnosis
=========

The carrier paths through the partitions use an abstract written before the
partition's clock tree, whose arcs carry the partition's unrepaired
internal paths and no insertion delay, so they say little about the final
budget split. The fill-in multiplier of the spine needs another pipeline
stage, and the AXI slave has a combinational path from ``s_axi_wvalid`` to
``s_axi_wready``, which the 1,250 ps budgets on both sides cannot hold:
the ready must come from a register. The rest of the spine meets timing
(the fit to read-data path has +300 ps).

Not run
=======

Clock tree, routing and sign-off of the top. The layout picture is
``runs/images/kangri_srt_placed.png``.
