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

![Placed partition, run 011](runs/images/srt_carrier_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their cover are in
`doc/design_review.rst`, and the partition budgets are in `doc/budgets.rst`.

## Status

The design is not signed off, and its RTL is not frozen. Both levels are
synthesized and placed at full size; no clock tree, routing or GDS of the
current RTL exists yet. The table below gives the targets against the
measured results, each with the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `ENGINES` | 1 to 4, nearest the planned size | 1 | 010, `498dd87` |
| Partition cells, synthesized | 72,000 (1.5 x 48,000) | 120,672 (about 110,000 logic) | 011, `498dd87` |
| Spine cells, synthesized | 42,000 (1.5 x 28,000) | 54,139 (about 48,000 logic) | top place, `287493c` |
| Partition placed WNS, `core_clk` at SS | -62 ps at placement | -500 ps (TNS -61.4 ns) | 011, `498dd87` |
| Partition hold at placement | 0 ps | -11 ps | 011, `498dd87` |
| Partition outline | 53% at 1.3:1 | 54.2%, 203.04 x 155.79 um | 011, `498dd87` |
| Top placed WNS at SS | 0 ps | -1,234 ps through the pre-tree partition view; -599 ps in the spine's fill-in multiplier | 106, `287493c` |
| Model loop | 48 cycles | 40 cycles by the gap search (bench `loop`), at most 43 over all runs | bench, this commit |
| Block cycles x engines | 2,048 | 2,048 | bench `workload` |
| Bench runs | 12 of 12 | 10 of 12 (second-order r0 bias, listed) | bench, this commit |
| Model against float reference | bound stated | 0.0038 rad, 2.56 tap LSB | `test_fixed_within_float_bound` |
| SLVT share per level | 28% | 0% (LVT only) | 011 |
| Static IR drop | 0.5% partition, 2.5% top | not run | |
| Setup, hold, DRC, LVS at sign-off | all clean | not run | |

Open items stand in `signoff/pending`. The main ones are the partition's
size and stage timing (the tap generator, moment accumulator and Stokes
mapping stages were pipelined further after run 011 and are not placed yet),
the spine's size, its fill-in multiplier stage and AXI ready path, and the large-angle
composition of rotations (review finding D13), which the model tests keep as
an expected failure.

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
| `make carrier-gpl-abstract`, `carrier-abstract` | Partition LEF and SS Liberty for the top |
| `make top-synth`, `top-floorplan`, `top-place` | Top flow stages |
| `make top-check` | Floorplan and scan targets of the placed design |
| `bash tests/run_bench.sh` | All testbench runs in Verilator |
| `python3 -m pytest tests` | Reference model tests |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both
levels, the model tests, the partition flow through global placement with
its timing views, the early sign-off of the placed partition and of the top
floorplan, and the floorplan check with its fault input. The partition's
synthesis and timing-driven global placement take about an hour, well over
the 20-minute aim. `make signoff` and the hand-off views are not written
yet.
