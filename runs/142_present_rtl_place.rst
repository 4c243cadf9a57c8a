..
   ===========================================================================
   142_present_rtl_place.rst : present RTL placed, tree stage stopped
   ===========================================================================

======================================================
Run 142: present partition RTL, placement and tree
======================================================

The partition RTL of commit ``39b6277`` (the gain unit's timing commit and
the fix of its latches, run 141's synthesis, 339,503 cells) was taken
through the committed flow from the floorplan (``make carrier-place``,
4 threads, commit ``5b1e36b``).

Placement
=========

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 1.1746
   [INFO GPL-1014] Final placement area: 47114.53 (+6.88%)
   Took 1361 seconds: global_placement -density 0.65 ...
   Design area 44466 um^2 52% utilization.
   tns max -31709.52
   wns max -246.21

The failing endpoints after placement, grouped by register (a script on
``3_place.odb`` with the placement estimate, not committed):

============================================ ========== ============
Registers                                    Endpoints  Worst (ps)
============================================ ========== ============
``u_gain/nu_r``                              20         -246.2
``u_gain/det_raw_r``                         13         -121.5
``u_gain/triple_r``                          44         -119.6
``u_gain/update_r``                          75         -112.9
``u_gain/gain_total_r``                      27         -111.6
``u_gain/c_r``, ``sn_r``, ``pn_r``,          135        -101.0 to
``adj_r``, ``rd_r``, ``e_r``                            -61.7
``u_gain/g1_sum_r``, ``g1_carry_r``          385        -58.4
other gain unit registers                    153        -55.6 to -12.5
``scan_out[1]``, ``u_model_eval``            13         -15.7 to -2.5
============================================ ========== ============

Against run 140 (-275.4 ps, -124.2 ns) the gain unit's timing commit
took a quarter of the TNS away. The worst path started at the partition's
``held_select[3]``, went through the select of the step operand ahead of
the engine, and reached ``nu_r`` through a four-operand sum mapped as a
ripple of OR4 and AO221 cells, in one cycle. nu is first read in cycle 8,
so its sum was split over cycles 0 and 1 (commit ``6ca7841``, run 143).

Clock tree stage
================

The tree was built in 101 s. The setup repair ended at -261.4 ps
(``RSZ-0062``, 96 buffers, 197 cells resized) on ``nu_r``, which no
repair can reach. The hold repair found 19,328 endpoints at FF with its
25 ps margin, the worst the carrier inputs (-112.7 ps), and then stalled:

.. code-block:: text

       250 |  0 |   587 |  0 | +0.1% | -75.989 | -15070.114 | u_meas_in/bin_data[64]$_DFF_P_/D
     14120 |  0 | 15567 |  0 | +2.5% | -75.989 |  -5538.063 | u_meas_in/bin_data[64]$_DFF_P_/D

It added a buffer an iteration on the same input for 14,000 iterations
without a change of slack, as the routed ECO had seen on these nets: a
buffer on a port net takes as much estimated wire delay away as it adds.
The run was stopped there.

On a copy of the tree (before repair), the carrier inputs met setup by
210.6 ps or more at SS, their registers clocked 0.6 to 18.5 ps after the
mean of the 20,935 registers (509.1 ps). The routed ECO's input step
script was then run on that copy on the placement estimate. One step gave
about 10 ps there, against 16 ps on SPEF, so the script was run until no
input was short: four passes, 999 steps, and every input register at
+25.2 ps or more against the 25 ps margin. The clock stage now does this
before its hold repair (commit ``206dcec``).

The same copy, globally routed without repair (0 overflow, 32.30% of
resources, 2,300,773 um), served the router memory trial of run 144.
