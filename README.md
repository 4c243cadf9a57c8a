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

![Routed partition on its new outline, run 020 (scripts/layout_image.py)](runs/images/srt_carrier_routed.png)

![Routed top level, run 113 (scripts/layout_image.py)](runs/images/kangri_srt_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their cover are in
`doc/design_review.rst`, and the partition budgets are in `doc/budgets.rst`.

## Status

The design is not signed off. Its RTL was frozen at commit `7f285b1`;
five later changes each answer a setup miss in a report (specification,
section RTL freeze): three in the spine's fit (commits `94f7a62`,
`8308f9e`, `990bef0`), the `scan_en` gate on the partitions' chain inputs
(`69b2c3d`) and one operand select register per round sum (`9dbe224`).
The partition was routed on its new outline (194.83 x 149.31 um) with its
constants folded (run 020): DRC, LVS, routing and twelve more sign-off
checks pass, the constant-select slew misses are gone (719 to 62), and
setup (-61.1 ps) and hold (-30.3 ps at FF) miss because that run's global
route was taken without repair. The repair on the routes had legalized the
whole partition after every hold move at the SRAM inputs; commit `a424917`
moves that repair to the tree stage. The `rtl` check's misses come from 17
flops that synthesis merged or tied off; the synthesis now keeps every RTL
flop (commits `1ef9a4e`, `d401703`), and that netlist meets setup after
placement and misses by 10.9 ps after the tree, but its global route
overflows in the SRAM channels (run 021).
The top on the new outline, with the spine in its column and its channels
blocked for placement, meets setup and hold after its tree and routes
globally without overflow (run 118), as it does on run 020's routed
partition views (run 119), but has not been detail routed; the routed top
of runs 113 to 116 is on the old outline.

