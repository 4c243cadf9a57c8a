..
   ===========================================================================
   021_carrier_keep.rst : partition synthesis keeping every RTL flop
   ===========================================================================

=====================================================
Run 021: partition synthesis keeping every RTL flop
=====================================================

Cause
=====

Sign-off's ``rtl`` check on run 018 left 448 registers without a partner.
Each of them reads one of 17 RTL flop bits that synthesis had removed:
``opt_merge`` joined flops with equal inputs after ABC (``operand_a[16]``
into ``operand_a[17]`` in every tap product, ``cosine_6[18]``,
``slope[29]``, ``pair_r[*][45]``, ``rs_triple_r[0]``), ``wreduce`` dropped
the sign copies ``s_r[22]``, ``[45]`` and ``[68]``, and ``opt_dff`` tied off
``md_r[15]``, ``y0_r[15]``, ``vq_1[0]`` and ``p2q_1``, which are only ever
loaded with one value. The bits are equal only in the states that the
design reaches, which the check does not assume. Run 020 shows the same
failure (462 registers).

Fix and result
==============

Commit ``1ef9a4e`` maps the flops to library cells under their register
names in ``flow/srt_carrier/keep_names.tcl`` and keeps them through one
``opt -full`` pass. Placed as variant ``keep``, the partition missed setup
by 88.1 ps after placement (TNS -5,614 ps) and by 110.5 ps after the tree
(run 020: 13.0 and 7.8 ps), all in ``u_model_eval`` from
``valid_pipe[2]``, whose select entered the arithmetic through 30 levels
of logic. The tree stage, with the SRAM hold repair of commit ``a424917``,
added 14,954 hold buffers.

The table below gives unit synthesis at SS without wires (worst setup
slack, 1,250 ps clock) for the scripts compared.

============== ============ ============== ================
Unit           Old script   ``opt -full``  ``opt -fast
                                           -full``
============== ============ ============== ================
model_eval     320.6 ps     27.5 ps        294.3 ps
tap_gen        477.5 ps     503.8 ps       463.6 ps
stokes_map     319.9 ps     228.4 ps       341.9 ps
moment_acc     480.6 ps     472.6 ps       450.3 ps
kalman_engine  147.8 ps     165.9 ps       177.9 ps
============== ============ ============== ================

The full loop runs ``opt_reduce -fine``, which merged ``u_model_eval``'s
operand selects ahead of ``alumacc``. Commit ``d401703`` runs the fast
loop only; a partition synthesis then keeps the same 8,139 flops, all 17
bits among them, at 14,888 um2 of cells (+1.4% on run 018).

Variant ``keep2``
=================

The synthesis of commit ``d401703`` was placed and taken through its tree
and global route as variant ``keep2``. The table below compares it with
run 020 and with variant ``keep``.

================================ ============= ============= =============
Figure                           Run 020       ``keep``      ``keep2``
================================ ============= ============= =============
Flops kept                       8,098         8,139         8,139
Setup WNS after placement, SS    -13.0 ps      -88.1 ps      +4.8 ps
Setup WNS after the tree, SS     -7.2 ps       -110.5 ps     -10.9 ps
                                                             (TNS -74 ps)
Hold buffers after the tree      12,229        14,954        14,937
Worst hold after the tree        +17.8 ps      +18.5 ps      +18.2 ps
Global route overflow            0             not run       29 (GRT-0116)
================================ ============= ============= =============

The 29 overflows lie on state bank nets at the mouth of one SRAM channel
(x 99 to 111 um, y 115 um). Commit ``57fc395`` lowered the tree stage's
extra SRAM hold margin from 120 to 80 ps, on the guess that the 2,708 hold
buffers more than run 020 crowded that mouth. Run again, ``keep2`` met
hold after the tree with 14,006 buffers (+18.2 ps) and the same setup,
but its global route ended with 535 overflows, on state bank nets inside
the SRAM channels (x 90 to 120 um, y 110 to 150 um). The hold margin is
therefore not the cause. Run 020, with the same outline and the previous
netlist, routed those channels without overflow; what the every-flop
netlist adds there has not been found.

Not run
=======

The ``rtl`` check on the flop-keeping netlist, and the detailed route of
either variant.
