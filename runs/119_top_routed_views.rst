..
   ===========================================================================
   119_top_routed_views.rst : top to global route on the routed partition views
   ===========================================================================

==================================================================
Run 119: top to global route on the routed partition views
==================================================================

The top was built again from synthesis as variant ``route`` at commit
``57fc395``, now against run 020's routed partition views
(``make top-cts TOP_VARIANT=route CARRIER_VARIANT=outl``, then the flow's
global route stage alone), so that its detailed route can start from it.

The table below compares it with run 118's third pass, which used the
partition's views after its tree.

================================ ================= =================
Figure                           Run 118, pass 3   Run 119
================================ ================= =================
Partition views                  after the tree    routed
Partition insertion delay, SS    298.2 ps          330.3 ps
Spine register mean, SS          827.9 ps          851.3 ps
Hold buffers after the tree      6,205             12,336
Setup WNS after the tree         -0.2 ps           +2.4 ps
Global route overflow            0                 0 (11.4% of tracks)
Setup WNS after route repair     +2.8 ps           +2.1 ps
Hold after route repair          +10.0 ps, 1,035   +10.0 ps, 728
                                 more buffers      more buffers
================================ ================= =================

The routed views double the hold buffers after the tree. Their hold
requirements at the partition pins were not compared with the tree
views' in this run.

Detailed route and sign-off
===========================

``make top-route TOP_VARIANT=route CARRIER_VARIANT=outl`` at commit
``647c3bd`` took the global route again (same figures) and detail routed
the top in 17 passes to 0 violations, in 1 h 56 min on 8 threads with a
peak of 24.1 GB (run 113 on the old outline: 3 h 17 min, 27.8 GB).
``make top-final`` then wrote the fill, the final report and the GDS.

Sign-off ran with ``--only`` on every check but coverage, mutants and
gatesim (``signoff run signoff/kangri_srt.toml -D variant=route -D
carrier=outl -j 6``), beside the partition's detailed route. The table
below compares it with run 115 on the old outline.

============================ ========================== ==========================
Check                        Run 115 (old outline)      Run 119
============================ ========================== ==========================
Setup, SS func               -244.8 ps, 166 endpoints   -67.6 ps, 82 endpoints
                             (``u_model_fit``)          (``u_fill_in``)
Hold, SS / TT / FF           -46.2 / -44.3 / -52.1 ps   met / -2.5 / -13.3 ps
Hold endpoints, FF           1,630                      324 (``meas_data`` ports)
Slew over 320 ps, SS         287 pins, 0.90 ns          128 pins, 0.58 ns
Spine cells                  47,538                     47,363
``rtl``                      261 registers differ       pass
``equiv``, ``structure``,    pass                       pass
``crossings``, ``clocks``,
``sdc``, ``lvs``
``power``, ``ir``            stop on the SRAM setting   same stop
============================ ========================== ==========================

The hold misses at FF are the carrier input ports' direct paths into the
partition pins, which the flow's repair on the global routes had left at
+10 ps. The setup misses lie in the fill-in store of the spine.

The ``routing`` check ended in error: its router process on tile 17 was
killed (exit -9) while the partition's detailed route held 29 GB. Run
again alone (``--only routing``), it passed (6 of 6 items). DRC passed on
567 of the die's 2,835 windows in 8,085 s.

Flat timing (``scripts/flat_timing.sh --signoff``) read this top's
sign-off netlist and parasitics with run 020's partition views in the
functional and shift modes. The table below gives its figures.

================================ ========== =========== ========== ==========
Figure                           SS func    FF func     SS shift   FF shift
================================ ========== =========== ========== ==========
Worst setup slack                -67.6 ps   +178.6 ps   +1245 ps   +1248 ps
Worst hold slack                 -9.7 ps    -30.2 ps    -10.0 ps   -18.4 ps
Boundary hold slack              -9.7 ps    -18.4 ps    -10.0 ps   -18.4 ps
Partition clock offset           23.4 ps    6.8 ps      23.5 ps    6.9 ps
Port groups over budget          19         22          35         38
================================ ========== =========== ========== ==========

The worst hold at FF in the functional mode lies at the SRAM write data
inside run 020's partition, which run 022 meets.

The project's scan shift simulation (``scripts/scan_shift.py``), now able
to build the full netlist with the partition verilated once as a block,
shifted a pattern through all 18 chains of this top with run 020's
partition netlist in 541 s and passed::

   chain 16    8673 flops    8673 inversions (inverting)  PASS  65 bits matched
   chain 17     236 flops     236 inversions (not inverting)  PASS  8502 bits matched
   scan shift kangri_srt: 18 passed, 0 failed, 541 s

Not run
=======

Coverage, mutants and gatesim (they stop at the second-order bench runs,
which still fail), a routed ECO of the top, and a whole run with
``--record``.
