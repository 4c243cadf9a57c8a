..
   ===========================================================================
   model.rst : reference model, test cases and error bound
   ===========================================================================

==================================
Kangri-SRT reference model
==================================

.. sectnum::

Design
======

The reference model has a fixed-point part and a floating-point part. The
fixed-point model (``model/srt_fixed.py``) computes every result bit of the
data path with Python integers and runs an untimed model of the eight
partitions and the spine on top of it. The floating-point reference
(``model/srt_float.py``) runs the same algorithm in float64 with an exact
matrix inverse, exact sine and cosine for the taps and no quantization. It
also holds the channel emulation that closes the loop. The case generator
(``model/gen_cases.py``) runs the fixed model in closed loop and writes the
test cases of the testbench.

Functions
---------

The table below lists the functions of the fixed-point model. Arguments and
results are integers in the formats of the specification, two's complement
values as signed integers. Six-entry covariances are in the order 00, 11, 22,
01, 02, 12, and nine-entry moments in the order 3j + k.

============================================ ==========================================
Function                                     Result
============================================ ==========================================
``stokes_map(meas, rs)``                     e (3 values), ra (6 values)
``model_eval(model, n)``                     xp for bin n, ``model[j][k]`` is r_j axis k
``kalman(xs, p, e, ra, xp, q, r)``           x+ (3 values), P+ (6 values)
``tap_gen(x)``                               48-bit tap word
``moment_terms(x, n)``                       M0, M1 and M2 terms of one bin
``fill_constants()``                         ``F[8][3][3]``
``fill_in(model, c)``                        Fill-in moments of carrier c
``fit(contribs)``                            Model from eight sets of nine moments
``pack_meas``, ``unpack_meas``               80-bit measurement word
``pack_taps``, ``unpack_taps``               48-bit tap word
``pack_model``, ``unpack_model``             162-bit model word
``pack_moments``, ``unpack_moments``         216-bit moment word
``state_words(x, p)``, ``state_from_words``  The three SRAM words of one bin
``guard_test(u)``                            Row scales k, H and the test result of
                                             step E15 for U
``guard_limit(u)``                           U with every off-diagonal limited to half
                                             the smaller of its diagonal entries
``minors_nonnegative(m)``                    True if every principal minor of a
                                             six-entry matrix is non-negative
============================================ ==========================================

With ``trace=True``, ``kalman()`` also returns a dictionary of every named
step (Pm, S, shift, Sn, Pn, Sh, Pnh, C, det, dpos, n, md, y0, ee, rd, nu, g,
h, D, W, Y, T, U, k, H, pass, x, P) for stage-by-stage comparison.
``shift`` is the scale a of step EN, and ``pass`` the result of the test of
step E15.

Block-level model
-----------------

``FixedTracker`` models all partitions and the spine without timing. Each
call of ``run_block()`` takes the slots of one block period of every
carrier, returns the tap word of every slot and the report of every carrier,
and then runs the fit round. The model follows the protocol of the
specification as listed below.

* Construction initializes every bin to x = 0 and P = p0 I.
* A bin is accepted when it is bin 0 with no block open, or the previous
  bin plus one. Any other bin drops the open block, and bins are then ignored
  until a bin 0.
* Every block up to and including the first complete one settles. Its
  accepted bins return the taps of a zero rotation and write no state. A
  settling block that is dropped reports once as incomplete, and the
  complete one reports nothing.
* Every accepted bin of a later block is updated with the settings and
  model copied at its bin 0, writes its state and returns the taps of x+.
* A complete block reports its moments. A dropped block reports as
  incomplete, and the state of its bins after the drop is not written.
* A fit round opens when an unmasked carrier reports a complete block.
  Masked, idle and dropped carriers are given fill-in moments from the
  current model. The result is used from the next block.

Spacing, late models and late reports are not modelled, because every model
is assumed to reach the partitions within the gap.

Normalization
-------------

``kalman(..., normalize=False)`` leaves out step EN (a = 0). It shows why
the step is needed: at settled inputs h is zero, the update stalls and x+
equals xp. Over the test cases a is 0 to 4 and n is 22 to 27.

Covariance update
-----------------

``kalman()`` forms U = Pm - Pm adj(S) Pm / det(S) in steps E12 to E14 and
then applies step E15, which keeps every stored P positive semi-definite.
``GUARD_WIDTH`` (10) is the width of H. The test limits 983 of the
10,240 updates of ``small_r`` and none in the other cases.

A closed-loop sweep over 24 settings confirms the guarantee (the
``workload`` channel with noise 0.02, seed 5, four blocks, 147,456
updates): q, r, rs and p0 each 0 or 0xFFFFF, and q and r each 1 or 0x100
with rs at its reset value and p0 at 0x40000 or 0xFFFFF. No stored P is
indefinite and no estimate reaches the limit of x. Without E15, 33,706
of those updates left an indefinite P and 829 estimates reached the
limit.

