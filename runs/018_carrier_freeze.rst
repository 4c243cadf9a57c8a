..
   ===========================================================================
   018_carrier_freeze.rst : partition rebuilt with folded constants and repair on global routes
   ===========================================================================

===============================================================================
Run 018: partition rebuilt with folded constants and repair on global routes
===============================================================================

Cause
=====

Run 014's sign-off of the routed partition failed ``electrical`` with
1,211 pins over the 320 ps slew limit, ``rtl`` with 1,149 registers paired
wrongly, and ``slack`` with hold misses of -40.8, -71.6 and -91.1 ps at SS,
TT and FF on the SRAM data inputs. Reading run 013's final database with
its own parasitics gave the causes:

* 19 of the slew nets carry a constant. Every ``srt_booth_mult`` was kept
  as a module of its own, so synthesis could not see that most units tie
  its ``negate`` and ``addend`` inputs off, and one inverter on a tie cell
  drove each constant Booth select line, 60 to 74 pins at 0.77 to 1.05 ns::

     u_tap_gen/u_angle_square/_2137_/A net net1913  driven by TIELOx1_ASAP7_75t_L
     u_tap_gen/u_angle_square/_2137_/Y slew 1051.5 ps, 74 loads

  ``repair_design`` left these nets as they were, both at placement (3
  slew violations found) and when run again on run 013's routed database
  with its own parasitics (1,216 report lines before, 1,166 after, the
  constant nets among those left).
* The other 19 slew nets lie by the SRAMs (write addresses, enables and the
  clock gates' ``SE``), where routed wires are longer than the placement
  estimate. The flow repaired slew, setup and hold only at placement and
  after the tree (``SKIP_INCREMENTAL_REPAIR = 1``), so nothing saw them.
* The same applies to hold at the SRAM inputs: the flow's last hold repair
  used placement estimates, and its view of run 013 after the tree was
  +14.7 ps.
* The ``rtl`` pairing failure came from widened arrays and the one-hot
  recoding of the engine's ``n_r``, which ``keep_names.tcl`` addresses
  (run 017).

Fix
===

Commit ``43ef3c2`` changed the flow, not the RTL:

* ``flow/srt_carrier/keep_names.tcl`` flattens each Booth product into the
  unit that uses it before synthesis, so the constants fold.
* ``flow/srt_carrier/place.tcl`` sizes the SRAM clock gates to ICGx4 as it
  moves them beside their macros (an ICGx1 drove the SRAM clock pin at 230
  to 410 ps of slew in run 013).
* ``SKIP_INCREMENTAL_REPAIR = 0`` repairs slew, setup and hold again on the
  global routes, and ``HOLD_SLACK_MARGIN`` rose from 15 to 25 ps.

The partition was built from synthesis as variant ``freeze`` with
``make carrier-final CARRIER_VARIANT=freeze``.

Result
======

The table below compares run 013 with this run.

================================ ==================== ====================
Figure                           Run 013 (``base``)   Run 018 (``freeze``)
================================ ==================== ====================
Cells, synthesized               114,701              108,085
Cell area, synthesized           15,526 um2           14,685 um2
Flops, synthesized               8,270                8,098
Tie cells after the floorplan    2,414                712
Hold buffers after the tree      5,866 (15 ps margin) 12,268 (25 ps margin)
Slew nets repaired on the routes not run              56 (123 buffers)
Setup WNS at global route, SS    -69.9 ps             -22.1 ps (TNS -1,086 ps)
Hold at global route             370 misses           none below 25 ps
Global route overflow            0                    0 (27.7% of tracks)
Utilization at global route      53%                  52%
Detailed route, violations       0 after 6 passes     0 after 8 passes
Detailed route, time (8 threads) 2 h 5 min            1 h 51 min
Setup WNS at the end, SS         -69.4 ps (TNS        -16.6 ps (TNS
(flow, OpenRCX)                  -5,411 ps)           -197 ps)
Slew misses at the end (flow)    not read             719
================================ ==================== ====================

Folding the constants removed 6,600 cells and 172 flops that held constant
values. The wider hold margin doubled the hold buffers after the tree; the
repair on the global routes then added 367 more, almost all at SRAM
inputs, whose worst miss there was -33 ps before repair (-58 ps with the
margin).

The routed partition still has 719 pins over the slew limit in the flow's
final report, nearly all in the multiply-accumulate units ``u_mac_c`` and
``u_mac_e`` of the engine, up to 1.72 ns. With the Booth products
flattened into ``srt_mac``, the constant now enters one level higher: the
engine ties those units' ``in_subtract`` off, and an inverter on a tie cell
inside each unit drives the constant select to 115 pins::

   g_engine[0].u_engine/g_unit_b[0].u_mac_e/_3376_/A  320.00 1722.47 -1402.47 (VIOLATED)
   driver g_engine[0].u_engine/g_unit_b[0].u_mac_e/_2444_ INVx1_ASAP7_75t_L
     input A from g_engine[0].u_engine/g_unit_b[0].u_mac_e/_2439__216 TIELOx1_ASAP7_75t_L

``flow/common/fold_constants.tcl``, which the partition's floorplan now
runs ahead of the tie fanout repair, replaces every inverter or buffer on a
tie cell by a tie cell of the value it drives, so that constants of any
depth fold; on this run's floorplan database it replaced 198 cells. It
comes into the next build of the partition.

Sign-off
========

``signoff run signoff/srt_carrier.toml -D variant=freeze --only
size,equiv,rtl,structure,crossings,placement,macros,grid,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,lvs,drc,routing``
ran on this layout with the configuration of commit ``e871a43`` (output in
``build/signoff-018``). The bench, coverage, mutant, gate-level, power and
IR checks were left out for time; the RTL of the partition is that of run
014, whose gate-level runs passed but for the second-order runs.

=========== ======== ======================================================
Check       Result   Figure or first item
=========== ======== ======================================================
slack       open     setup -16.6 ps at SS, functional mode, from
                     ``y_shift_b`` to ``u_mac_e/product_sum`` (36
                     endpoints); hold met at SS, TT and FF in both modes
electrical  open     719 pins over 320 ps at SS (716 at TT, 749 at FF), the
                     constant selects above
rtl         open     449 of 8,275 registers: 448 without a partner under
                     the check's pairing, most in arrays (the engine's
                     ``sh_r``, ``u_model_eval``'s ``held``), and one vector
                     compared as a single register; 184 points undecided
size        open     98,651 cells, buffers and ties aside (72,000)
=========== ======== ======================================================

Passed: structure, placement, crossings, equiv, parasitics, grid, corners,
lvs, macros, exceptions, constrained, clocks, sdc, drc and routing. The
verdict is SIGNOFF PARTIAL, with size, rtl, slack and electrical open.
