# Kangri-SRT

Kangri-SRT is the joint polarization tracker of an eight-carrier coherent
receiver. Each carrier's frequency-domain equalizer streams the output and
error Jones vectors of its 256 bins once per block. A carrier partition
(`srt_carrier`) runs a Kalman predict-update on every bin's rotation estimate
and 3x3 covariance, held in SRAM, returns new butterfly taps to its equalizer
and accumulates frequency moments of the updated rotations. The spine at the
top (`kangri_srt`) adds the moments of the eight carriers, fits a common
rotation with first- and second-order PMD terms and broadcasts it as every
bin's prediction for the next block. The design targets ASAP7 at 800 MHz
(SS, 0.63 V, 100 C) as eight hardened partitions, six `fakeregfile_128x64`
macros each, around a spine.

![Routed partition after the routed ECO with the carrier input hold steps, run 130 (scripts/layout_image.py)](runs/images/srt_carrier_routed.png)

![Routed top level, run 123 after its routed ECO (scripts/layout_image.py)](runs/images/kangri_srt_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their cover are in
`doc/design_review.rst`, and the partition budgets are in `doc/budgets.rst`.

## Status

The design is not signed off. Its RTL was frozen at commit `7f285b1`;
five later changes each answer a setup miss in a report (specification,
section RTL freeze): three in the spine's fit (commits `94f7a62`,
`8308f9e`, `990bef0`), the `scan_en` gate on the partitions' chain inputs
(`69b2c3d`) and one operand select register per round sum (`9dbe224`).
The partition is routed on its new outline (194.83 x 149.31 um) from the
synthesis that keeps every RTL flop (commits `1ef9a4e`, `d401703`), with
its SRAM clock gates at the mouths of the macro channels (commit
`5cf0e17`, run 022). Beside the clock pins, the gates' clock nets had been
routed round the macros, which made the SRAM clocks late on the routes,
called for extra hold buffers at the SRAM inputs and overflowed the global
route (run 021). Run 022 routes without overflow or violation. Its
routed ECO (run 023) judges the repairs on the routed database's own SPEF,
reroutes every net of a new, moved, resized or reconnected cell, and
leaves setup at +1.49 ps with no slew, capacitance or hold miss; the
whole sign-off run of run 023 ends SIGNOFF OPEN: 22 checks pass, and
what stays open is all listed (size, and the bench, coverage, mutant and
gate-level checks that stop at the second-order runs).

The top on run 023's views (run 121) routes to 0 violations. Its routed
ECO (run 123) judges its repairs on the routed SPEF and first sets
the spine's register tree delay there (`flow/kangri_srt/clock_eco.tcl`):
on the extracted wires the partitions captured 92.5 ps (SS) and 81.6 ps
(FF) after the spine's register mean, where the tree stage, working on
the placement estimate, had balanced them, and four delay steps leave
-3.3 and +25.9 ps. Hold before repair goes from -50.6 to -23.9 ps and
the repair needs 658 hold buffers instead of 1,867. A step that routes
the nets the ECO left open (196 nets of its new cells, found by sign-off
`parasitics`) now follows the ECO's detailed route. The whole sign-off
run of run 123 leaves setup at -35.3 ps (13 endpoints in the spine's
fill-in store), hold at -5.9 ps at FF (185 carrier inputs into the
partition pins), 3 pins over the slew limit and 1 over the capacitance
limit, where the ECO's repair, which judged the nets it changed on
estimated wires, had read +0.03 ps, +8.19 ps and no slew miss; a second
ECO pass on run 123's own SPEF has not finished.

