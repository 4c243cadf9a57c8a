   ===========================================================================
   143_split_innovation_place.rst : split innovation sum, placed and tree
   ===========================================================================

==========================================================
Run 143: partition with the split innovation sum, placed
==========================================================

The partition RTL of commit ``6ca7841`` (the innovation nu summed over two
cycles, SLVT allowed in repair) was synthesized and taken through the
committed flow to the clock tree (``make carrier-place``, 4 threads).

Synthesis and placement
=======================

.. code-block:: text

   Chip area for module '\srt_carrier': 43150
   Number of cells: 340247
   [INFO GPL-1005] Routability final weighted congestion: 1.179
   Design area 44058 um^2
   wns max -53.26
   tns max -690.1

============================== ================ ================
Figure at SS, placement        Run 142          Run 143
============================== ================ ================
WNS                            -246.2 ps        -53.3 ps
TNS                            -31.7 ns         -0.69 ns
Worst endpoint                 ``u_gain/nu_r``  ``scan_out[1]``
============================== ================ ================

The worst endpoint is now a scan output, timed in the flow's SDC with
``scan_en`` free, which the functional mode of sign-off holds at 0. No
endpoint of the gain unit is below -30 ps.

Clock tree stage
================

The setup repair took the failing endpoints from 522 to 29, the worst
-23.3 ps at ``scan_out[0]`` (TNS -89 ps), and swapped 2,043 cells to SLVT.
The carrier input hold steps of the clock stage placed 635, 226, 80 and
13 steps over four passes. Each step costs about 19 ps of setup at SS on
its input path, and the inputs kept about 11 ps of setup after them.

The hold repair then stalled on the SRAM write data pins (-24.6 ps with
its 20 ps and 25 ps margins). The stage was stopped and the repair
bounded at 1.5% buffers (commit ``24d4316``); the same bound at 2.5% had
stopped the first attempt with ``RSZ-0060`` after 8,597 buffers.

A second attempt of the tree stage with the bound was running when the
machine that held the run was replaced. Its database and logs were lost,
so its hold figures and the global route of this RTL were not read. The
placement picture is ``images/srt_carrier_placed_143.png``.
