# Kangri-SRT

Kangri-SRT is the joint polarization tracker of an eight-carrier coherent
receiver. Each carrier's frequency-domain equalizer streams the output and
error Jones vectors of its 256 bins once per block. A carrier partition
(`srt_carrier`) runs a Kalman predict-update on every bin's rotation estimate
and covariance, held in SRAM, returns new butterfly taps to its equalizer and
accumulates frequency moments of the updated rotations. The spine at the top
(`kangri_srt`) adds the moments of the eight carriers, fits a common rotation
with first- and second-order PMD terms and broadcasts it as every bin's
prediction for the next block. The design targets ASAP7 at 800 MHz (SS,
0.63 V, 100 C) as eight hardened partitions, six `fakeregfile_128x64` macros
each, around a spine.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their cover are in
`doc/design_review.rst`.

## Status

The design is not signed off. The table below gives the targets against the
measured results; each figure names the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition cells (synthesized) | 48,000 planned, 72,000 at most | open | |
| Spine cells | 28,000 planned | open | |
| Core clock, placed WNS at SS | 0 ps (-62 ps at placement) | open | |
| Model loop | 48 cycles | open | |
| Block time x engines | 2,048 cycles | open | |
| SLVT share per level | 28% | open | |
| Static IR drop | 0.5% partition, 2.5% top | not run | |

## Tools

The project needs the installed tools below.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off: bench, coverage, mutants, equivalence, timing, layout, DRC and LVS checks, configured in `signoff/` |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys | Synthesis and physical flow, driven by `make` |
| Verilator, Icarus Verilog | Simulation |
| Python 3 with pytest | Reference model and its tests |

## Test

The test command, which CI runs through `.ci/run`, is:

    make ci