Two faults in the timing of the partition boundary were found and
mended (run 125, on run 123's unchanged layout). The partition views
that OpenROAD writes give each output arc the port's latest path and
each check nominal delay, while the top derates only delay arcs; each
routed view now takes every port's own earliest clock-to-output and
derated checks, measured in the session that writes it
(`flow/common/view_ports.tcl`, `scripts/correct_view.py`). And flat
timing kept, for each net across a partition's edge, only the wire of
the SPEF read last; it now joins both levels' wires at the pin
(`scripts/stitch_boundary_spef.py`). Judged again, run 123 reads hold
-20.2 ps at SS in sign-off and -17.2 ps flat on the partition outputs
into `u_moment_sum`, where flat had read -72.6 ps and sign-off no miss,
and -18.1 ps at FF in sign-off on `meas_data` inputs into the
partitions. The routed ECO on the corrected views (run 126) reached
0 violations in detailed route, and its session ended while it routed
the nets of its new cells that it had left without wires; the ECO saved
nothing before its end, and now saves its routed database before that
stage and starts incremental global routing before its repair, so that
the repair's new nets are routed with the rest. Run 127 balanced the
partition clock pins among themselves on the SPEF (27.4 to 10.5 ps apart)
and set the register tree's delay by the smallest skew; its repair left
setup at -19.6 ps with 2,089 hold buffers, and its detailed route stood
at 1,182 markers after 13 passes and was stopped. Repair trials showed
that the count of register tree steps with the smallest sum of hold
misses on the partition pins, not the smallest skew, repairs best
(four steps: setup +0.7 ps, hold -4.6 ps, 1,405 hold buffers on the
estimate), and the clock step now takes that count. Run 128 took it; its
detailed route stopped on DRT-1231 after two passes (866 markers), and
the ECO's retry stood at 726 markers after 12 passes and was stopped, as
run 127's had. Run 129 repeated run 128 with a retry that also cleared the
changed nets' wires, and read the same marker count at every pass: the
router writes no wires before it ends, so the stall does not come from a
stopped attempt. The ECO now keeps one free site beside each new cell
(the pin where three ECOs stopped had a filler as its neighbour, which the
ECO removes); no routed ECO has run with it yet.

The partition now holds its `meas_*` inputs against data 40 ps before
its register mean, and its routed ECO puts BUFx2 steps at the input
registers for that, counted on the SPEF, since the resizer's estimate of a
net that it splits lacks the net's extracted wire (`doc/budgets.rst`).
Run 130 took run 023's partition through that ECO: 170 steps, 0 routing
markers, setup +1.38 ps, hold +3.8 ps at FF against the new budget, and 2
pins at 322.4 and 320.1 ps against the 320 ps slew limit. Its views'
`meas_*` hold checks at FF fell by about 24 ps and their setup checks at
SS moved 42 to 67 ps later. A second ECO pass (run 131) did not bring the
two slew pins under the limit. On these views the top's repair, after
removing the 1,737 hold buffers of its own flow on those paths, leaves
setup +1.03 ps and hold -6.46 ps at FF on the estimate, against +0.70 and
-4.56 ps on run 023's views. The split moves the hold delay into the
partition without closing these inputs at the top: flat timing of run
123's top, which keeps those buffers, with run 130's partition (run 132)
reads -68.3 ps of setup at SS on the partition inputs. Placement now
spreads the spine cells over each half of the column (commit `5bfbcc5`,
run 122: highest bin 80%, global route without overflow); it has no
detailed route yet. Partition trunk stages of 45 um instead of 90 um
(run 124) made the partition branch 71 ps longer without bringing the
estimate closer to the routed wires, and were reverted.

The table below gives the targets against the measured results, each with
the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `ENGINES` | 1 to 4, nearest the planned size | 1 | 010, `498dd87` |
| Partition cells, synthesized | 72,000 (1.5 x 48,000) | 100,260 buffers and ties aside (sign-off `size`), every RTL flop kept (run 018: 98,651) | 022, `5cf0e17` |
| Spine cells, synthesized | 42,000 (1.5 x 28,000) | 54,177 with the fit changes (53,491 in run 108) | 117 pass 3, `990bef0` |
| Partition WNS at placement, SS | -62 ps | +1.4 ps with every RTL flop kept | 022, `5cf0e17` |
| Partition WNS at global route, SS | 0 ps | -23.7 ps (TNS -405 ps) after repair on the routes, hold +25.0 ps; after the tree -0.7 ps, hold +20.1 ps | 022, `5cf0e17` |
| Partition global route overflow | 0 | 0 (30.6% of tracks); run 021 without the gates at the channel mouths: 535 | 022, `5cf0e17` |
| Partition detailed route | 0 violations | 0 violations (8 passes, 1 h 37 min, 8 threads, 32.9 GB) | 022, `5cf0e17` |
| Partition routed ECO | no miss left | judged on the routed SPEF: 33 buffers for slew and load, 7 cells resized, 4 pin swaps; 693 nets routed again to 0 violations (34 passes, 47 min, 35.2 GB); setup +1.49 ps and no slew, capacitance or hold miss in the final report | 023, `c92f833` |
| Partition carrier input hold | `meas_*` held against data 40 ps before the register mean | routed ECO on run 023's database: 170 BUFx2 steps on 89 input registers, 1,142 nets routed to 0 markers (56 passes, 55 min, 35.4 GB); sign-off (`--only`, no DRC or bench): setup +1.4 ps SS, hold +7.0 ps FF, LVS, routing, power 35.01 mW and IR 0.248% pass; `electrical` fails on 2 slew pins (322.4 and 320.1 ps); SIGNOFF FAIL | 130, `66a933f` |
| Partition sign-off setup, SS / TT / FF | 0 ps | +1.5 / +101.3 / +148.6 ps (run 022 before its ECO: -25.4 ps at SS, 8 endpoints) | 023, `e865c63` |
| Partition sign-off hold, SS / TT / FF | 0 ps | +27.7 / +25.1 / +17.5 ps | 023, `e865c63` |
| Partition sign-off slew | 320 ps | no pin over (`electrical` 13 of 13); run 022 before its ECO: 2 pins, 0.330 ns | 023, `e865c63` |
| Partition sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, whole run with `--record`: 22 checks pass (DRC on 60 of 300 windows, LVS, routing, parasitics, slack, electrical, clocks, SDC, equivalence, `rtl`, structure, crossings, exceptions, power, IR and more); open, all listed: size, bench, coverage, mutants, gatesim (the second-order runs) | 023, `e865c63` |
| Partition sign-off `rtl` | pass | pass, with every RTL flop kept; run 020: 462 registers differed | 023, `e865c63` |
| Partition power, SS, workload | estimate | 35.00 mW, SRAMs 8.42 mW, clock 6.66 mW | 023, `e865c63` |
| Partition static IR drop | 0.5% | 0.247% (1.56 mV) | 023, `e865c63` |
| Partition outline | 53% at 1.3:1 | 194.83 x 149.31 um from run 018's synthesis; 52% at the start with every flop kept, routed at 57% | 022, `5cf0e17` |
| Top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, whole run with `--record`: 19 checks pass (DRC on 567 of 2,835 windows, LVS, routing, parasitics, `rtl`, equivalence, clocks, SDC and more); failed only `record`, on the pending row for the missing record that this run's `--record` made stale (row since removed); open, all listed: slack, electrical, size, power, IR, levels, bench, coverage, mutants, gatesim; slack and electrical judged again on the corrected views in run 125 | 123, `860d9e8` |
| Top sign-off setup, SS | 0 ps | -35.3 ps, 13 endpoints (`u_fill_in/total_table`); run 119: -67.6 ps | 123, `860d9e8` |
| Top sign-off hold, SS / TT / FF | 0 ps | -20.2 / -11.1 / -18.1 ps: at SS and TT the partition outputs into `u_moment_sum` (432 endpoints at SS), at FF `meas_data` inputs into the partition pins (511 endpoints); run 123 on the uncorrected views had read met / met / -5.9 ps | 125 (run 123 on corrected views), `1206e25` |
| Top sign-off slew and capacitance | 320 ps, 23.04 fF | 3 pins over at SS (0.528 ns at `place11780/A`), 1 pin at 27.0 fF (`wire23071/Y`, added by the ECO); run 119: 128 pins over | 123, `860d9e8` |
| Top sign-off DRC, LVS, `rtl`, routing, parasitics, clocks, SDC, equivalence, crossings | pass | pass; DRC on 567 of the die's 2,835 windows (sign-off's draw), 260,516 markers in 18 rules that stock blocks break too, not judged | 123, `860d9e8` |
| Top spine registers, SS | spread within the hold the flow can repair | 842 to 1,006 ps routed (run 116); in the column 843 to 886 ps after the tree, hold met with 11,286 buffers | 117, `4ce93e3` |
| Top port registers from the core mean | 30 ps | 10.7 ps SS, 11.4 ps FF, routed, flow parasitics (run 113 on the old outline: 64.5 ps) | 119, `647c3bd` |
| Top WNS after the tree, SS, spine in its column | 0 ps | -0.2 ps (TNS -0.2 ps), hold met with 6,205 buffers, partition tree views | 118 pass 3, `9835a9c` |
| Top partition clock pins | within 20 ps, one insertion delay ahead of the spine | skew of the partitions' registers (pins plus the view's insertion) against the spine's register mean, on the SPEF: +92.5 ps SS, +81.6 ps FF after the routed tree; -3.3 / +25.9 ps after the ECO's clock step (4 BUFx4) | 123, `4400e83` |
| Top global route overflow | 0 | 0 with the spine cells spread over the column (11.0% of tracks, setup +7.2 ps, hold +8.5 ps on the estimate); run 121 before the spread: 0 (11.2%) | 122, `5bfbcc5` |
| Top spine column, placed | no bin near full | highest 2 x 40 um bin 80% with the cells spread; 98% on the column's west edge before | 122, `5bfbcc5` |
| Top detailed route | 0 violations | 0 violations on run 023's views (28 passes, 3 h 38 min, 22.9 GB, 18 passes on one patch of the column's edge); run 119: 17 passes, 1 h 56 min, 24.1 GB | 121, `e193821` |
| Top routed ECO | no miss left | on run 121's routed database, judged on its SPEF: clock step, then setup -94.5 ps and hold -23.9 ps before repair, 29 slew misses; after repair, before routing: setup +0.03 ps, hold +8.19 ps, no slew miss; 658 hold buffers, 2,635 nets routed again (7 passes, 1 h 24 min, 26.3 GB), and the 196 nets it left open routed in a second stage (42 min); sign-off then reads the misses in the rows above | 123, `860d9e8` |
| Top routed ECO on the corrected views | no miss left | not routed: runs 127 to 129 stalled in detailed route after DRT-1231 (726 markers after 10 passes of the retry in runs 128 and 129, which read the same counts); repair on run 130's views with the top's own `meas_*` hold buffers removed: setup +1.03 ps, hold -6.46 ps at FF on the estimate (run 128 on run 023's views: +0.70, -4.56 ps) | 129 `fae81f2`, 130 `3da2a3f` |
| Top die | from the partitions and channels | 441.50 x 624.51 um (275,724 um2) with the new partition outline; run 113 at 457.92 x 650.43 um | top floorplan, `8253449` |
| Flat setup, SS func | 0 ps | -35.3 ps (spine, as sign-off); run 119: -67.6 ps | 125 (run 123 with 023), `b482584` |
| Flat hold, SS / FF | 0 ps | -17.2 / -5.5 ps in both modes, on the partition outputs into `u_moment_sum`; before the nets across the partitions' edges were joined, flat timing had read -72.6 / -41.1 ps on run 123 | 125 (run 123 with 023), `b482584` |
| Partition clock offset from the top's registers | 20 ps | -19.6 to +7.9 ps SS, +9.9 to +34.2 ps FF (both modes); run 123 before the edge nets were joined: -4.6 to -32.0 ps SS, +0.6 to +25.0 ps FF | 125 (run 123 with 023), `b482584` |
| Partition budgets in eight contexts | all met | 24 groups over at SS func, 26 at FF func, 38 at SS shift, 40 at FF shift (`meas_*`, `mom_*`, `sts_*`, `model_*`, `cfg_*`, `scan_*`); run 123 before the edge nets were joined: 24, 31, 38, 45 | 125 (run 123 with 023), `b482584` |
| Model loop | 48 cycles | 40 cycles by the gap search (bench `loop`), at most 43 over all runs | bench, `990bef0` |
| Block cycles x engines | 2,048 | 2,048 | bench `workload`, `990bef0` |
| Bench runs | 12 of 12 | 10 of 12 (second-order r0 inside the input's dead zone, listed) | bench, `990bef0` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | not judged: the failing runs stop both checks | 115, `215162e` |
| SLVT share per level | 28% | 0% at both levels (LVT only) | `check_slvt`, 022 and 119 |
| Top power and IR drop | 2.5% top | not measured: sign-off stops on the SRAM's power setting at the top | 115, `215162e` |

Open items stand in `signoff/pending`. The main ones are the partition's
and the spine's size; the top's timing after its routed ECO, judged on
the corrected views (run 125: setup -35.3 ps in the fill-in store, hold
-20.2 ps at SS on the partition outputs into `u_moment_sum` and -18.1 ps
at FF on `meas_data` inputs, 3 slew pins; flat -17.2 and -5.5 ps), which
the routed ECO on the corrected views with balanced partition clocks
should address and which has not yet routed (runs 127 to 129 stalled in
the retry after DRT-1231); the `meas_*` inputs at the top, which the
partition's new hold budget (run 130) does not close, because the
partition clock pins lie apart differently at SS and at FF
(`doc/budgets.rst`); the partition's two slew pins after that ECO; the second-order bench check, which
the 10-bit input's dead zone keeps from 1 LSB (and with it coverage,
mutants and the gate-level runs); the top's power and IR check; and the
large-angle composition of rotations (review finding D13), which the model
tests keep as an expected failure. `make signoff` end to end has not been
run.

## Tools

The project needs the installed tools below.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off: bench, coverage, mutants, equivalence, timing, layout, DRC and LVS checks, configured in `signoff/` |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys | Synthesis and physical flow, driven by `make` |
| Verilator, Icarus Verilog | Simulation |
| Python 3 with numpy and pytest | Reference model and its tests |

## Build

`build/` may be a link to a cache folder; it is created when missing.

| Command | Result |
|---|---|
| `make carrier-synth`, `carrier-floorplan`, `carrier-gpl`, `carrier-place` | Partition flow stages |
| `make carrier-route`, `carrier-final`, `carrier-eco` | Partition detailed routing, final report and GDS, routed ECO (from the saved routed database, judged on its SPEF, with the carrier inputs' hold steps) |
| `make carrier-gpl-abstract`, `carrier-abstract` | Partition LEF, Liberty at SS, FF and TT (one session each; routed views with each port's own figures), netlist, SPEF and SDC |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | Top flow stages to GDS, then the routed ECO (the top's own carrier input hold buffers removed, clock step, repair) |
| `make signoff` | Both levels to GDS, `signoff run` at each level and the own checks (`scripts/run_signoff.sh`, summary in `build/checks/summary.txt`) |
| `make top-check` | Floorplan and scan targets of the placed design |
| `bash tests/run_bench.sh` | All testbench runs in Verilator |
| `python3 -m pytest tests` | Reference model tests |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both
levels and coverage at the top, the model tests, the partition flow through
global placement with its timing views, the early sign-off of the placed
partition and of the top floorplan, and the floorplan check with its fault
input. The partition's synthesis and timing-driven global placement take
about an hour, well over the 20-minute aim.

## Own checks

The sign-off command is the project's sign-off. The scripts below cover
what it does not measure. Each exits with an error when a figure is over
its limit or when an input is missing, and each was seen to fail on a bad
input.

| Script | Target | Bad input seen to fail |
|---|---|---|
| `scripts/check_floorplan.py` | Utilization, aspect, channels, keep-outs, pin sides, macro orientation, chains, routing layers | `tests/faults/kangri_srt_config.mk` (CI) |
| `scripts/check_slvt.py` | SLVT share at most 28% of the cells at each level | a partition database with a third of its cells swapped to SLVT |
| `scripts/check_clock.py` | Insertion delay, skew, port-register spread and clock slew, SS and FF, both modes | a database without a tree; an SDC with a 60 ps clock slew limit |
| `scripts/flat_timing.sh` | Both levels flat in sta with each instance's parasitics and each net across a partition's edge joined (`scripts/stitch_boundary_spef.py`), SS and FF, both modes, and each partition copy's ports against its budgets | missing netlists; `--estimate` without a database; joined SPEF files with a line cut short, other units or no partition pin (`tests/test_stitch_boundary_spef.py`); a top SPEF from before run 123's ECO, whose 584 warnings on the joined nets the first form of the check (names not found) passed: the present form's count, applied to that session's log, fails it, and finds none in run 125's four sessions |
| `scripts/correct_view.py` | A routed partition view's port arcs set to the figures measured in its session, with an error on an arc without a figure or a figure moving the wrong way | `tests/test_correct_view.py` |
| `scripts/scan_shift.py` | A pattern through every chain in shift mode at 100 MHz | a netlist with one chain link reconnected |
| `scripts/four_state.sh` | No control output unknown after reset (Icarus) | a run that skips the reset |

`make signoff` runs them after both sign-off runs, and has not yet run end
to end. The latest flat timing, on run 123's layout with run 023's
partition and the nets across the partitions' edges joined (run 125),
reads in the functional mode setup -35.3 ps at SS and +175.4 ps at FF,
hold -17.2 ps at SS and -5.5 ps at FF on the partition outputs, the
partition clocks -19.5 to +34.1 ps from the top's register mean, and 24
(SS) and 26 (FF) port groups over the budgets, and in the shift mode the
same hold with 38 and 40 groups over. The figures that follow are older. Flat timing ran on the routed top of run 119 with run 020's
partition netlist and parasitics in both modes at SS and FF. In the
functional mode
setup misses by 67.6 ps in the spine, hold by 30.2 ps at FF at the SRAM
inputs of run 020's partition and by 18.4 ps at the boundary, the
partition clocks lie up to 23.4 ps from the top's register mean at SS
against 20 ps, and 19 (SS) and 22 (FF) port groups are over the
partition's budgets. In the shift mode the boundary hold misses by
10.0 ps at SS and 18.4 ps at FF, and 35 and 38 port groups are over. The
scan shift passes all 18 chains of that top in the full netlist (541 s,
the partition verilated once as a block) and both chains of run 022's
partition (213 s), and both chains of run 023's partition (246 s). The clock
check passes on both routed levels at SS and FF in both modes, with the
flow's parasitics: on the top of run 119 the four core port registers lie
within 10.7 ps of the register mean (run 113 on the old outline: 64.5 ps)
and the partition clock pins within 14.6 ps of each other, and in run
022's partition the mean insertion delay is 309.2 ps at SS with 44.0 ps of
skew and its port registers within 16.0 ps of the mean (run 023 after its
ECO: 309.5 ps, 44.4 ps and 15.9 ps). The floorplan
check passes on run 022's placed partition (53.8% utilization) and run
119's top, and the SLVT share is 0% at both levels (run 023's partition:
0.00% of 120,346 cells).
