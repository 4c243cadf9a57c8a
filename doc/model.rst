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
``stokes_map(meas, rs)``                     e (3 values), w (3 values)
``model_eval(model, n)``                     xp for bin n, ``model[j][k]`` is r_j axis k
                                             (r0 is not used)
``split_step(remainder, model)``             Turn u of a broadcast and the new
                                             remainder (R1)
``step_cycle(pending, turn, bin_zero)``      Pending step and, at bin 0, the working
                                             step after one cycle of R1 and R2
``kalman(xs, l, e, w, xp, q, r)``            x+ (3 values), L+ (6 values)
``half_turn(x)``                             Butterfly fields of a deviation, Q14
``compose(first, second)``                   Butterfly product of two sets of fields
``turn_reference(reference, step)``          Reference after steps R3 to R5
``tap_gen(x, reference)``                    48-bit tap word, reference the identity
                                             if left out
``moment_terms(x, n)``                       M0, M1 and M2 terms of one bin
``fill_constants()``                         ``F[8][3][3]``
``fill_in(model, c)``                        Fill-in moments of carrier c
``fit(contribs)``                            Model from eight sets of nine moments
``pack_meas``, ``unpack_meas``               80-bit measurement word
``pack_taps``, ``unpack_taps``               48-bit tap word
``pack_model``, ``unpack_model``             162-bit model word
``pack_moments``, ``unpack_moments``         216-bit moment word
``state_words(x, l)``, ``state_from_words``  The three SRAM words of one bin
``reciprocal(det)``                          rd and n of step E5
``rsqrt(d)``                                 y and s of step E9, 1/sqrt(d) = y 2^-s
``divide_root(value, root)``                 Quotient of step E9
``factor(m)``                                Lower factor of a Q56 matrix in Q28 (E9)
``round_shift(value, shift)``                ``(value + 2^(shift - 1)) >>> shift``, or
                                             ``value * 2^-shift`` for shift <= 0
============================================ ==========================================

Covariances held in the state are lower factors in the order 00, 11, 22,
10, 20, 21. With ``trace=True``, ``kalman()`` also returns a dictionary of
every named step (Pm, S, scale, Sn, Pn, adj, det, rd, n, C, K, ke, nu, h, u,
x, A, b, P, Lp, L) for stage-by-stage comparison. ``scale`` is the common
scale a of step E3, ``K`` the mantissa Km of step E6 and ``ke`` its
exponent, ``A`` the matrix F of step E8 and ``Lp`` the factor M of step E9.
``joseph()`` takes the gain as the values ``Km 2^ke``.

Block-level model
-----------------

``FixedTracker`` models all partitions and the spine without timing. Each
call of ``run_block()`` takes the slots of one block period of every
carrier, returns the tap word of every slot and the report of every carrier,
and then runs the fit round. The model follows the protocol of the
specification as listed below.

* Construction initializes every bin to x = 0 and L = isqrt(p0 2^18) I, both
  references to the identity and the remainder and steps to zero.
* A bin is accepted when it is bin 0 with no block open, or the previous
  bin plus one. Any other bin drops the open block, and bins are then ignored
  until a bin 0.
* At every bin 0 the carrier takes its pending step as the working step, its
  working reference takes the shadow, and the count of broadcasts since its
  previous bin 0 starts again. A count of two or more makes the block a
  settling block, as does the settling state after a reset, after an
  incomplete settling block or after a drop while a step was held.
* A settling block's bins return the taps of the working reference, write
  x = 0 and keep L. A complete settling block reports nothing, and a dropped
  one reports once as incomplete.
* Every other accepted bin is updated with the settings and model copied at
  its bin 0 and the working step (``kalman()`` is called with ``xs - st``),
  writes its state and returns the taps of x+ composed with the reference.
  After a dropped block, bins from the first one that it did not write take
  the held step, the dropped block's working step plus the new one.
* A complete block reports its moments. A dropped block reports as
  incomplete, and the state of its bins after the drop is not written.
* A fit round opens when an unmasked carrier reports a complete block.
  Masked, idle and dropped carriers are given fill-in moments from the
  current model. The result is used from the next block. Every carrier
  then splits 8 r0 into a turn and a remainder, turns its shadow reference
  by the turn and adds it to its pending step.

