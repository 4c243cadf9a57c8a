..
   ===========================================================================
   013_carrier_routed.rst : partition on the reworked Stokes mapping, routed
   ===========================================================================

===============================================================
Run 013: partition with the reworked Stokes mapping, routed
===============================================================

Setup
=====

``srt_carrier`` at commit ``dc2c143`` (Stokes mapping in carry-save form,
scan enable on the eight-cycle exception in the flow SDC) was built as
flow variant ``base`` by ``make carrier-route`` and ``make carrier-final``:
synthesis, floorplan, placement and the tree on 4 threads, detailed
routing on 8, then the final report with OpenRCX and the GDS.

Result
======

The table below gives the figures at each stage (SS, 5% OCV, 40 ps setup
uncertainty, OpenROAD's own timing).

============================ ============== ===================================
Figure                       Value          Source
============================ ============== ===================================
Synthesized cells            114,701        ``synth_stat.txt`` (15,526 um2)
Placed WNS, ideal clock      +5.8 ps        ``3_detailed_place.rpt``
Placed utilization           51%            ``3_5_place_dp.log``
Post-tree WNS after repair   -9.3 ps        ``4_1_cts.log``, TNS -191 ps
Post-tree hold               +14.7 ps       5,866 hold buffers
Global route overflow        0              M2 46.7%, M3 37.7% used
Global route WNS             -69.9 ps       ``5_global_route.rpt``, 370 hold misses
Detailed route               0 violations   7,422 s on 8 threads, 34 GB peak
Final WNS (OpenRCX)          -69.4 ps       ``6_finish.rpt``, TNS -5,411 ps
Final hold misses            263            ``6_finish.rpt``
Final cell area              16,638 um2     53% utilization
Flow IR drop estimate        3.86%          ``6_report.log``, sources on every strap
============================ ============== ===================================

The tree's mean insertion delay is 353 ps at SS and 206 ps at FF, with 38
and 16 ps of skew, and the 620 port registers lie within 6.6 ps of the
mean (``scripts/check_clock.py`` on ``4_cts.odb``). The SRAM clock pins see
up to 233 ps of slew behind ICGx1 gates at SS.

Diagnosis
=========

Setup closed at placement and within 10 ps after the tree, and lost about
60 ps to the routed parasitics, spread over the engine and the model
evaluation. Hold misses come back with the extracted wires.

Fix
===

``flow/common/eco.tcl`` repairs setup and hold on the routed database with
the final extraction and sizes the SRAM clock gates to ICGx4. Its first
trial (variant ``baseeco``) resized the 12 gates and then stopped in
repair, because a database read from disk has no global routes::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin ... found route to 2 pins, expected 24

The script now builds the global routes first (commit ``04d3efb``). The
second trial was stopped unfinished to leave memory to the sign-off run,
so the ECO has not yet completed on this layout. The sign-off run on the
layout before the ECO is run 014.
