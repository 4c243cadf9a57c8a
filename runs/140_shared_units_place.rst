..
   ===========================================================================
   140_shared_units_place.rst : partition with shared Kalman units, placed
   ===========================================================================

================================================
Run 140: partition with shared Kalman units
================================================

The factored Kalman update of run 138 was too large to place. Its two
units were rebuilt to share their multipliers over each bin's 8 cycles,
bit for bit the same results, and the partition was synthesized,
given a new outline and placed with the committed flow (``make``
through ``place.done``, 4 threads, commit ``83b0ca7``).

Sharing
=======

The gain unit runs E4 to E7 on 13 accumulating Booth units and
L L^T on five, each used within the 8 cycles after its bin enters, so its
x result stays at 24 cycles and its K at 32. The covariance unit runs E8
on shared lanes and moves each bin onto an 8-cycle phase for E9, where
one normalizer and one ROM serve the three pivots. Its latency grows
from 51 to 71 cycles, so the write-back lands 109 cycles after its bin
and the restart distance after a dropped block is 115 cycles.

Partition synthesis kept every module as a level of hierarchy apart from
the Booth products. The units' trees, adders and normalizer hold no
registers and tie most operands to zero while idle, and kept as modules
they kept the logic for those constants. ``keep_names.tcl`` now flattens
them into their parents.

The table below gives the synthesis figures (``make carrier-synth``,
``synth_stat.txt``).

=========================== =============== =============== ===============
Figure                      Run 138         Same RTL as     Run 140
                            (``da301b7``)   140, units      (``83b0ca7``)
                                            kept
=========================== =============== =============== ===============
Cells                       612,039         418,994         341,101
Area                        76,994 um2      54,326 um2      43,163 um2
Kalman engine               67,300 um2      44,700 um2      33,500 um2
Gain unit                   30,328 um2                      17,400 um2
=========================== =============== =============== ===============

The middle column is the RTL of ``a031cbc`` with the earlier covariance
unit (66 cycles), 217 um2 larger than that of run 140.

Outline
=======

At 53% and 1.3:1 the outline becomes 333.504 x 255.150 um (core
333.072 x 254.610 um), from 43,256 um2 of cells with scan flops counted
and 1,685 um2 of macros (``make carrier-outline``).

Placement
=========

.. code-block:: text

   [INFO GPL-1003] Routability mode iteration count: 1531
   [INFO GPL-1005] Routability final weighted congestion: 1.1557
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1014] Final placement area: 48408.19 (+9.46%)
   Took 1918 seconds: global_placement -density 0.65 ...
   Design area 44937 um^2 53% utilization.
   wns max -275.40
   tns max -124219.90

================================= =========================================
Figure                            Run 140
================================= =========================================
Design area after the floorplan   44,344 um2, 52%
Global placement                  32 min, weighted congestion 1.156
                                  (target not reached), top 0.5% of tiles
                                  1.19
Detailed placement                44,937 um2, 53%, 10.8 min
Setup at SS, placed               WNS -275.4 ps, TNS -124.2 ns
================================= =========================================

The worst path runs from the gain unit's bin phase register
``step_q[13]`` through buffers to its operand selects, an adder and the
OR of the adjugate's magnitude into ``magnitude_or_r[40]`` (-275.4 ps). The gain unit's next commit (``8c41f61``, in
the present RTL but not in this run) forms that OR a cycle later from
the registered adjugate, and reaches 1.13 ns alone.

A count of the failing endpoints on the placed database (OpenSTA, SS,
placement parasitics, the flow's SDC) puts 1,390 of the 1,394 in the gain
unit, 2 in ``u_model_eval``, 1 in the covariance unit and 1 at
``scan_out``, so the gain unit's stages are the timing work that
remains.

Not run: the clock tree, global route and anything later. The partition
is 4.7 times the size target, and run 139 showed that its detailed route
cannot be expected to fit the machine. The picture is
``runs/images/srt_carrier_placed_140.png`` (``scripts/placement_image.tcl``).