Spacing, late models and late reports are not modelled, because every model
is assumed to reach the partitions within the gap, so R1 and R2 never meet
in the block-level model. ``step_cycle()`` gives their outcome when they do.
``estimate(c, k)`` returns the full rotation vector of a bin, the deviation
composed with the reference that was in use when the bin was last written.

Covariance update
-----------------

``kalman()`` holds the factor of P, forms the gain from the adjugate of S
(steps E3 to E7) and the new covariance in the Joseph form (E8), and
factors it again for the state (E9). The nine gain values share one
exponent, because with q and r of a few LSB the gain reaches several
hundred. A gain limited to +-2 clipped it in bin 188 of carrier 0 in block 2
of source 177 (q = r = 1 LSB, rs = 0xFFFFF, exact K12 = -2.067), and that
bin's taps were 42.7 LSB from the float model a block later
(``test_gain_beyond_two``). Every stored P is ``L L^T`` and so
positive semi-definite. The floor of E9 keeps the columns under a pivot
that rounding leaves near zero from filling with noise: without it a
rank-one matrix with one LSB added to a diagonal came back wrong by more
than 2^40 in Q56 (``test_factor_fails_without_floor``).

Floating-point reference and channel
====================================

``FloatTracker`` shares the protocol of ``FixedTracker`` and replaces the
arithmetic. The error is ``2 g`` without limits, the noise part is
``rs^2 u u^T``, the gain is ``Pm S^-1`` with an exact inverse, the fit
divides the sums by the exact sums of ``P_j^2``, the reference is an exact
unitary matrix turned by the exact Jones matrix of each step, and the taps
are the exact Jones matrix of ``x / 2`` times the reference.

The channel emulation has the properties given in the table below.

=================== ===========================================================
Item                Definition
=================== ===========================================================
Rotation            r(v, t) = r0 + r1 v + r2 v^2 + drift t, with t in blocks
                    (b + k / 256)
Fiber               Inverse of the butterfly of r(v, t), so a tracker that has
                    converged holds x = r. With a step (block, rotation), from
                    that block the inverse of the butterfly of the rotation
                    times the butterfly of r(v, t)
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
``rotation_``  27     q = 0x1000, r0 = (3.0, 0, 0), no noise, step (0, 0.1, 0) from
``step``              block 12, so the settled equalizer's output turns by 0.1 rad
                      about s2
``late_join``  10     q = 0x1000, r0 = (2.0, 0, 0), no noise, carrier 3 idle in
                      blocks 0 to 5, settling in block 6
``late_join_`` 10     As ``late_join``, carrier 3 masked (``CTRL`` = 0xF7)
``mask3``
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

Block 0 is the settling block, except for a carrier that is idle in it. The
model before block 0 is zero, and the
stimulus of block b + 1 depends on the taps of block b, so a design that
matches the model bit for bit sees exactly these files.

Error bound
===========

Fixed and float models run the same cases in closed loop, each with its own
taps, on the same source and noise. The table below gives the largest
difference of the rotation estimates of any bin after any block and of any
tap component of any slot, as the model tests compute it, for the fixed
model of commit 57c24fa (the gain exponent). The figures are the same as
those of commit 9c58d2b, because no gain of these cases reaches 2.

============== ============ ============
Case           Rotation     Tap
               (rad)        (LSB)
============== ============ ============
``workload``   0.0035       2.08
``pmd2``       0.0037       2.37
``pmd2_mask3`` 0.0037       2.37
``drift``      0.0034       2.21
``errors``     0.0033       2.02
``p0``         0.0035       1.96
``rotation_``  0.0028       2.46
``step``
``late_join``  0.0026       1.41
``late_join_`` 0.0026       1.41
``mask3``
``small_r``    0.0056       3.27
Bound          0.008        4
============== ============ ============

The figures of the rest of this section and of the large rotations below
are from the fixed model of commit 9684f20, before the factored state, and
have not been run again on the present model.

The table below gives the difference after the first update (block 1) and
after the last block for longer runs and for settings outside the cases.

