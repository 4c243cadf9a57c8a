..
   ===========================================================================
   design_review.rst : findings against the plan and their cover
   ===========================================================================

==================================
Kangri-SRT design review
==================================

.. sectnum::

Findings
========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. A second pass added cases D13 to D16. D17
and D18 came up while the data path was specified, and D19 while the
partition was tested. Each finding below has its failing case, severity,
the fix now in the specification and the test or run that covers it. A
cover marked open does not exist yet or has not passed; section 2 lists
those.

.. list-table:: Findings, fixes and cover
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Carrier 5 reports 20 cycles late and opens a second fit round, so a
       second model lands inside the next block. With every carrier masked
       the spine refits without end.
     - Serious
     - A round opens on the first report and closes 2 cycles later; reports
       in the 1,024/``ENGINES`` cycles after a broadcast are ignored and
       counted late; no round with every carrier masked; the partition takes
       the model only at bin 0 and counts a later one as late.
     - Bench runs ``test=late`` (carrier 5 delayed 9, 20 and 300 cycles),
       ``test=masking`` (all masked, one carrier idle) and ``test=gap``
       (40-cycle gap)
   * - D2
     - Nine products in series through the inverse need 25 cycles, so the
       loop takes 46 cycles, and 54 with a late carrier.
     - Serious
     - The loop path is x+ = xp + Pm adj(S) (z - xp) / det(S); the gain and
       covariance update run beside it; the state read starts at bin entry.
     - Trial synthesis of ``srt_kalman_engine`` (runs/), the bench figure
       ``model_loop_cycles`` on every block, held to 48 by the locked goal
   * - D3
     - The fit returns coefficients of P0, P1, P2 while the prediction
       evaluates a power series, so a pure 0.3 v^2 rotation leaves a bias of
       0.4 rad.
     - Serious
     - The fit returns power-basis coefficients, r0 = a0 - m a2; the fill-in
       uses the same convention.
     - Model tests ``test_fit_pure_second_order`` (r0 = 0 exactly) and
       ``test_pmd2_case``; bench runs ``test=pmd2`` and ``test=pmd2_mask3``,
       which read r0 = -33 and -57 LSB against their 1 LSB check (open).
       The 10-bit input's dead zone of 2^-8 rad (128 LSB) bounds the
       closed loop (``test_input_dead_zone``), so the 1 LSB cover cannot
       be met with the specified input width
   * - D4
     - Two facing rows of banks leave a 14.8 um band for all west-to-east
       wiring and four macros' pins.
     - Serious
     - One macro row along the north edge, each macro with its own channel of
       at most 12 um opening onto the rows below.
     - Partition global route with no overflow (run 013, 0 overflow, M2
       46.7% used; run 022 on the new outline, 0 overflow, M2 49.7% used,
       with the SRAM clock gates at the channel mouths);
       ``scripts/check_floorplan`` (passes on run 013)
   * - D5
     - Ungated macro clocks draw 4.4 mW a macro, 213 mW in all, about four
       times the assumed 1.0 mW.
     - Serious
     - ``srt_sram_128x64`` gates each macro clock with its enable; IR drop is
       shared 0.5% partition and 2.5% top; 1.0 mW per macro is added to its
       Liberty power, and the figure is an estimate.
     - Partition sign-off ``power`` and ``ir`` (run 019: 35.35 mW, SRAMs
       8.42 mW, drop 0.335%, pass); top sign-off ``power`` and ``ir`` (open:
       run 115 stops on the SRAM's power setting at the top)
   * - D6
     - Two engines come to about twice the partition's planned cells.
     - Serious
     - ``ENGINES`` is set from trial synthesis to come nearest 24,000 cells;
       the outline follows the synthesized area.
     - Trial synthesis counts in runs/; sign-off ``size``
   * - D7
     - Bins in pairs one cycle apart pass a per-engine check but overrun the
       shared units.
     - Serious
     - ``srt_meas_in`` drops a bin, with the rest of its block, that comes
       less than floor(8/``ENGINES``) cycles after the previous one.
     - Bench run ``test=burst``
   * - D8
     - After a core reset alone, initialization writes a ``p0`` that only
       bin 0 loads, or X.
     - Minor
     - Initialization reads ``p0`` from the live ``cfg_p0`` port.
     - Bench run ``test=p0``; four-state Icarus run
       ``scripts/four_state.sh`` (no control output unknown in 400 cycles
       after both resets)
   * - D9
     - Q and R in two registers straddle bin 0, so one block runs with new Q
       and old R.
     - Minor
     - Settings are staged and committed together; a block uses the set on
       its ``cfg_*`` port at bin 0.
     - Bench run ``test=axi``
   * - D10
     - Carrier ports without a buffer fail the electrical check.
     - Minor
     - One buffer at every partition port, the flop beside it.
     - Sign-off ``electrical``, item ``port_buffers`` (top, run 115: no port
       meets logic without a buffer); the partition's ``electrical`` check
       (open, slew misses of run 014)
   * - D11
     - The spine column is sized by its cells, not by about 855 vertical
       wires.
     - Minor
     - The spine column is at least 30 um wide, or M7 carries part of the
       buses.
     - Top global route with no overflow (run 109, 0 overflow on M2 to M7;
       run 119 on the new outline, 0 overflow, detailed route 0 violations)
   * - D12
     - An AXI reset named ``s_axi_aresetn`` falls under the 1,250 ps AXI
       budget.
     - Minor
     - The AXI reset port is ``axi_rst_n``.
     - ``signoff run --early`` at the top
   * - D13
     - Rotation vectors are added, not composed. With ``KF_Q`` = 0x1000 and
       a fiber of 3.0 rad about s1 that adds 0.1 rad about s2 on the output
       side from block 12, the residual stays at 0.10 to 0.12 rad for the 15
       blocks after the step (0.017 rad at 2.0 rad, 0.05 rad at 2.5 rad),
       because near pi a vector sum turns the taps about a third axis.
     - Serious
     - Each partition holds a reference rotation Q and every bin a small
       deviation from it. The fit's r0 is broadcast as the step of Q, which
       each partition adds up and, at bin 0, subtracts from the stored
       deviations in E7 and applies to Q with one renormalization. The
       prediction and the fill-in leave out r0, and the taps are the half
       turn of the deviation composed with Q. The engine's arithmetic, the
       ports and the 40-cycle model loop are unchanged.
     - Model tests ``tests/test_rotation.py`` (step below 0.01 rad within 15
       blocks at 0.5, 2.0, 2.5 and 3.0 rad in both models; the D13 case at a
       reference of pi); case ``rotation_step`` on the bench (open until the
       RTL has the reference)
   * - D14
     - An early incomplete report from one faulty carrier opens the round,
       fills in all eight and makes the seven good reports late.
     - Serious
     - Only a complete report from an unmasked carrier opens a round; an
       incomplete report counts as missing.
     - Model test ``test_incomplete_report_filled_in``; bench run
       ``test=errors``
   * - D15
     - The carrier budgets seem to leave out the clock latency to the edge
       flops.
     - Minor
     - Port budgets count from the mean clock arrival at the port registers,
       so the latency is not taken from them; the partition budgets in the
       integration notes allow for the partition's insertion delay.
     - Flat timing on estimated wires (run 110: ``meas_*`` 838.6 ps and
       ``tap_*`` 848.3 ps of 870 ps in all eight contexts); routed flat
       timing (run 116: ``meas_*`` up to 892.4 ps against 870 ps and early
       inputs at every copy, open)
   * - D16
     - After a core reset the first block is measured through the old taps
       but filtered as if the taps were zero, so the first gain is spent on a
       zero error.
     - Serious
     - The first block after initialization only returns zero-rotation taps;
       updates and moments start with the next block.
     - Model test ``test_settling_block``; bench runs ``test=resets`` and
       ``test=p0``
   * - D17
     - With isotropic Q and R and P starting at p0 I, the covariance stays a
       multiple of the identity, so the 3x3 storage carries nothing.
     - Minor
     - The measurement noise has a part along the Stokes vector of the
       output (setting ``rs``), about which a rotation is poorly observed.
     - Model tests against the floating-point reference
   * - D18
     - The error sign of the plan, taken as the rotation that the output
       shows, drives the estimate away from the fiber's rotation.
     - Serious
     - The error is defined as the correction to the stored rotation.
     - Model test ``test_loop_converges``; the bench's tap checks
   * - D19
     - A block that opens right after a dropped one reads rows that the
       dropped block's write-back has not finished, because a write lands
       34 cycles after its bin enters.
     - Serious
     - After a dropped block, a bin 0 less than 40 cycles after the last
       accepted bin is dropped and counted as a spacing error. After a
       complete block the rows were written long before.
     - Partition test ``tests/unit/carrier_check.py`` (restart at 1 and 40
       cycles after a drop)

Open cover
==========

The covers marked open above need the routed design or a later run, except
D3's bench checks, which fail because the 10-bit input leaves a dead zone
of 128 LSB of r0 in the closed loop, and D13, whose bench case needs the
reference in the RTL. D3 stands in the sign-off pending list.