The form of E12 to E14 is kept because its error is set by E3, not by the
cancellation. When r is small beside ra and Pm, C keeps only a few bits
in its small entries. Over 400 updates of block 4 of ``small_r`` the mean
error of U against an exact update is 18% of the largest diagonal entry
of the exact P+, about 31% for ``Pm S^-1 R`` computed from the same C
with either association, and 0.3% when the inverse of Sh is exact.
``Pm S^-1 R`` alone left 1,131 bins indefinite after block 2 of the
``small_r`` input, against 870 for the present form.

Floating-point reference and channel
====================================

``FloatTracker`` shares the protocol of ``FixedTracker`` and replaces the
arithmetic. The error is ``2 g`` without limits, the noise part is
``rs^2 u u^T``, the gain is ``Pm S^-1`` with an exact inverse, the fit divides the sums by the exact sums of
``P_j^2``, and the taps are the exact Jones matrix of ``x / 2``.

The channel emulation has the properties given in the table below.

=================== ===========================================================
Item                Definition
=================== ===========================================================
Rotation            r(v, t) = r0 + r1 v + r2 v^2 + drift t, with t in blocks
                    (b + k / 256)
Fiber               Inverse of the butterfly of r(v, t), so a tracker that has
                    converged holds x = r
Source              QPSK in both polarizations, every Jones component
                    (+-1 +- i) / 2, unit total power
Output              y = T R s plus complex Gaussian noise
Error               d = s and e = y - d
Quantization        y and e rounded to Q9 and limited to 10 bits for the fixed
                    model, unquantized for the float model
Equalizer           Holds the last taps returned for each bin, identity at the
                    start, so taps of block b are applied in block b + 1
=================== ===========================================================

Unit total power is required because e is the whole correction only for an
output of unit power. At unit power per polarization the loop gain is two and
the first update overshoots by the full rotation.

Test cases
==========

Every case uses ENGINES = 1, a bin spacing of 8 cycles and a gap of 48
cycles. The testbench must write and commit the settings and then pulse
``rst_n`` alone, so that the state initialization reads the case's p0. The
table below lists the cases.

============== ====== =================================================================
Case           Blocks Content
============== ====== =================================================================
``workload``   5      r0 = (0.5, -0.35, 0.25), r1 = (0.12, 0.08, -0.10), noise 0.02
``pmd2``       6      r2 = (0.3, 0, 0), no noise
``pmd2_mask3`` 6      As ``pmd2``, carrier 3 masked (``CTRL`` = 0xF7)
``drift``      6      r0 = (0.3, -0.2, 0.1), r1 = (0.05, 0, 0.06), drift
                      (0.02, 0.015, -0.02) rad per block, noise 0.01
``errors``     5      As ``workload``. Carrier 2 repeats bin 17 in block 2, carrier 5
                      skips bin 100 in block 3, carrier 6 sends bin 40 before bin 39
                      in block 2
``p0``         4      p0 = 0x80000, q = 0x00200, r = 0x051EC, r0 = (-0.4, 0.3, 0.6),
                      r1 = (0.1, -0.05, 0.05), noise 0.02
``small_r``    6      As ``workload`` with noise 0.005 and r = 0x00100
============== ====== =================================================================

Case files
----------

Each case is a folder of hex files for ``$readmemh``. Every file starts with
the comment line ``// generated by model/gen_cases.py (case NAME)``. Values
are hex without a prefix, one per line. Slot lines are ordered by block b,
carrier c and slot k, at line ``(8 b + c) 256 + k``. The table below lists
the files.

=============== ============ ==================================================
File            Lines        Content
=============== ============ ==================================================
``settings``    16           Words of 32 bits. 0 blocks B, 1 q, 2 r, 3 rs, 4 p0,
                             5 ``CTRL[7:0]``, 6 ``KF_CTRL``, 7 spacing, 8 gap,
                             9 idle carriers, 10 to 15 zero
``meas``        2048 B       80-bit measurement word of the slot, zero where
                             nothing is sent
``valid``       2048 B       1 if the slot is sent
``bin``         2048 B       ``meas_bin`` of the slot
``taps``        2048 B       48-bit tap word expected for the slot, or
                             ``ffffffffffff`` where no tap is expected
``model``       B            162-bit model after the fit round that follows
                             block b, used by block b + 1
``moments``     8 B          216-bit complete report of carrier c after block
                             b at line 8 b + c, or zero
=============== ============ ==================================================

Block 0 is the settling block. The model before block 0 is zero, and the
stimulus of block b + 1 depends on the taps of block b, so a design that
matches the model bit for bit sees exactly these files.