=================================== ====== ========= ==========
Channel and settings                Blocks Block 1   Last block
                                           (rad)     (rad)
=================================== ====== ========= ==========
``workload``                        24     0.0035    0.0007
``drift``                           14     0.0035    0.0010
r0 = (1.2, -0.8, 0.6), r1 = (0.3,   14     0.0330    0.0008
0.2, -0.2), noise 0.02
As ``p0``, p0 = 0x66666             6      0.0034    0.0016
r0 = (1.2, -0.8, 0.6), p0 = 0xF0000 6      0.0024    0.0010
As ``p0``, rs = 0xB5050             6      0.0033    0.0027
As ``workload``, r = 0x00100,       6      0.0036    0.0029
noise 0.005
As ``workload``, r = 0x00100,       6      0.0037    0.0039
q = 0x00010
=================================== ====== ========= ==========

The last row peaked outside the bound in that model.

Over 80 blocks, as the rotation angle between the two models' estimates,
the ``workload`` channel stays at 0.7 to 1.0 mrad from block 20 on. The
``drift`` channel rises from 0.9 to 1.1 mrad in blocks 10 to 15 to 1.9 to
2.5 mrad in blocks 40 to 79, still below the 3.9 mrad dead zone.

These runs use the source of seed 11 where the case gives none. The first
update at 1.2 rad is taken at the identity reference, so its 0.033 rad does
not depend on the reference. With rs = 0xB5050 (a noise variance of 0.5) S
is badly conditioned, det is small and the difference peaks at 0.0041 rad in
block 2.

The rounded innovation step of 2^-12 rad sets the error of a single update,
so the first update of the settling test is within 31 Q18 LSB of
``e (p0 + q) / (p0 + q + r)``.

The worst error from the truth of the ``workload`` estimates is 0.620,
0.170, 0.123, 0.090 and 0.069 rad after blocks 0 to 4. Block 0 is the
settling block, and the float model agrees to within the error bound.

Large rotations
===============

The input of ``rotation_step`` at other angles decides how large rotations
are handled. The fiber turns by theta about s1, and from block 12 by
0.1 rad about s2 on the output side. The residual is the largest rotation
angle, over all 2,048 bins, of the taps of block b times the fiber of block
b + 1. With rotation vectors added in E7 and E11 the residual stays at 0.10
to 0.12 rad after the step at 3.0 rad, because near pi a vector sum turns
about a third axis.

Two mends were run in the floating-point model. The first keeps the
rotation vector and forms ``z = xs + J^-1(xs) e`` with the SO(3) Jacobian,
``J^-1(x) e = e - x * e / 2 + beta(|x|) x * (x * e)`` (* the cross
product). The second is the reference rotation of the specification. The
table below gives the residual 15 blocks after the step (block 26).

=================== ======== ======== ======== ======== ========
Design              0.5 rad  2.0 rad  2.5 rad  3.0 rad  3.1 rad
=================== ======== ======== ======== ======== ========
Vector sum, float   0.0004   0.0164   0.0511   0.1165   0.1380
Vector sum, fixed   0.0015   0.0174   0.0505   0.1145   0.1360
Jacobian, float     0.0003   0.0002   0.0003   0.0003   0.0003
Reference, float    0.0003   0.0003   0.0003   0.0003   0.0003
Reference, fixed    0.0017   0.0028   0.0017   0.0027   0.0032
=================== ======== ======== ======== ======== ========

Both mends settle the step at every angle in float, and with the reference
both models are below 0.01 rad from the 7th block after the step. The
reference was chosen for what the Jacobian leaves open. The Jacobian keeps
the full rotation in the rotation-vector chart, so a fiber that drifts past
pi needs a wrap of every bin and of the model together, which the moments
cannot average across, or it saturates at 4 rad per component. Its taps
need a series that holds to pi, its ra would need the same transform as e
to keep the poorly observed axis, and it adds about 20 products to E7. The
reference keeps every linear step on small deviations, needs no wrap
because Q is a butterfly and not a rotation vector, leaves the engine and
its x path as they were, and costs 16 products a bin in the tap generator
and the turn of Q once a block. On a channel with r0 = (1.8, 1.8, 1.0),
r1 = (0.3, 0.2, -0.2) and a drift of (0.05, 0.05, 0) rad a block with
noise 0.01, the float vector sum drifts from 0.35 to 0.55 rad over 30
blocks, while both mends hold 0.19 to 0.21 rad, which is the lag of a
model without a drift term.

