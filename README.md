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

![Routed partition after its routed ECO, run 135 at commit 5558e6c (scripts/layout_image.py)](runs/images/srt_carrier_routed.png)

![Routed top level after its routed ECO, run 137 at commit 9b05cd1, 0 router markers (scripts/layout_image.py)](runs/images/kangri_srt_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their cover are in
`doc/design_review.rst`, and the partition budgets are in `doc/budgets.rst`.

## Status

The design is not signed off, and the present RTL has no finished
layout. The RTL mends seven faults, each with a test that failed before
the mend (specification, section RTL freeze; review table, D13 and D20 to
D32):

- An AXI reset that met a core reset left BVALID and RVALID high and
  the old p0 in the first rows, because `axi_clk` stopped in a core
  reset. `axi_clk` now runs through a core reset, both reset ports are
  sampled by plain synchronizers, and the state bank holds p0 from the
  end of its reset (commits `b9d1c74`, `b873b25`, `817f882`).
- A stream of reads starved a waiting write. A read taken beside a
  waiting write now makes that write owed (`7c56867`).
- A core reset dropped the AXI readies between `axi_clk` edges through an
  asynchronous clear that no timing check sees. The slave now closes
  through an `axi_clk` register and no clear path is left (`b9d1c74`).
- Large rotations were not tracked, because rotation vectors were added.
  Each partition now keeps a reference rotation, and every bin a small
  deviation from it (`07dca47` to `fcdae48`, reviewed as D20 to D25).
- Small measurement noise settings took the tracker off its error bound
  or made it diverge, because a covariance stored in Q20 cannot hold the
  small eigenvalues that such settings leave beside a large one. The
  state now holds the Cholesky factor of P, the gain comes from the
  exact adjugate of S, and the covariance from the Joseph form, factored
  again (`86175f6` to `da301b7`).
- A block dropped late in its own block made the partition refuse the
  next block, which came on time, because a bin 0 was refused for a fixed
  115 cycles after the last accepted bin of a dropped block. A bin 0 is
  now refused only while fewer than `117 - s j` cycles have passed since
  the last accepted bin j (s the bin spacing), so only a drop within the
  first bins of a block delays the next one (`3f9592f`, `ecff0fb`; D30,
  D31; bench run `late_drop`).
- The gain K saturated at q = r = 1 LSB with rs at the top of its range,
  where an entry of K reaches -2.07 against the +-2 of its 22 bits. K now
  leaves the gain unit as a 22-bit mantissa with a common exponent of 0
  to 12, applied by shifts in the covariance update (`f2d4e53`; D32; model
  tests and the gain unit's bench with 242 large-gain vectors).

Two faults of the reference model's precision stay open as listed misses
(pending item `model_bound`, review finding D33), with their causes in
`doc/model.rst`, Limits. At the reset rs, sources 45 (q = 0x100, r = 1
LSB) and 167, 396 and 306 (q = r = 1 LSB) leave the bound by 0.09 to
0.22 tap LSB (4.09 to 4.22 LSB against 4) with a port floor within it,
from the 12-bit tap words and the Q10 w. A bin whose output Stokes vector
stays fixed lies 0.0086 to 0.0336 rad from the float filter at q = r =
1 LSB and rs = 0xFFFFF, because the Q19 factor in the state rounds the
column of the large eigenvalue by more than the small eigenvalues.

The present RTL (commit `ecff0fb`) passes 25 of the 27 bench runs
(`tests/run_bench.sh`); the two second-order runs fail on their step sums
(-17 and -41 LSB against 1 LSB) and stay listed misses. Every tap of every
run matches the bench's own reference and the case files bit for bit.
The model loop is 45 cycles by the `loop` run's gap search and at most 48
in the other runs, and the tap latency is 48 cycles at `ENGINES` = 1. On
the same commit the model tests pass (71, and the 2 listed misses fail as
expected), the four-state check passes (4 of 4 starts), the partition
check (`tests/unit/carrier_check.py`) passes at `ENGINES` = 1, 2, 3 and 4,
and the gain and covariance unit benches pass (20,442 gain vectors, among
them 242 large-gain ones, and 26,074 covariance records). The unit
benches of the Stokes map, the tap generator, the moments, the model
evaluation and the bench's reference passed on `da301b7` and were not
run again, since their RTL has not changed.

The gain unit keeps its x result at 24 cycles and its K at 34, and the
covariance unit takes 71 cycles, so a bin's write-back lands 111 cycles
after it enters. The present RTL synthesizes to 361,066 cells (45,458 um2,
run 147), of which the Kalman engine is 35,800 um2, against 343,465 cells
before the gain's exponent (run 145) and 160,634 before the factored
update (run 134). Its outline at 53% is 341.712 x 261.630 um, and the
cell count is 5 times the size target. Synthesis maps to LVT, and from
placement on the repair may swap cells to SLVT (specification, threshold
voltage).

Run 147 takes the present RTL through the tree and global route on 8
threads. The tree builder had balanced the SRAM clocks with the
registers, so the SRAM inputs met the SRAM's 50 ps of hold from their
data paths alone, and in run 145 their hold buffers filled the channel
mouths, where 63 global route overflows stood. Five buffers are now taken
out of the SRAM gates' delay chain after the tree
(`flow/srt_carrier/sram_clock.tcl`), which puts the SRAM clocks 108 ps
(SS) and 54 ps (FF) ahead of the register mean, and the global route has
no overflow (33.79% of resources). After the tree, setup misses by
56.4 ps (722 endpoints, every one in the gain unit; run 145 before the
exponent: 47.1 ps, 282 endpoints), and the hold repair stalls 21.5 ps
short of its 25 ps margin on one scan input. The detailed route of the present
partition has not been run: it needs more memory than the machine's
47 GB (run 144), and run 147's global route stage was stopped in its
hold repair, which stood on one scan input, so it wrote no database.
Its setup repair, bounded at 300 iterations, ended at -45.8 ps (1,421
endpoints, all in the gain unit).
The top of run 148, on run 147's tree views, misses setup by 141.9 ps
after its tree, from `carrier_mask` into the row pair sums along the
taller die (1,074 um), and by 40.3 ps on its global routes, on the
carrier inputs into the partition pins, with hold met and no overflow.

The last finished layouts are of commit `96c9e1e`, the RTL of the first
four mends with the earlier Kalman update, and neither level signs off.
The partition (run 135) is routed, repaired on its routed extraction
(`5558e6c`) and judged in a whole sign-off run: setup misses by 2.2 ps at
SS on four input paths (`meas_data[46]`); size, bench, coverage and
mutants stay open on their listed rows; LVS, equivalence, `rtl`, clocks,
SDC, crossings, corners, parasitics, power (43.11 mW), IR drop (0.36%),
routing and DRC (87 of 432 windows) pass; the verdict is SIGNOFF FAIL.
The top (run 137, `9b05cd1`) was judged only with `--only`: setup
-40.4 ps at SS (`u_model_fit/round_select[8]` into the fit's round sum,
and 289 `meas_*` inputs into the partition pins to -26.8 ps), hold
-1.5 ps at FF, and `electrical` fails on two slew pins. Flat timing was
last run on runs 135 and 136 at SS in the functional mode: -55.4 ps, with
22 port groups over the partition's budgets.

`make ci` was last run from a clean clone of `39b6277`: both levels'
benches (the second-order runs on their listed rows), the model tests, the
partition's synthesis, floorplan, global placement, its early views and
its `--early` sign-off (placement passes) completed; the top's floorplan
and the steps after it were not judged.

The routed layouts of the earlier RTL (before `b9d1c74`), the partition of
runs 023 and 130 and the top of run 123, keep their records in `runs/`;
the rows of the table below that name them describe that RTL, and the
rows marked "mended RTL" describe commit `96c9e1e`, before the factored
Kalman update. The table gives each figure with the run and commit that
produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| `ENGINES` | 1 to 4, nearest the planned size | 1 | 010, `498dd87` |
| Partition cells, synthesized | 72,000 (1.5 x 48,000) | 100,260 buffers and ties aside (sign-off `size`), every RTL flop kept (run 018: 98,651) | 022, `5cf0e17` |
| Spine cells, synthesized | 42,000 (1.5 x 28,000) | 54,177 with the fit changes (53,491 in run 108) | 117 pass 3, `990bef0` |
| Partition WNS at placement, SS | -62 ps | +1.4 ps with every RTL flop kept | 022, `5cf0e17` |
| Partition cells, synthesized, mended RTL | 72,000 | 160,634 cells, 20,867 um2 (every cell; run 018: 108,085, 14,685 um2) | 134, `0b06cd8` |
| Partition cells, synthesized, present RTL | 72,000 | 361,066 cells, 45,458 um2 (Kalman engine 35,800 um2); run 145 before the gain's exponent: 343,465 cells, 43,427 um2; run 138 before the units shared their multipliers: 612,039 cells | 147, `ecff0fb`; 145, `3f9592f` |
| Partition outline, present RTL | 53% at 1.3:1 | 341.712 x 261.630 um (52.95%) | 147, `e684186` |
| Partition after the tree, present RTL | 0 ps | setup -56.4 ps (722 endpoints, TNS -11.7 ns), every failing endpoint in the gain unit; hold -21.5 ps with the flow's 25 ps margin, on one scan input where the repair stalled at its bound (5,556 buffers); SRAM clocks 108 ps (SS) and 54 ps (FF) ahead of the register mean | 147, `dd0a394` |
| Partition global route, present RTL | 0 overflow, 0 ps | 0 overflow (33.79%, M2 56.24%), 2,525,007 um; setup -45.8 ps after 300 repair iterations (1,421 endpoints in the gain unit); the hold repair stalled on one scan input and the stage was stopped; run 145 with the SRAM clocks balanced to the registers: 63 at one SRAM channel mouth | 147, `7f5bbcb`; 145, `3f9592f` |
| Top at placement, present RTL | 0 ps | round sum +80.9 ps (ideal clocks, run 147's placed partition views; run 146: +116.4 ps); spine paths to the partitions not judged on placed views | 148, `dd0a394`; 146, `3f9592f` |
| Top after the tree on the partition's tree views, present RTL | 0 ps | setup -141.9 ps (122 endpoints, TNS -7.9 ns) from `carrier_mask[4]` into `u_moment_sum/pair_sum[0][49]`, a wire of 430 ps along the 1,074 um die; hold met at its 10 ps margin with 7,156 buffers; die 735.264 x 1073.790 um | 148, `dd0a394` |
| Top global route on the partition's tree views, present RTL | 0 overflow, 0 ps | 0 overflow (5.96%), 1,077,583 um; setup -40.3 ps after repair (637 endpoints, worst `u_carrier6/meas_data[25]`, the carrier inputs into the partition pins; -50.2 ps before); hold met at its 10 ps margin with 5,023 more buffers; not routed | 148, `dd0a394` |
| Partition outline, mended RTL | 53% at 1.3:1 | 231.984 x 177.390 um | 134, `0b06cd8` |
| Partition WNS at placement, SS, mended RTL | -62 ps | +15.6 ps (run 133 before the carry-save rows: -328.2 ps, 102 endpoints) | 134, `0b06cd8` |
| Partition global route, mended RTL | 0 overflow, 0 ps | 0 overflow (29.15%); setup -24.2 ps (TNS -807 ps) after repair, in the tap generator | 134, `0b06cd8` |
| Spine cells, synthesized, mended RTL | 42,000 | 53,208 with the partitions as macros | 133, `2d40ccc` |
| Partition global route, mended RTL, committed flow | 0 overflow, 0 ps | the same as run 134 (placed and tree databases identical): 0 overflow (29.15%), setup -24.2 ps (TNS -807 ps) after repair | 135, `96c9e1e` |
| Partition detailed route, mended RTL | 0 violations | 0 violations (8 passes, 1 h 35 min, 8 threads, peak 45.3 GB of the machine's 47 GB) | 135, `96c9e1e` |
| Partition final report, mended RTL | 0 ps | setup +2.46 ps at SS, no hold, slew or capacitance violator at the flow's limits | 135, `96c9e1e` |
| Partition routed ECO, mended RTL | no miss left | on the routed SPEF: 15 slew misses at a 10% margin, 13 buffers, no setup or hold miss, no carrier input hold step needed; 795 nets routed again to 0 violations (6 passes, 32.5 min, peak 44.7 GB), 0 left open; setup +2.46 ps at SS after it | 135, `5558e6c` |
| Top, mended RTL, on the partition's tree views | 0 ps, 0 overflow | 53,213 cells synthesized; die 515.808 x 736.830 um; after the tree setup -4.2 ps with 9,312 hold buffers; global route 0 overflow (8.18%), setup +5.7 ps, hold met at its 10 ps margin with 2,044 more buffers | 136, `cb7b84d` |
| Top detailed route, mended RTL | 0 violations | 0 violations (5 passes, 36.7 min, 8 threads, peak 20.5 GB) | 136, `cb7b84d` |
| Top on the routed partition views, before its ECO | 0 ps | on its SPEF: setup -155.6 ps (TNS -74.5 ns), hold -24.5 ps, 9 slew misses; after removing 3,942 of its own `meas_*` hold buffers and the clock step (2 pin steps, 1 register tree step): setup -81.1 ps, hold -17.1 ps; after repair, before routing: setup -26.7 ps (TNS -3.8 ns, worst at `u_carrier0/meas_data[46]`), hold +0.02 ps with 1,072 hold buffers, 8,078 nets to route again | 136, `5558e6c` |
| Top routed ECO, mended RTL | no miss left | the repair above, then 8,078 nets routed again: 392 markers left after the router's last pass (metal spacing, cut spacing and shorts, mostly against VDD and VSS), along the spine column and the west edge; the open-net stage found 0 nets without wires | 136, `5558e6c` |
| Partition sign-off, mended RTL | SIGNOFF PASS | whole run with `--record`: setup -2.2 ps at SS on 4 input paths (`meas_data[46]`); `electrical` fails only on the stale pending row of run 130; open on listed rows: size 146,340 cells, bench (24 of 26 with the second-order runs), coverage, mutants; pass: lock, design, structure, placement, grid, crossings, equivalence, `rtl` (34 of 33,798 points by random cycles), LVS, corners, parasitics, clocks, SDC, constrained, exceptions, macros, power 43.11 mW, IR 0.36%, routing, DRC on 87 of 432 windows; gatesim 20 of 24 (the second-order runs, listed); SIGNOFF FAIL on slack and electrical | 135, `5558e6c` |
| Top sign-off, mended RTL | SIGNOFF PASS | `--only` run (no verdict): setup -55.4 ps at SS func (478 endpoints, -5.45 ns), hold -4.4 ps TT, -9.6 ps FF; `macros` fails on the tree-stage LEF's blockage edge; `electrical` fails only on the stale pending row of run 123; pass: placement, structure, grid, parasitics, corners, routing, clocks, exceptions, constrained, SDC; not run: DRC, LVS, benches, equivalence, `rtl`, power, IR, project checks | 136, `5558e6c` |
| Top laid out again on one partition LEF, mended RTL | 0 violations, 0 ps | 62,302 cells routed; global route 0 overflow (8.23%), setup +11.6 ps on the flow SDC; detailed route 0 violations (8 passes, 37 min, 20.4 GB); routed ECO: -28.8 ps before routing, every signal net routed again to 0 markers (7 passes, 49 min in all, 20.8 GB) | 137, `9b05cd1` |
| Top sign-off on one partition LEF, mended RTL | SIGNOFF PASS | `--only` run (no verdict): setup -40.4 / +112.2 / +184.6 ps at SS / TT / FF (at SS `round_select[8]` into the round sum, 16 endpoints, and 289 `meas_*` inputs to -26.8 ps); carrier mask paths +53.4 ps; hold +14.1 / +6.6 / -1.5 ps; `macros` passes; `electrical` fails on 2 slew pins (420, 412 ps); not run: DRC, LVS, benches, equivalence, `rtl`, power, IR, size | 137, `9b05cd1` |
| Flat timing, mended RTL, SS func | 0 ps; clocks within 20 ps; budgets met | setup -55.4 ps, hold +3.0 ps; partition edges -39.6 ps setup, +3.0 ps hold; partition clocks up to 22.9 ps from the top's register mean; 22 port groups over budget; FF ended by the kernel for memory, shift not run | 135 with 136, `5558e6c` |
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
| Top die | from the partitions and channels | 735.264 x 1073.790 um for the present partition outline (run 148, `dd0a394`); runs 136 and 137: 515.808 x 736.830 um; routed runs 119 to 123: 441.50 x 624.51 um (275,724 um2) | top floorplan rules, `45b1aae` |
| Flat setup, SS func | 0 ps | -35.3 ps (spine, as sign-off); run 119: -67.6 ps | 125 (run 123 with 023), `b482584` |
| Flat hold, SS / FF | 0 ps | -17.2 / -5.5 ps in both modes, on the partition outputs into `u_moment_sum`; before the nets across the partitions' edges were joined, flat timing had read -72.6 / -41.1 ps on run 123 | 125 (run 123 with 023), `b482584` |
| Partition clock offset from the top's registers | 20 ps | -19.6 to +7.9 ps SS, +9.9 to +34.2 ps FF (both modes); run 123 before the edge nets were joined: -4.6 to -32.0 ps SS, +0.6 to +25.0 ps FF | 125 (run 123 with 023), `b482584` |
| Partition budgets in eight contexts | all met | 24 groups over at SS func, 26 at FF func, 38 at SS shift, 40 at FF shift (`meas_*`, `mom_*`, `sts_*`, `model_*`, `cfg_*`, `scan_*`); run 123 before the edge nets were joined: 24, 31, 38, 45 | 125 (run 123 with 023), `b482584` |
| Model loop | 48 cycles | 45 cycles by the gap search (bench `loop`), at most 48 over all runs (the poll of `FIT_COUNT` reads 50, 5 of them its own read); the RTL of the layouts: 40, at most 43 | bench, `ecff0fb` (`0b06cd8`) |
| Block cycles x engines | 2,048 | 2,048 | bench `workload`, `ecff0fb` |
| Bench runs | every run | 25 of 27 (12 runs of the design's bench and 15 more; the two second-order runs stop inside the input's dead zone, step sums -17 and -41 LSB, listed); tap latency 48 cycles | bench, `ecff0fb` |
| Four-state check | no control output unknown, responses low in reset | pass, 4 of 4 starts | `scripts/four_state.sh`, `ecff0fb` |
| Reference model against the float model | 0.008 rad, 4 LSB | at the reset rs over sources 1 to 400: 0.0080 rad and 4.22 LSB, with sources 45, 167, 396 and 306 at 4.09 to 4.22 LSB (port floor within the bound; listed miss); q = r = 1 LSB at rs = 0xFFFFF over sources 1 to 200: 0.0107 rad and 5.09 LSB, 64 outside, 26 of them with the port floor outside too; a fixed output Stokes vector at q = r = 1 LSB and rs = 0xFFFFF: 0.0086 to 0.0336 rad (listed miss) | model sweep (`doc/model.rst`, Limits), `57c24fa` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | not judged: the failing runs stop both checks | 115, `215162e` |
| SLVT share per level | 28% | partition 0.52% after the tree (1,911 of 366,441 cells), top 0% at global route | `check_slvt`, 147 and 148 |
| Top power and IR drop | 2.5% top | not measured: sign-off stops on the SRAM's power setting at the top | 115, `215162e` |

Open items stand in `signoff/pending`. The main ones are the layout of
the present RTL at both levels, which needs the gain unit's stages
shortened (run 147: -45.8 ps on the global routes, every failing endpoint
in the gain unit) and a detailed route that fits the machine's memory
(run 144); the partition's four input paths at SS (-2.2 ps) and the top's
setup, hold and slew after its routed ECO (run 137), both on the earlier
RTL; the partition's and the spine's size; the second-order bench check,
which the 10-bit input's dead zone keeps from 1 LSB (and with it
coverage, mutants and the gate-level runs); the reference model's bound
at small q and r (`model_bound`); flat timing at FF and in shift; and the
top's power and IR check. `make signoff` end to end has not been run.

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
| `make carrier-gpl-abstract`, `carrier-cts-abstract` | Early partition views (LEF, Liberty at SS, FF and TT, one session each) from global placement (for CI's top floorplan) or from the clock tree stage (on which the top is synthesized, placed, clocked and routed), in `abstract/base_early` |
| `make carrier-abstract` | Routed partition views: LEF, Liberty at SS, FF and TT (one session each, each port's own figures), netlist, SPEF and SDC; the top's final stage, ECO and sign-off read them |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco` | Top flow stages to GDS, then the routed ECO (the top's own carrier input hold buffers removed, clock step, repair) |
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
input. It takes well over the 20-minute aim: on this machine with other
runs beside it, each level's bench took about 26 minutes in sign-off, most
of it in Verilator's build of the testbench, and the top's coverage another
28, before the partition's synthesis and global placement.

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
| `scripts/four_state.sh` | No control output unknown after reset, and BVALID and RVALID low in the reset (Icarus, four starts, no clock edge for an enable that is not 1) | a run that skips the reset; the RTL of commit `84e0503`, before the AXI reset mend, where BVALID and RVALID are unknown or high from reset cycle 4 to 4 cycles after the release; the RTL of commit `843950a`, whose gain unit had 256 logic loops, where three starts stop at time zero and fail by the 900 s limit |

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
ECO: 309.5 ps, 44.4 ps and 15.9 ps). The floorplan check passes on run
147's placed partition (52.2% utilization, 2 chains of 11,190 flops) and
run 148's placed top. The SLVT share is 0.52% of the cells (1,911 of
366,441) after run 147's tree and 0% in run 148's top at global route.
