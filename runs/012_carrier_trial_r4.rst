..
   ===========================================================================
   012_carrier_trial_r4.rst : partition trial through routing
   ===========================================================================

=================================================
Run 012: partition trial through the clock tree
=================================================

Setup
=====

``srt_carrier`` at commit ``1f5ee60`` (tap and moment units pipelined
deeper, Stokes mapping as in run 011) was built as flow variant ``r4``
through synthesis, floorplan, placement, clock tree and global route on 4
threads, and routed on 6. It served to try the later stages of the flow
while the Stokes mapping was reworked.

Result
======

The table below gives the figures at each stage (SS, 5% OCV, 40 ps setup
uncertainty).

=========================== ============== ===================================
Figure                      Value          Source
=========================== ============== ===================================
Synthesized cells           120,989        ``synth_stat.txt``
Placed WNS, ideal clock     -262.7 ps      ``3_detailed_place.rpt``
Placed TNS                  -194,506 ps    ``3_detailed_place.rpt``
Post-tree WNS after repair  -253.5 ps      ``4_1_cts.log``
Post-tree TNS after repair  -25,469 ps     ``4_1_cts.log``
Hold buffers                5,352          ``4_1_cts.log`` (RSZ-0032)
Global route overflow       0              ``5_1_grt.log``, M2 48.6% used
Pin access                  20 min         ``5_1_grt.log``
=========================== ============== ===================================

Diagnosis
=========

By unit, the placed misses were ``u_stokes_map`` -262.7 ps (162
endpoints) and the Kalman engine -31.8 ps (76 endpoints), once the paths
from ``scan_en`` were set aside. Those paths made most of the TNS: the
14,000-load scan enable tree missed a single-cycle 450 ps budget by up
to 130 ps::

   scan_en (in)                        802.4
   place23034/Y (BUFx3_ASAP7_75t_L)   1265.3
   u_meas_in/entry_r[17]/SE           1273.5   slack -130.4

The worst Stokes path runs from ``valid_pipe[2]`` through the shared
21 x 12 product, its carry chain and saturation into ``scaled_2``.

Fix
===

The Stokes mapping was rewritten with Booth rows in carry-save form and
its own ra multipliers (commit ``dc2c143``), and the flow SDC gives
``scan_en`` and ``test_mode`` the top's eight-cycle shift exception.
Run 013 is the partition with both.