The table below gives the targets against the measured results, each with
the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `ENGINES` | 1 to 4, nearest the planned size | 1 | 010, `498dd87` |
| Partition cells, synthesized | 72,000 (1.5 x 48,000) | 108,085; 98,651 buffers and ties aside (sign-off `size`) | 018, `43ef3c2` |
| Spine cells, synthesized | 42,000 (1.5 x 28,000) | 54,177 with the fit changes (53,491 in run 108) | 117 pass 3, `990bef0` |
| Partition WNS at placement, SS | -62 ps | +4.8 ps with every RTL flop kept (run 013: +5.8 ps) | 021, `d401703` |
| Partition WNS at global route, SS | 0 ps | -22.1 ps (TNS -1,086 ps), no hold below 25 ps; after the tree on the new outline -10.9 ps (TNS -74 ps), hold +18.2 ps (run 021) | 018, `43ef3c2` |
| Partition global route overflow | 0 | 0 (30.4% of tracks) on the new outline | 020, `3abf243` |
| Partition detailed route | 0 violations | 0 violations (1 h 27 min, 8 threads, 33.0 GB) | 020, `3abf243` |
| Partition sign-off setup, SS | 0 ps | -61.1 ps, 141 endpoints, global route without repair (run 018 with repair: -16.6 ps) | 020, `3abf243` |
| Partition sign-off hold, SS / TT / FF | 0 ps | met / -1.8 / -30.3 ps at SRAM write data, global route without repair (run 018: met at all three) | 020, `3abf243` |
| Partition sign-off slew | 320 ps | 0.997 ns, 62 pins over, SRAM clock gate `SE` pins (run 018: 719 pins, constant selects) | 020, `3abf243` |
| Partition sign-off DRC, LVS, routing, clocks, SDC, equivalence, structure, crossings, exceptions | pass | pass (15 checks; verdict PARTIAL, bench and power checks left out) | 020, `3abf243` |
| Partition sign-off `rtl` | pass | 462 of 8,275 registers differ, all behind 17 flops that synthesis merged or tied off; kept from commit `d401703`, not yet checked | 020, `3abf243` |
| Partition power, SS, workload | estimate | 35.35 mW, SRAMs 8.42 mW | 019, `dc2c143` layout |
| Partition static IR drop | 0.5% | 0.335% VDD, 0.317% VSS | 019, `dc2c143` layout |
| Partition outline | 53% at 1.3:1 | 194.83 x 149.31 um from run 018's synthesis, routed at 56.3% utilization; 52.6% at the start with every flop kept (run 021) | 020, `3abf243` |
| Top sign-off verdict | SIGNOFF PASS | FAIL: rtl, power, ir, electrical, levels, record; open: slack, size, bench, coverage, mutants, gatesim | 115, `215162e` |
| Top sign-off setup, SS | 0 ps | -244.8 ps (`u_model_fit/round_sum`) | 115, `215162e` |
| Top sign-off hold, SS / TT / FF | 0 ps | -46.2 / -44.3 / -52.1 ps into the partition pins | 115, `215162e` |
| Top sign-off slew | 320 ps | 0.90 ns, 287 pins over at SS | 115, `215162e` |
| Top sign-off DRC, LVS, clocks, SDC, equivalence, crossings | pass | pass | 115, `215162e` |
| Top spine registers, SS | spread within the hold the flow can repair | 842 to 1,006 ps routed (run 116); in the column 843 to 886 ps after the tree, hold met with 11,286 buffers | 117, `4ce93e3` |
| Top port registers from the core mean | 30 ps | 64.5 ps routed (run 113); 6.8 ps SS, 4.5 ps FF after the tree in the column | 117, `4ce93e3` |
| Top WNS after the tree, SS, spine in its column | 0 ps | -0.2 ps (TNS -0.2 ps), hold met with 6,205 buffers, partition tree views | 118 pass 3, `9835a9c` |
| Top partition clock pins | within 20 ps, one insertion delay ahead of the spine | 13.1 ps apart at SS (routed) | 116 on 113, `215162e` |
| Top global route overflow | 0 | 0 on the new outline (M3 30.3%, M5 29.1%); 8,853 without the channel blockages | 118 pass 3, `9835a9c` |
| Top detailed route | 0 violations | 0 violations on the old outline (seven passes, 27.8 GB); not run on the new outline | 113, `5c79173` |
| Top die | from the partitions and channels | 441.50 x 624.51 um (275,724 um2) with the new partition outline; run 113 at 457.92 x 650.43 um | top floorplan, `8253449` |
| Flat setup, SS func | 0 ps | -244.8 ps (spine) | 116, `215162e` |
| Flat hold, SS / FF | 0 ps | -35.3 / -87.5 ps at SRAM inputs in every copy; boundary -23.6 / -29.0 ps | 116, `215162e` |
| Partition clock offset from the top's registers | 20 ps | 16.2 ps SS, 11.8 ps FF | 116, `215162e` |
| Partition budgets in eight contexts | all met | 26 groups over at SS func (early inputs, `meas_*` late by up to 22 ps) | 116, `215162e` |
| Model loop | 48 cycles | 40 cycles by the gap search (bench `loop`), at most 43 over all runs | bench, `990bef0` |
| Block cycles x engines | 2,048 | 2,048 | bench `workload`, `990bef0` |
| Bench runs | 12 of 12 | 10 of 12 (second-order r0 inside the input's dead zone, listed) | bench, `990bef0` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | not judged: the failing runs stop both checks | 115, `215162e` |
| SLVT share per level | 28% | 0% (LVT only) | `check_slvt`, run 012 |
| Top power and IR drop | 2.5% top | not measured: sign-off stops on the SRAM's power setting at the top | 115, `215162e` |

Open items stand in `signoff/pending`. The main ones are the partition's
and the spine's size, the partition's setup, hold and slew on a layout
whose global route was repaired (the next build, with the SRAM hold repair
at the tree stage and every RTL flop kept, has not been routed), the
`rtl` check's register pairing on that build, the top's detailed route and
sign-off on the new outline, flat timing on both new levels, the
second-order bench check, which the 10-bit input's dead zone keeps from
1 LSB, the top's power and IR check, and the large-angle composition of
rotations (review finding D13), which the model tests keep as an expected
failure. `make signoff` end to end has not been run.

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
| `make carrier-route`, `carrier-final`, `carrier-eco` | Partition detailed routing, final report and GDS, routed ECO |
| `make carrier-gpl-abstract`, `carrier-abstract` | Partition LEF, Liberty at SS, FF and TT (one session each), netlist, SPEF and SDC |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-final` | Top flow stages to GDS |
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
| `scripts/flat_timing.sh` | Both levels flat in sta with each instance's parasitics, SS and FF, both modes, and each partition copy's ports against its budgets | missing netlists; `--estimate` without a database |
| `scripts/scan_shift.py` | A pattern through every chain in shift mode at 100 MHz | a netlist with one chain link reconnected |
| `scripts/four_state.sh` | No control output unknown after reset (Icarus) | a run that skips the reset |

`make signoff` runs them after both sign-off runs, and has not yet run end
to end. Flat timing ran on both routed levels in all four corners and modes
(run 116) and fails as the table above gives. The clock check on the routed
top at SS in the functional mode (run 113 with its sign-off parasitics)
puts the partition pins within 13.1 ps of each other and passes the clock
slew, and fails on four port registers, worst the reset synchronizer's
second stage at 64.5 ps from the core registers' mean against 30 ps. On
the top placed with the spine in its column (run 117, after the tree) it
passes at SS and FF, with the port registers within 6.8 ps. On the
earlier databases the floorplan check passes both levels, the SLVT share
is 0% at both, the partition's tree has a mean insertion delay of 353 ps at
SS with 38 ps of skew and its port registers within 5.6 ps of the mean, and
the scan shift passes both partition chains in full and all 18 top chains
in the reduced `--cone` simulation (the top's full netlist did not finish
building in Verilator).
