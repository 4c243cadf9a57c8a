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

![Routed partition, run 013 (scripts/layout_image.py)](runs/images/srt_carrier_routed.png)

![Routed top level, run 113 (scripts/layout_image.py)](runs/images/kangri_srt_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their cover are in
`doc/design_review.rst`, and the partition budgets are in `doc/budgets.rst`.

## Status

The design is not signed off. Its RTL is frozen at commit `7f285b1`
(specification, section RTL freeze). The partition is routed to GDS with
no routing violation and has run through the sign-off command (run 014);
its routed ECO has not yet completed (run 016). The top has its
own clock branch to the partition pins (run 112) and is routed to GDS
with no routing violation on the routed partition's views (run 113). The table below gives
the targets against the measured results, each with the run and commit
that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `ENGINES` | 1 to 4, nearest the planned size | 1 | 010, `498dd87` |
| Partition cells, synthesized | 72,000 (1.5 x 48,000) | 114,701 | 013, `dc2c143` |
| Spine cells, synthesized | 42,000 (1.5 x 28,000) | 53,491 | 108, `6015236` |
| Partition WNS at placement, SS | -62 ps | +5.8 ps | 013, `dc2c143` |
| Partition WNS after the tree, SS | 0 ps | -9.3 ps (TNS -191 ps), hold +14.7 ps | 013, `dc2c143` |
| Partition WNS at global route, SS | 0 ps | -69.9 ps, 370 hold misses | 013, `dc2c143` |
| Partition detailed route | 0 violations | 0 violations (2 h 4 min, 8 threads) | 013, `dc2c143` |
| Partition sign-off setup, SS | 0 ps | -69.4 ps, 257 endpoints | 014, `dc2c143` layout |
| Partition sign-off hold, SS / TT / FF | 0 ps | -40.8 / -71.6 / -91.1 ps at SRAM data inputs | 014, `dc2c143` layout |
| Partition sign-off DRC, LVS, clocks, SDC, equivalence | pass | pass | 014, `dc2c143` layout |
| Partition sign-off routing, exceptions | pass | pass (562,970 um of wire) | 015, `dc2c143` layout |
| Partition gate-level runs | 12 of 12 on both netlists | 10 of 12, the RTL's own two misses | 014, `dc2c143` layout |
| Partition sign-off slew | 320 ps | 1.11 ns at test control pins, 1,211 pins over | 014, `dc2c143` layout |
| Partition global route overflow | 0 | 0 (M2 46.7%) | 013, `dc2c143` |
| Partition outline | 53% at 1.3:1 | 203.04 x 155.79 um, 51% placed | 013, `dc2c143` |
| Top WNS after the tree, SS, one corner | 0 ps | setup -211.3 ps (`u_model_fit`), hold +19.4 ps; FF hold -16.3 ps | 113, `5c79173` |
| Top partition clock pins | within 20 ps, one insertion delay ahead of the spine | 1.5 ps apart, 330.0 ps ahead (insertion 338.2 ps) at SS | 113, `5c79173` |
| Top AXI registers against core registers | no limit written | 911.5 ps against 918.6 ps at SS, 8.3 ps skew | 113, `5c79173` |
| Top global route overflow | 0 | 0 (M3 32.0%, M5 29.9%) | 113, `5c79173` |
| Top detailed route | 0 violations | 0 violations (seven passes, 27.8 GB) | 113, `5c79173` |
| Top sign-off: lock, design, placement, crossings, grid, equivalence, macros | pass | pass; slack, clocks, electrical, power, IR, DRC and LVS had not reported | 114, `4cdf68d` |
| Top die | from the partitions and channels | 457.92 x 650.43 um (297,845 um2) | 108, `87b9a13` |
| Model loop | 48 cycles | 40 cycles by the gap search (bench `loop`), at most 43 over all runs | bench, `a268bd2` |
| Block cycles x engines | 2,048 | 2,048 | bench `workload`, `a268bd2` |
| Bench runs | 12 of 12 | 10 of 12 (second-order r0 inside the input's dead zone, listed) | bench, `a268bd2` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | not judged: the failing runs stop both checks | CI, `6c57970` |
| SLVT share per level | 28% | 0% (LVT only) | `check_slvt`, run 012 |
| Static IR drop | 0.5% partition, 2.5% top | not run | |
| IR drop, power at sign-off | 0.5% partition, 2.5% top | not reported at either level yet | 014, 114 |

Open items stand in `signoff/pending`. The main ones are the partition's
and the spine's size, the partition's routed ECO (run 016), the spine's
setup miss in `u_model_fit` (-211 ps after the tree), the second-order
bench check, which the 10-bit input's dead zone keeps from 1 LSB, and the
large-angle composition of rotations (review finding D13), which the model
tests keep as an expected failure. The `rtl` check's pairing failure has
its cause and a synthesis fix (run 017), which the routed partition
predates. The top's first sign-off run (run 114) had not finished at this
commit, and flat timing on both routed levels and `make signoff` end to
end have not completed.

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

`make signoff` runs them after both sign-off runs; none has yet run on a
routed level. On the current databases the floorplan check passes both
levels, the SLVT share is 0% at both, the partition's tree has a mean
insertion delay of 353 ps at SS with 38 ps of skew and its port registers
within 5.6 ps of the mean, and the scan shift passes both partition
chains in full and all 18 top chains in the reduced `--cone` simulation
(the top's full netlist did not finish building in Verilator). After the
top's new tree (run 113) the clock check puts the eight partition pins
within 1.5 ps of each other at SS and 0.9 ps at FF, one insertion delay
ahead of the spine's register mean, with no clock pin over its slew limit.
It fails on the axi_phase register, 68.6 ps from the core registers' mean
at SS against 30 ps, which the tree step now corrects for the next run.