Error bound
===========

Fixed and float models run the same cases in closed loop, each with its own
taps, on the same source and noise. The table below gives the largest
difference of the rotation estimates of any bin after any block and of any
tap component of any slot, as the model tests compute it with step E15 in
place.

============== ============ ============
Case           Rotation     Tap
               (rad)        (LSB)
============== ============ ============
``workload``   0.0037       2.56
``pmd2``       0.0037       2.53
``pmd2_mask3`` 0.0037       2.53
``drift``      0.0038       2.46
``errors``     0.0036       2.49
``p0``         0.0035       2.51
``small_r``    0.0721       35.29
Bound          0.008        4
============== ============ ============

``small_r`` is outside the bound (see Limits). Its worst error from the
truth after blocks 0 to 5 is 0.620, 0.090, 0.142, 0.100, 0.043 and
0.034 rad, against 0.620, 0.090, 0.108, 0.054, 0.030 and 0.031 rad for
the float model, and the difference falls from 0.072 rad in block 2 to
0.018 rad in block 5.

The difference does not grow in longer runs. The table below gives it
after the first update (block 1) and after the last block for longer runs
and for settings outside the cases.

=================================== ====== ========= ==========
Channel and settings                Blocks Block 1   Last block
                                           (rad)     (rad)
=================================== ====== ========= ==========
``workload``                        24     0.0035    0.0017
``drift``                           14     0.0035    0.0020
r0 = (1.2, -0.8, 0.6), r1 = (0.3,   14     0.0190    0.0022
0.2, -0.2), noise 0.02
As ``p0``, p0 = 0x66666             6      0.0035    0.0023
r0 = (1.2, -0.8, 0.6), p0 = 0xF0000 6      0.0169    0.0030
As ``p0``, rs = 0xB5050             6      0.0035    0.0223
As ``workload``, r = 0x00100,       6      0.0037    0.1187
q = 0x00010
=================================== ====== ========= ==========

E15 limits no update in runs of the first six rows (rerun with the case
seeds, and seed 11 for the channels at 1.2 rad), so it leaves them as
they were. The last row is outside the bound (see Limits).

The data path as it stood before the narrowing gives the same 0.019 rad
after the first update at 1.2 rad, so that difference does not come from the
narrow widths. With rs = 0xB5050 (a noise variance of 0.5) S is badly conditioned,
det is small and the difference peaks at 0.039 rad in block 3. The data
path as it stood before the narrowing gives 0.056 rad in the same test at
the same variance.

The innovation step of 2^-12 rad sets the error of a single update, so the
first update of the settling test is within 80 Q18 LSB of
``e (p0 + q) / (p0 + q + r)``.

The worst error from the truth of the ``workload`` estimates is 0.620,
0.170, 0.108, 0.095 and 0.082 rad after blocks 0 to 4. Block 0 is the
settling block, and the float model agrees to within the error bound.

Limits
======

Rotation vectors are added, not composed. Near a stored angle of pi a
correction of 0.1 rad about s2 turns the taps by about 0.06 rad about s3.

In ``pmd2`` the broadcast r0 is within 1 LSB of 0 after the first round
only, and reads -33 LSB (-1.0 mrad) about s1 by block 5 (-57 LSB with
carrier 3 masked). r0 about s2 and s3 stays exactly 0. The cause is the
dead zone of the 10-bit Q9 measurement: without noise, a residual rotation
below 2^-8 rad (128 LSB of r0) moves no Jones component by half an LSB, so
the error word is zero (model test ``test_input_dead_zone``). Once every bin
lies inside it, each update returns its prediction and the fit returns the
model it was given, so r0 stays where the last bins entered the dead zone.
No rounding inside the data path removes that floor. The truncation of the
last shift of the tap fields adds a mean bias of -0.41 LSB to ``a_im``,
which holds estimates about 0.85 mrad below the truth in every channel.

The tap words differ from the exact Jones matrix by at most 1.1 LSB up to a
rotation of 1.8 rad and 1.45 LSB at 2 rad, truncation included.

With r far below Pm the fixed model stays outside the error bound,
although step E15 keeps every P positive semi-definite and the estimates
converge. S is then dominated by ra along one axis, so E3 keeps only a few
bits in the small entries of C, and E8 can leave g with four bits. In
block 2 of ``small_r`` the fixed and float estimates differ by 0.072 rad,
and by 0.080 rad when E12 to E15 are replaced by an exact covariance
update, so that difference comes from the x path. With r = 0x00100 and q = 0x00010
the difference peaks at 0.25 rad in block 4 and is 0.12 rad after
block 5. Before E15 both inputs ran to 4.6 rad by block 5.
