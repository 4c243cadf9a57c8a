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

Sign-off (``signoff run signoff/srt_carrier.toml --record``, on 6
cores beside the top's routes) had, when this record was written, passed
lock, design, structure, placement, grid, crossings and equivalence, and
judged size open: 146,340 cells, buffers and ties aside, against 72,000.
The rest of the run had not ended.
