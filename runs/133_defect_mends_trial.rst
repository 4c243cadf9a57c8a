..
   ===========================================================================
   133_defect_mends_trial.rst : first placement of the mended RTL
   ===========================================================================

==========================================================
Run 133: first placement of the mended partition
==========================================================

The RTL at commit ``2d40ccc`` carries the mends of five faults at the
ports: the AXI reset under a core reset, writes starved by reads, the AXI
readies on an untimed clear path, large rotations (the reference rotation
of the specification, section Reference rotation) and the covariance that
lost positive semi-definiteness at a small measurement noise (step E15).
Its partition was synthesized, given an outline at 53% and taken through
placement, clock tree and global route with the committed flow (4 threads,
``make carrier-synth``, ``make carrier-outline``, then ``make
carrier-place`` with the new outline written into a scratch copy of
``flow/srt_carrier/outline.mk``). The top was synthesized on the
partition's placement views. No layout of these changes was routed.

Size
====

The synthesis report and the outline step give the figures below.

=========================== =================== =====================
Figure                      Run 018 (old RTL)   Run 133
=========================== =================== =====================
Partition cells, synthesis  108,085             140,292
Partition cell area,        14,685 um2          18,515 um2
synthesis
Partition cell area with    not recorded        17,588.5 um2
scan flops (outline step)
Partition outline at 53%    194.832 x 149.310   216.864 x 168.750 um
                            um
Spine cells, synthesis      54,177 (run 117)    53,208 with the eight
                                                partitions as macros
=========================== =================== =====================

The tap generator's reference product and its turn unit and the engine's
guard E15 account for most of the growth. The spine is slightly smaller,
since the fill-in no longer forms the r0 products.

Timing and routing
==================

Placement read a worst setup slack of -328.2 ps at SS (TNS -8.5 ns,
102 endpoints), where run 022's placement had read +1.4 ps. The endpoints
fall in three groups:

=========================================== ========== =================
Endpoints                                   Count      Worst
=========================================== ========== =================
``u_tap_gen``: the bins' half turn          46
``u_tap_gen``: the turn unit's series,      31         -328.2 ps
Newton factor and angle                                (``turn_cosine``)
Engine: ``s_r``, ``guard_term_r``,          25         -40.3 ps
``innovation_r``                                       (``innovation_r``)
=========================================== ========== =================

The worst path runs from a turn unit accumulator through about forty
adder cells to ``turn_cosine``: the constant products of the series were
written as shifted sums in one cycle. After the clock tree the slack read
-345.6 ps (TNS -47.9 ns). Global route finished without overflow (28.86%
of the resources, 892,923 um of wire) on the larger outline. The repair
after global route stayed at -352 ps and the run was stopped there, since
the cause is the RTL's stage depth, not the placement.

Next
====

The tap generator and the engine are pipelined without changing a result,
and the partition is placed again (run 134).
