..
   ===========================================================================
   001_carrier_place.rst : first carrier placement and global route
   ===========================================================================

==============================================
Run 001: first carrier placement
==============================================

Setup
=====

The whole partition (``ENGINES`` = 1) was synthesized from the RTL as it
stood before the arithmetic units were narrowed, then taken through
floorplan, scan swap, placement, scan stitching, the clock tree and global
route in ``build/flow/srt_carrier`` (variant ``base``). The outline was
250.560 x 192.510 um, derived from this netlist at 53%. Placement was
timing-driven at a density of 0.65. The stages ran from ORFS directly on
3 threads, with the settings of ``flow/srt_carrier/config.mk``.

Two settings changed during the run. After placement the static ports
(``carrier_id``, ``test_mode``, ``scan_en``) were given an input delay of
0 ps instead of 800 ps, because ``carrier_id`` is tied at the top and the
800 ps made it the worst start point. The setup repair after the tree was
then bounded to 150 iterations, because the open-ended repair had run
40 minutes without gaining more than 30 ps.

Result
======

The table below gives the figures at each stage (SS, 5% derates, 40 ps setup
uncertainty).

================================ ============ ============ ============
Figure                           Placed       After tree   Global route
================================ ============ ============ ============
WNS                              -780 ps      -598 ps      -658 ps
TNS                              -361 ns      -69.3 ns     -93.7 ns
Worst hold slack                 9.6 ps       14.8 ps      -228 ps
Hold TNS                                                   -38.3 ns
Overflow                                                   0
Cells                            209,921
Design area                      26,349 um2   26,889 um2
================================ ============ ============ ============

Global route (M2 to M5) ended without overflow. The lines below are from
its congestion report.

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Overflow
   M2       1216697    611157      50.23%          0
   M3       1605687    615936      38.36%          0
   M4       1234847    247563      20.05%          0
   M5       1184696     49220       4.15%          0
   Total wirelength: 1190859 um, routed nets: 211184

The placed figures still carry the 800 ps budget on ``carrier_id``. The tree
has 1,140 buffers and reaches the registers at about 397 ps, the SRAM clock
gates at 218 ps. Hold repair after the tree added 5,583 buffers, mostly on
the stitched scan paths. The two chains hold 4,678 flops each.

Run times on 3 threads were 20 minutes for synthesis, 9 for the floorplan
(3.5 of them in the floorplan's setup repair), 51 for placement (25 in
timing-driven global placement), 37 for the tree with its repair (12 for
setup, 8 for hold) and 9.5 for global route.

Worst paths
===========

The misses come from RTL stages that are too deep for 1,250 ps. The table
below lists the worst families after the tree.

=========================================================== ======== =========
Family (start to end)                                       Worst    Cells
=========================================================== ======== =========
``u_tap_gen`` ``angle_sq_3`` to ``out_tap``                 -595 ps  48 ends
``carrier_id`` to ``u_moment_acc`` ``quadratic_1``,         -400 ps  96 ends
``linear_1``; ``u_model_eval`` ``r1c_1``, ``r2c_1``
``u_dispatch`` ``settle_result`` to ``u_tap_gen``           -368 ps  31 ends
``square_1``
``u_tap_gen`` ``square_1`` to ``angle_2`` to                -274 ps  16 ends
``angle_sq_3``
``u_stokes_map`` ``accept_data`` to ``stokes``, ``p*_re``   -185 ps  53 ends
and ``p*_im``; ``rs_2`` to ``high_3``, ``low_3``
=========================================================== ======== =========

In ``srt_tap_gen`` the last stage took the series for ``c`` and ``sf``, the
product ``t_k sf`` and the saturation in one cycle. In ``srt_moment_acc``
the first/next select of ``vq`` and ``p2q`` feeds the ``p2q xm`` product
and its final add in the same cycle (36 cells deep from ``x_tag``). Those
RTL units were rewritten after this netlist, so run 002 repeats the check on
the new RTL.

Hold at global route
====================

With routed parasitics the SRAM clocks arrive at up to 694 ps, against 218
to 400 ps at the registers, so the write paths into the SRAMs miss hold by
up to 228 ps. The placer put the clock gates of ``g_bank[1]`` up to 39 um
from their macros (the ``g_word[0]`` read gate at x = 111 um, its macro at
72.4 um), and each ICGx1 drives that wire alone. The next run places every
SRAM clock gate beside its macro's clock pin before the tree is built.

Not done
========

The ORFS global route stage was stopped in its pin access step, which had
covered 70,000 of about 250,000 instance groups after 15 minutes. Global
route was then run without pin access and without the incremental repair.
Detailed route, the abstract from the routed database and sign-off were not
run.
