..
   ===========================================================================
   135_mended_partition_routed.rst : mended partition routed, repaired, signed off
   ===========================================================================

==========================================================
Run 135: mended partition to GDS
==========================================================

The partition RTL of commit ``96c9e1e`` (the RTL of run 134, with the
prefix adder moved into ``srt_pkg``, bit for bit the same results) was
taken through the committed flow: ``make carrier-place`` (4 threads),
``carrier-route`` (8), ``carrier-final``, ``carrier-eco`` (repair session
and routing session, 8 threads, commit ``5558e6c``) and
``carrier-abstract``. Synthesis and the floorplan came from a build of
the same inputs, whose content hashes matched.

Placement, the tree and global route repeat run 134 exactly: the
placed and tree databases have the same checksums, and global route gives
the same figures.

=============================== =========================================
Figure                          Run 135
=============================== =========================================
Cells, synthesis                160,634 (20,867 um2)
Setup WNS after placement, SS   +15.6 ps
Hold buffers, tree / global     11,286 / 2,956
route
Global route                    0 overflow, 29.15% of resources (M2
                                49.4%), 1,015,357 um; setup -24.2 ps
                                (TNS -807 ps) after repair
Detailed route                  0 violations after 8 passes, 1 h 35 min
                                on 8 threads, peak 45.3 GB (router's
                                figure; 46.4 GB resident)
Final report (flow, SS)         setup +2.46 ps, TNS 0, no hold miss,
                                no slew or capacitance violator at the
                                flow's limits; 22,713 um2, 55%
Routed ECO, repair on the       15 slew misses at a 10% margin before
routed SPEF                     repair; 13 buffers; no setup or hold miss;
                                the carrier input hold step added nothing
                                (0 of 89 input registers short)
Routed ECO, route               795 nets without wires, 0 violations after
                                6 passes, 32.5 min on 8 threads, peak
                                44.7 GB; 0 nets left open
Final report after the ECO      setup +2.46 ps at SS, TNS 0
=============================== =========================================

The detailed route's peak came within 1 GB of the machine's 47 GB. The
routed ECO now routes in an OpenROAD session of its own
(``flow/common/eco_route.tcl``), which did not lower the router's peak
(44.7 GB): the router keeps the standing wires, and its first pass visits
the whole partition (2,777 markers after it, against 53,689 in the first
pass of the full route).

Sign-off: the whole run (``signoff run signoff/srt_carrier.toml -j 6
--record``, beside the top's detailed route and routed ECO).

=============== ==========================================================
Check           Result
=============== ==========================================================
slack           FAIL: setup -2.2 ps at SS in the functional mode from
                ``meas_data[46]`` into ``u_meas_in/bin_data[46]``, 4 of
                21,679 endpoints, -6.8 ps in all; every other mode and
                corner met
electrical      FAIL only on the pending row of run 130's two slew pins,
                which no longer fail (the row is to be removed)
size            OPEN (listed): 146,340 cells, buffers and ties aside,
                against 72,000
bench           OPEN (listed): 13 of 15 items; the two second-order runs
                (step sums -18 and -41 LSB)
coverage,       OPEN (listed): not judged, the second-order runs fail
mutants
pass            lock, design, structure, placement, grid, crossings,
                equivalence (1,634 s), corners, LVS (metal traced to the
                cell pins; the kit has no LVS deck), parasitics, clocks,
                SDC, constrained, exceptions, macros, ``rtl`` (34 of
                33,798 compare points by 20,000 random cycles)
gatesim         OPEN (listed): 20 of 24 items; the second-order runs
                fail on the synthesized and the final netlist from every
                start, as on the RTL; every other run passes on both
power, ir       PASS: 43.11 mW at SS on the workload; static drop 0.36%
                (2.27 mV) on VDD from its 43 pin shapes on M5
routing, drc    PASS; the deck ran on 87 of the die's 432 windows (27,301
                markers in 13 rules that stock blocks break too, not
                judged)
not applicable  frozen, rebuilt, antenna, levels, goals, faults, record
                (20 figures written to ``runs/signoff.csv``)
=============== ==========================================================

Verdict: SIGNOFF FAIL srt_carrier (20 passed; failed: slack,
electrical; open: bench, coverage, mutants, gatesim, size). The run took
2 h 30 min on 6 cores beside the top's routes, most of it in the
benches' and gate-level runs' Verilator builds.

The own checks read the final database: ``scripts/check_clock.py
--level carrier`` passes (0 checks failed), and ``scripts/scan_shift.py``
shifts both chains (5,405 flops each, inverting) with 65 bits matched.
