..
   ===========================================================================
   101_top_pdn_twice.rst : top power grid step that never ended
   ===========================================================================

==================================
Run 101: top power grid, pdngen twice
==================================

Cause
=====

The first top floorplan with the partition stand-in of 148.6 x 114.5 um
stopped in the power grid step. ``flow/kangri_srt/pdn.tcl`` ended with its
own ``pdngen`` and the bump site list, and the flow's ``pdn.tcl`` calls
``pdngen`` again after sourcing it. The log shows the grid inserted a
second time, and the step had not ended when its 1,700 s limit cut it off.

.. code-block:: text

   [INFO PDN-0001] Inserting grid: partitions - u_carrier7
   [INFO PDN-0001] Inserting grid: top
   make[2]: *** [/opt/orfs/flow/Makefile:424: do-2_4_floorplan_pdn] Terminated

Fix
===

``pdn.tcl`` now only defines the grid, and the bump sites are written by
``flow/kangri_srt/bump_sites.tcl`` in ``POST_PDN_TCL``, once the flow's own
``pdngen`` has built the straps.

============================== ============= =============
Figure                         Before        After
============================== ============= =============
Power grid step                over 1,700 s  14 s
Grids inserted                 twice         once
============================== ============= =============

The grid's connectivity and IR drop were not checked in this run.
