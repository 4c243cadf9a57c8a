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
partition was tested. The reference rotation that answers D13 was reviewed
in the same way (D20 to D25), as were the clock, reset and AXI slave
changes that answer the faults at the AXI port (D26 to D29), and the
factored Kalman update with its restart rule (D30 to D35). Each finding
below has its failing case, severity,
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
       With the factored update the x path takes 24 cycles and the loop 45.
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
     - Initialization takes ``p0`` from the ``cfg_p0`` port as the reset
       ends and holds it for all 128 rows.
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
       every partition applies at once to a shadow reference and, at bin 0,
       subtracts from the stored deviations in E7 (D20 to D25). The
       prediction and the fill-in leave out r0, and the taps are the half
       turn of the deviation composed with Q. The engine's arithmetic, the
       ports and the model loop are unchanged.
     - Model tests ``tests/test_rotation.py`` (step below 0.01 rad within 15
       blocks at 0.5, 2.0, 2.5 and 3.0 rad in both models; the D13 case at a
       reference of pi); bench run ``test=rotation_step``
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
       111 cycles after its bin enters.
     - Serious
     - A bin 0 less than ``117 - s j`` cycles after the last accepted bin j
       (s = ``floor(8/ENGINES)``) is dropped and counted as a spacing error
       (D30). After a complete block the rows were written long before.
     - Partition test ``tests/unit/carrier_check.py`` (a bin 0 one cycle
       short of the restart distance after bin 5, and at it)
   * - D20
     - A carrier that starts late or returns from idle settles with the taps
       of the identity while Q has turned, and its first update broadcasts a
       false step. Carrier 3 idle in blocks 0 to 15 at 3.0 rad
       (``KF_Q`` = 0x1000): the other seven go from 0.003 rad to 0.125 to
       0.278 rad in block 18. Returning in block 12 after blocks 1 to 11
       idle: 0.065 to 0.147 rad in block 13.
     - Serious
     - A settling block returns the taps of Q and writes x = 0 with P kept,
       and reports nothing. A bin 0 that follows two or more broadcasts since
       the partition's previous bin 0 opens a settling block. Both cases
       then hold the others at or below 0.0031 rad and carrier 3 at 0.003 rad
       after its first update.
     - Model tests ``test_late_start_leaves_others_alone``,
       ``test_late_start_default_settings``,
       ``test_returning_partition_settles_again``,
       ``test_every_partition_turns_alike``; bench run ``test=late_join``
   * - D21
     - A partition that misses broadcasts turns Q once by their sum, so its
       reference parts from the others' for good. Carrier 3 masked and idle
       in blocks 0 to 15 at 3.0 rad: its Q ends 0.028 rad from the others',
       and its residual stays at 0.0187 rad (float 0.000), beyond the
       0.008 rad bound. The limitation given for it was 10 times too small,
       and the norm claim failed above 3.5 rad.
     - Serious
     - Every partition turns a shadow Qs at every broadcast, and Q takes Qs
       at bin 0's product stage, so all references are bit-identical. The
       turn is written a fixed P - 1 cycles after ``model_valid``, which
       matches the set of turns to st. The turn's series error above 2 rad
       (31 mrad at 3 rad) is shared by all partitions. The largest step
       seen in acquisition is 1.92 rad, so the step is neither limited nor
       split. Limitations and the norm claim are corrected.
     - Model tests ``test_masked_late_start_shares_reference``,
       ``test_large_step_reference``; bench run ``test=late_join_mask3``
   * - D22
     - A model in the cycle before bin 0 is in time, but R1 and R2 then act
       in one cycle with no order given, so the step is lost or taken twice.
     - Minor
     - R2 takes ``st = sat(pend + u, 21)`` and clears pend when both meet.
     - Model test ``test_broadcast_meets_bin_zero``; bench run
       ``test=loop``, whose probes put ``model_valid`` in the cycle before
       bin 0 and in the cycle of bin 0
   * - D23
     - Q can change under taps of the previous block still in the pipeline,
       since bin 0 may follow bin 255 by 8 cycles.
     - Minor
     - The working Q takes Qs when bin 0 reaches the product stage. The
       second register is the shadow of D21, so the fix costs no register,
       against a spacing rule that would lengthen the gap.
     - Bench run ``test=late_join`` at the normal spacing
   * - D24
     - The half turn drops the low five bits of every step, always
       downwards. 1,000 turns by steps of up to 3 LSB of r0 end 52 mrad off
       the exact composition, and the ``workload`` fixed-to-float
       difference grows from 1.1 to 2.1 mrad over 80 blocks.
     - Minor
     - R1 turns by whole units of 2^-13 rad and carries the rest in a
       five-bit remainder, and pend adds the same turn, so E7 subtracts
       exactly what Q turned by. 1,000 turns end 0.09 mrad off, and the
       ``workload`` difference stays at 0.6 to 1.0 mrad over blocks 20 to
       79.
     - Model tests ``test_turns_do_not_drift``,
       ``test_step_taken_in_whole_turns``
   * - D25
     - Bins that a dropped block did not write miss that block's step.
       Carrier 5 skips bin 100 of block 2 at 3.0 rad: its residual in
       block 3 is 0.812 rad against 0.252 rad without the drop.
     - Minor
     - Fixed, since it costs 71 flops and a 21-bit mux per component. The
       next block holds the dropped block's step plus its own for the bins
       from the first unwritten one, and a drop while a step is held makes
       the next block settle. Carrier 5 is then at 0.321 rad, the others at
       0.239 to 0.321 rad.
     - Model test ``test_bins_after_drop_keep_step``; bench run
       ``test=errors``
   * - D26
     - An AXI reset during the state initialization, or one that overlaps
       the end of a core reset by a few cycles, changes ``p0`` while the
       rows are written. ``KF_P0`` = 0x12345 committed, ``rst_n`` low for
       8 cycles, ``axi_rst_n`` low for 8 cycles from 40 cycles after the
       release: rows 0 to 42 take 0x12345 I and rows 43 to 127 take
       0x40000 I.
     - Serious
     - The state bank takes ``p0`` only while its reset is low and holds it
       for all 128 rows. The specification gives the cycle in which it is
       taken, and the overlap of both resets from which the reset value is
       taken.
     - Unit testbench ``tests/unit/srt_spine_tb.sv``; bench runs
       ``test=init_axi_reset``, ``test=both_overlap``
   * - D27
     - In an AXI reset the divider passed every core edge from the edge at
       which BVALID and RVALID fell, so an ``axi_clk`` edge came one core
       cycle after that change, while the output is timed to two. A master
       not yet in reset with RREADY high can take a second, stale response.
     - Minor
     - The gate passes every core edge only after one more divided edge, so
       every ``axi_clk`` edge comes two or more core cycles after a change
       of an AXI output. A one-cycle clear of the divider instead left its
       phase unknown in the four-state check.
     - Unit testbench ``tests/unit/srt_axi_regs_tb.sv``; bench run
       ``test=response_reset``
   * - D28
     - The request table said that a read and a write valid in one cycle
       make the write owed. With AWVALID and ARVALID together and WVALID
       later, the write is not owed, so a second read comes first.
     - Minor
     - The row names both AWVALID and WVALID.
     - Bench runs ``test=read_stream``, ``test=read_poll``
   * - D29
     - The state initialization figures counted cycles from 0 while the
       reset figures counted edges from 1.
     - Minor
     - One counting base is stated in the resets section and used
       throughout.
     - Document only
   * - D30
     - Carrier 2 repeats bin 247 in the slot of bin 248, so its block is
       dropped. The next block's bin 0 comes on time, 112 cycles after bin
       247, and was refused by the rule of D19 (115 cycles after the last
       accepted bin of a dropped block), so a second block was lost. Drops
       at bins 248 to 255 did the same.
     - Serious
     - Bin k of the next block enters at least s k cycles after its bin 0
       and bin k of the dropped block at least s (j - k) cycles before its
       bin j, so a distance of ``117 - s j`` from bin j keeps every row 117
       cycles from the entry of the bin that wrote it. Only a block that ends within its first 14
       bins at one engine holds a bin 0 back.
     - Bench run ``test=late_drop`` (drops at bins 2, 200, 247, 248, 251 and
       255); partition test ``tests/unit/carrier_check.py``
   * - D31
     - At three engines the bins are paced 3, 3 and 2 cycles, so after a
       drop at bin 40 a bin 0 eight cycles later is safe, but the rule asks
       for 35 cycles.
     - Minor
     - The rule stays as it is, since ``s j`` is a lower bound of the
       distance at every engine count, and the specification states that it
       is conservative at three engines. The design is built at one engine.
     - Document only
   * - D32
     - ``KF_Q`` = ``KF_R`` = 1 LSB, ``KF_RS`` = 0xFFFFF, L = (46761, 2337,
       563, 208231, -97615, -1043) and w = (-112, -1027, 10): the exact gain
       has K12 = -2.067, which the 22-bit K clipped to -2. P+ came out 11
       times too large and the bin's estimate 0.087 rad from the float model
       a block later. A search over legal inputs reached gains of 619 to 848.
     - Serious
     - K is a 22-bit mantissa with an exponent of 0 to 12 shared by its nine
       values, which E8 applies by shifts. The Joseph form bounds every
       entry of K below 2^13 for q + r of one LSB or more, and F and b below
       3.61.
     - Model tests ``test_gain_beyond_two``, ``test_gain_exponent_worst_found``;
       gain and covariance unit benches (large-gain vectors)
   * - D33
     - At ``KF_Q`` = ``KF_R`` = 1 LSB the fixed model leaves the error bound
       for sources whose port floor is within it: 4.09 to 4.15 tap LSB at
       sources 167, 396 and 306, and 4.22 LSB at source 45 with
       ``KF_Q`` = 0x00100. A bin whose output Stokes vector stays fixed
       from block to block, at rs = 0xFFFFF and an offset of 0.1 to
       0.25 rad from the prediction, was 0.0086 to 0.0336 rad from a float
       filter after three or four blocks (0.0012 rad at 16 LSB).
     - Serious
     - Open. On the sources, every rounding of the update made exact leaves
       the figures unchanged, and the 12-bit tap words and the Q10 w add up
       to 1 LSB to the port floor, so no change of the update mends them.
       The fixed Stokes vector case points at the Q19 factor in the state
       (exact with a Q27 factor), which would need 48 more bits a row,
       beyond the six macros.
     - Model tests ``test_small_measurement_noise_sources`` and
       ``test_fixed_stokes_vector`` (listed misses; the reference model gives
       the same 0.0086 to 0.0336 rad), ``test_fixed_stokes_vector_at_sixteen``
   * - D34
     - The step table said that R2 sets st in the cycle after bin 0, and
       the block start that st changes when bin 0 reaches the engines. At
       four engines a bin 59 accepted two cycles before a new bin 0 would
       take the new block's step if st changed at R2.
     - Minor
     - The engines take the new st with bin 0, and the bins still on their
       way keep the previous one, as the partition does. The specification
       says so once.
     - Document only; no bench run at four engines
   * - D35
     - The late-report window was given as ``1024/ENGINES`` cycles, which is
       341.33 at three engines.
     - Minor
     - The window is ``floor(1024/ENGINES)`` cycles, 341 at three engines.
     - Document only

Open cover
==========

The covers marked open above need the routed design or a later run, except
D3's bench checks, which fail because the 10-bit input leaves a dead zone
of 128 LSB of r0 in the closed loop. D3 stands in the sign-off pending list. D33 is open: its model test fails and stands in the pending list as
``model_bound``.
