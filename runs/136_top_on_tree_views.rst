..
   ===========================================================================
   136_top_on_tree_views.rst : mended top laid out on the partition's tree views
   ===========================================================================

==========================================================
Run 136: mended top on the partition's clock tree views
==========================================================

The top RTL of commit ``96c9e1e`` was synthesized and floorplanned with
the committed flow on the partition of run 135, and placed, clocked and
routed globally on that partition's views of its clock tree stage
(``make carrier-cts-abstract``, commit ``0e86708``; ``make top-cts`` and
``make top-grt`` on 4 threads, commit ``cb7b84d``). The partition's
routed views (run 135) keep its LEF's pins; only the blockage's lower
edge moves from 0.247 to 0.211 um. Their clock insertion at SS is 287.8
to 331.6 ps, against 298.3 to 350.6 ps in the tree views, and at FF
179.3 to 211.7 ps, against 191.3 to 218.2 ps.

=============================== =========================================
Figure                          Run 136
=============================== =========================================
Top cells, synthesis            53,213 with the eight partitions as macros
                                (175,541 um2 with them)
Die                             515.808 x 736.830 um (spine 242.784 to
                                273.024 um)
Tree step                       spine register mean 854.8 ps at SS, view
                                insertion 324.5 ps; register tree delayed
                                by 2 BUFx4; partition pins 584.7 to
                                584.8 ps against a target of 579.4 ps;
                                21 delay buffers
After the tree, SS              setup -4.22 ps (TNS -8.7 ps); 9,312 hold
                                buffers for 4,703 endpoints (worst
                                -100.1 ps, scan shift into the model
                                broadcast's row settings)
Global route                    0 overflow, 8.18% of resources (M3
                                27.1%, M5 26.1%), 829,196 um; setup
                                +5.7 ps at SS after repair, hold met at
                                its 10 ps margin with 2,044 more buffers
=============================== =========================================

The detailed route waited for the partition's routed ECO, since the
partition's router held 44 to 45 GB of the machine's 47 GB, and then ran
beside the partition's sign-off: 0 violations after 5 passes, 36.7 min
on 8 threads, peak 20.5 GB.

The final stage read the routed partition views of run 135. The routed
ECO (``make top-eco``, commit ``5558e6c``) judged it on its own SPEF:

=================================== =====================================
Step                                Figure
=================================== =====================================
Before the ECO                      setup -155.6 ps at SS (TNS -74.5 ns),
                                    hold -24.5 ps, 9 slew misses
Top's own ``meas_*`` hold buffers   3,942 removed from 712 carrier input
                                    paths
Clock step                          partition pins 10.8 ps apart, 20.8
                                    after 2 pin steps (the step rounds);
                                    1 register tree step (hold misses on
                                    the partition pins: 185.9 ps in all,
                                    against 2,755.2 at none and 8,652.4 at
                                    two); setup -81.1 ps, hold -17.1 ps
Repair, before routing              setup -26.7 ps (TNS -3.8 ns, 396
                                    endpoints, worst into
                                    ``u_carrier0/meas_data[46]``), hold
                                    +0.02 ps with 1,072 hold buffers (not
                                    all within the 10 ps margin), 512
                                    cells resized, 5 slew buffers
Nets routed again                   8,078
=================================== =====================================

The ECO's detailed route ran all its passes and ended with 392 markers
(157 metal spacing, 61 cut spacing tables, 56 shorts, 43 end-of-line
keep-outs, 8 end-of-line spacing, 67 to recheck), most against VDD and
VSS, spread along the spine column (x 240 to 280 um, all heights) and 40
on V3 at the die's west edge. The open-net stage found no net without
wires, and the stage wrote the database, reports and GDS.

Sign-off (``signoff run signoff/kangri_srt.toml -j 6 --only corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,routing,
placement,grid,macros,structure``, 13 min; so no verdict is given): 10
checks pass, among them routing (6 of 6, which does not see the
router's markers as opens or shorts) and clocks.

=============== ==========================================================
Check           Result
=============== ==========================================================
slack           OPEN on its listed row: setup -55.4 ps at SS in the
                functional mode from ``u_axi_regs/carrier_mask[1]``
                (``axi_clk``, launched at 1.00 ns behind the divider's
                gate) through the mask's fanout into
                ``u_moment_sum/pair_sum[1][23]``, 478 endpoints, -5.45 ns
                in all; hold -4.4 ps at TT and -9.6 ps at FF from
                ``u_moment_sum/pair_sum[0][131]`` into the scan input of
                ``u_model_fit/round_sum[7][9]`` (1 endpoint in the
                functional mode, 6 in shift at FF)
macros          FAIL: 7 differences between the partition LEF that the
                layout was made with (the tree stage's, blockages from
                y = 0.247 um) and the routed one that sign-off reads
                (from 0.211 um); the pins are equal
electrical      FAIL only on the pending row of run 123's slew pins,
                which no longer fail
pass            placement, structure, grid, parasitics, corners, routing,
                clocks, exceptions, constrained, SDC
not run         DRC, LVS, lock, design, benches, coverage, mutants,
                gatesim, size, equivalence, ``rtl``, crossings, power,
                IR, and the project checks
=============== ==========================================================

The ``macros`` failure comes from laying the top out on early views:
the tree stage's abstract bloats the blockages from the shapes placed at
that stage, and routing adds shapes nearer the lower edge. Views that
block the whole outline on M1 to M5 would give both stages one LEF.
Flat timing (``scripts/flat_timing.sh --signoff --corners ss --modes
func`` on the netlists and SS parasitics that both sign-off runs wrote,
23.5 min): setup -55.4 ps and hold +3.0 ps, as the top's own run; at
the partition edges setup -39.6 ps and hold +3.0 ps; partition clocks
up to 22.9 ps from the top's register mean against 20 ps; 22 port groups
over the partition's budgets (``meas_*``, ``mom_*`` and ``sts_*`` among
them). The FF session, started beside it and the partition's sign-off
run, was ended by the kernel for memory at 18.7 GB; the shift mode was
not run.
