..
   ===========================================================================
   011_carrier_place_abc.rst : narrowed partition, placed
   ===========================================================================

==============================================
Run 011: narrowed partition, placed
==============================================

Setup
=====

``srt_carrier`` at commit ``498dd87`` (narrowed arithmetic, restart rule)
was synthesized with the flow's ABC speed script and ``SYNTH_ARGS = -booth``
(variant ``abc``), floorplanned from its synthesized area at 53% and 1.3:1
(203.04 x 155.79 um die), scan-swapped and placed with timing-driven global
placement on 4 threads. The netlist had 120,672 cells, of which about 10,000
are buffers and ties. Timing is at SS with 5% OCV, 40 ps setup uncertainty
and ideal clocks.

Result
======

The table below gives the placed figures (``3_detailed_place.rpt``).

=========================== ==================
Figure                      Value
=========================== ==================
Setup WNS                   -499.5 ps
Setup TNS                   -61,366 ps
Setup violations            356
Hold violations             177 (worst -11 ps)
Instances                   129,885
Cell area                   15,362 um2
Utilization with macros     54.2%
Fastest clock               571.6 MHz
=========================== ==================

The worst path of each unit is below (slack at the D pins of its registers).

=========================== ==================
Unit                        Worst slack (ps)
=========================== ==================
``srt_tap_gen``             -499.5
``srt_moment_acc``          -334.5
``srt_stokes_map``          -292.6
``srt_kalman_engine``       -25.9
``srt_model_eval``          +20.9
``srt_meas_in``             +148.0
``srt_state_bank``          +336.4
``srt_dispatch``            +385.4
``srt_tap_out``             +720.7
=========================== ==================

Diagnosis
=========

The report starts with ``u_tap_gen/valid_pipe[2]`` and ends at
``u_tap_gen/out_tap[42]``: a valid select feeds the squaring stage of the
shared multipliers, 41 to 46 cells in one cycle. In ``srt_moment_acc`` the
select of vq and p2q by the bin tag feeds the product with xm and its final
add. Both are RTL stage boundaries, so the flow cannot close them. The
engine, which carries most of the cells, is within 26 ps.

Fix
===

The tap and moment units are being pipelined one stage deeper (taps may
take up to 8 cycles, moments 3 after the last bin, which the loop budget
allows). The Stokes mapping's noise stage is next.

Not run
=======

Clock tree, global route, routing and sign-off were not run on this
netlist. The layout picture is ``runs/images/srt_carrier_placed.png``.
