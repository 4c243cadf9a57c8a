..
   ===========================================================================
   002_carrier_synth_narrowed.rst : carrier synthesis after narrowing
   ===========================================================================

==============================================
Run 002: carrier synthesis after narrowing
==============================================

Setup
=====

``make carrier-outline`` and ``make carrier-floorplan`` (variant ``rtl3``)
synthesized ``srt_carrier`` with ``ENGINES`` = 1 from the RTL after the
arithmetic units were narrowed to 16-bit operands and moved to Booth
multipliers, then built the floorplan in the new outline. The flow settings
are those of run 001 (LVT, SS corner, no adder map, ``-noabc``, hierarchical
with every module kept). The RTL changed once more between the outline and
the floorplan, which moved the count from 114,229 to 114,235 cells and the
area by less than 0.1%. The run was not placed.

Result
======

The narrowed RTL has 41% fewer cells than the RTL of run 001. The table
below compares the two by module (cells, module with its submodules).

======================== ============ ============
Module                   Run 001      Run 002
======================== ============ ============
``srt_kalman_engine``    101,835      59,939
``srt_stokes_map``       45,523       19,943
``srt_moment_acc``       12,595       12,955
``srt_tap_gen``          15,539       10,821
``srt_model_eval``       11,318       4,654
``srt_meas_in``          2,524        2,592
``srt_state_bank``       2,120        2,120
``srt_dispatch``         652          648
``srt_tap_out``          116          116
Total                    192,663      114,235
Flops                    9,954        7,638
Area with macros         24,679 um2   15,519 um2
======================== ============ ============

The outline from this synthesis is 199.152 x 153.630 um (``flow/srt_carrier/outline.mk``).
The floorplan placed the six macros, 641 pins, 1,735 taps and 2,682 end caps
and swapped 7,624 flops, without errors.

Timing before placement
=======================

The netlist was timed without wires, with ideal clocks, the 5% derates and
the flow SDC. WNS is -354 ps and TNS -26.5 ns, so the deepest stages miss
before any wire is added. The table below lists every failing family.

================================================================== ======== ===== ======
Family (start to end)                                              Worst    Cells Ends
================================================================== ======== ===== ======
``u_tap_gen`` ``valid_pipe`` to ``angle_1``                        -354 ps  46    18
``u_tap_gen`` ``valid_pipe`` to ``out_tap``                        -352 ps  46    36
``u_tap_gen`` ``angle_1`` to ``angle_sq_2``                        -306 ps  41    10
``u_engine`` ``x_tag`` to ``u_moment_acc`` ``linear_1``            -263 ps  38    36
``u_engine`` ``x_tag`` to ``u_moment_acc`` ``quadratic_1``         -253 ps  37    41
``u_stokes_map`` ``valid_pipe`` to ``noise_3``                     -56 ps   33    29
``u_stokes_map`` ``valid_pipe`` to ``scaled_2``                    -27 ps   36    32
================================================================== ======== ===== ======

In ``srt_tap_gen`` a valid bit selects the settling value ahead of a
squaring stage, and 41 to 46 cells follow in one cycle. In
``srt_moment_acc`` the ``vq`` and ``p2q`` select from ``x_tag`` feeds the
product with ``xm`` and its final add in one cycle. Each of these stages
needs about one more register to meet 1,250 ps after placement, which adds
150 to 250 ps of wire and buffering to these figures (run 001).