Partitions that miss blocks
---------------------------

Carrier 3 idle in blocks 0 to 15 at 3.0 rad with ``KF_Q`` = 0x1000 shows
what a partition needs when it misses rounds. The table below gives the
residual per carrier in the fixed model (the others' range, then carrier 3).

========================== ================ ================ ================
Design                     Block 16         Block 18         Block 21
========================== ================ ================ ================
Identity taps, one turn    0.0012-0.0031,   0.125-0.278,     0.023-0.052,
by the sum                 3.0              0.363            0.036
Taps of Q, shadow turn,    0.0027-0.0031,   0.0012-0.0031,   0.0008-0.0012,
settling again             0.0051           0.0008           0.0012
========================== ================ ================ ================

Masked, carrier 3 of the first design ends with a Q 0.028 rad from the
others' and a residual of 0.0187 rad, and of the second with the others'
Q bit for bit and 0.0031 rad.

Limits
======

In ``pmd2`` the broadcast steps about s1 are -2, -2, -10, -2 and -2 LSB
after blocks 1 to 5, so the reference stands at -18 LSB (-0.55 mrad) about
s1 (-41 LSB with carrier 3 masked, whose first step is -51 LSB). The steps
and r0 about s2 and s3 stay exactly 0. The cause is the
dead zone of the 10-bit Q9 measurement: without noise, a residual rotation
below 2^-8 rad (128 LSB of r0) moves no Jones component by half an LSB, so
the error word is zero (model test ``test_input_dead_zone``). Once every bin
lies inside it, each update returns its prediction and the fit returns a zero
step, so the reference stays where the last bins entered the dead zone.
No rounding inside the data path removes that floor. In ``pmd2`` the full
rotations end 1.35 mrad below the truth about s1 on average (1.71 mrad with
carrier 3 masked).

The tap words differ from the exact product of the deviation's Jones matrix
and a unit reference by at most 0.64 LSB for deviations up to 1.0 rad,
1.08 LSB up to 1.8 rad and 1.79 LSB at 2 rad (3,000 random deviations and
references each).

The bound is measured against a float model fed the Jones values before
they are rounded to the 10-bit port words, so the rounding of the ports is
part of every difference. The float model fed the port words themselves
shows that part alone (the port floor). It is 0.0033 rad and 1.7 LSB in
``workload`` and grows as r falls and rs rises, because the update then
trusts each measurement more: with q = r = 1 LSB it reaches 0.0057 rad and
3.95 LSB over sources 1 to 14, and with rs = 0xFFFFF as well 0.0088 rad and
5.20 LSB (``test_port_word_floor``). No design with these ports meets the
bound for every source at rs = 0xFFFFF and small r.

The fixed model was run against the float model over every combination of
q in {0, 1, 0x10, 0x69, 0x1000, 0xFFFFF}, r in {0, 1, 0x100, 0x28F6,
0xFFFFF}, rs in {0, 0x393E5, 0xFFFFF} and p0 in {0, 0x40000, 0xFFFFF}, on
the ``workload`` channel with noise 0.005 for six blocks, with sources 7 and
11 (540 runs), on the model before the gain exponent. That grid has not
been run again. The float model divides by zero in the 18 runs with
q = r = 0. Of the other 522, 19 left the bound, all at rs = 0xFFFFF, by at
most 0.0083 rad and 4.21 LSB, with a port floor of 0.0053 to 0.0078 rad
and 3.16 to 4.58 LSB.

Source N below is the ``workload`` channel with noise 0.005 and seed N, run
for six blocks. The table below gives the sweep of the fixed model of
commit 57c24fa, with the port floor of every source that leaves the bound.

=================== ======= ======== ====== ======= ========== ============
Settings            Sources Rotation Tap    Outside Outside,   Beyond the
                            (rad)    (LSB)          floor      floor
                                                    within     (rad, LSB)
=================== ======= ======== ====== ======= ========== ============
q = 0x100, r = 1    1-400   0.0075   4.22   1       1          0.0026, 0.92
q = r = 1           1-400   0.0080   4.15   3       3          0.0027, 1.00
r = 0x100           1-400   0.0068   3.82   0       0
q = r = 1,          1-200   0.0107   5.09   64      38         0.0051, 1.60
rs = 0xFFFFF
=================== ======= ======== ====== ======= ========== ============

The first three rows use the reset rs (0x393E5). The sources outside the
bound at that rs are 45 (q = 0x100, 0.0075 rad, 4.22 LSB, port floor
0.0049 rad and 3.30 LSB) and 167, 396 and 306 (q = r = 1, 4.15, 4.11 and
4.09 LSB, port floor 3.12 to 3.42 LSB). ``test_small_measurement_noise_sources``
runs these four and fails. At rs = 0xFFFFF the port floor of the 64
sources outside the bound is 0.0055 to 0.0088 rad and 3.37 to 5.33 LSB, and
26 of them have a port floor outside the bound as well. The design meets
0.0080 rad and 4.22 LSB over sources 1 to 400 at the reset rs, and
0.0107 rad and 5.09 LSB over sources 1 to 200 at rs = 0xFFFFF.

The excess over the port floor does not come from the update. The table
below gives the four sources at the reset rs with every rounding of E1 to
E9 replaced by exact arithmetic (the scale of E3, C, K, h and the
reciprocal of E7, F, the rounding of E8, the factor of E9 and L stored with
30 more fraction bits), with w formed at Q20 instead of Q10, and with the
taps returned to the channel as the exact Jones matrix of x and Q.

================ ========== ========== ========== ========== ==========
Source           Model      Update     w at Q20   Exact      Port floor
                            exact                 taps
================ ========== ========== ========== ========== ==========
45 (q = 0x100)   4.22       4.22       3.61       2.76       3.30
167              4.15       4.15       4.15       2.84       3.16
396              4.11       4.11       3.12       2.68       3.12
306              4.09       4.09       3.27       2.96       3.42
================ ========== ========== ========== ========== ==========

The figures are tap LSB. Exact arithmetic in the update changes no bit of
x in these runs. The excess comes from the 12-bit tap words and the Q10
w, and arises in block 2, the second update, where r of one LSB lets each
update take the measurement nearly whole. The taps of the fixed model differ
from the exact taps by their rounding, the outputs of the two loops then
round to different Q9 port words, and each difference of one port LSB
moves the estimate as fully as the port floor itself. The outcome differs
from source to source rather than shrinking. Over sources 1 to 400 at the
two settings with r = 1 LSB, w at Q14 leaves 167 and 395 outside the
bound (4.15 and 4.18 LSB), and w at Q14 with taps rounded only once to Q10
from the exact Jones matrix leaves 133 outside (q = 0x100, 0.0082 rad and
4.13 LSB). Neither change removes the misses, so the design keeps the Q10
w and the present tap generator.

The sources above change their output Stokes vector from block to block.
A bin whose output Stokes vector stays fixed is different: with
q = r = 1 LSB and rs = 0xFFFFF, a prediction 0.1 to 0.25 rad from the
truth and the filter's own noise, the update alone lies 0.0086 to
0.0336 rad from the float filter fed the same measurement words within
four blocks (``test_fixed_stokes_vector``, three seeds, fails). The factor
in the state rounds the column of the large eigenvalue, about 0.45 in
Q19, by about 2^-20, which puts cross terms of the size of the small
eigenvalues (about 1.5e-6) into the well observed axes. The same bin
stays within 0.0053 rad at 4 LSB and 0.0012 rad at 16 LSB
(``test_fixed_stokes_vector_at_sixteen``). In a copy of steps E1 to E9 that
gives the same figures as the model, a factor with 8 more fraction bits
left 0.00006 to 0.00026 rad. That factor needs 48 more bits a row, beyond
the three macros of a bank.
