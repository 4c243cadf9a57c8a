..
   ===========================================================================
   spec.rst : Kangri-SRT specification
   ===========================================================================

==================================
Kangri-SRT specification
==================================

.. sectnum::

Design
======

Kangri-SRT tracks the state of polarization of the eight optical carriers of
a coherent receiver jointly. The frequency-domain equalizer of each carrier
streams the output and error Jones vectors of its 256 bins once per block. A
carrier partition (``srt_carrier``) turns every bin into a Stokes-space
rotation error, runs a Kalman predict-update on the rotation estimate and
3x3 covariance of that bin, returns new butterfly taps to its equalizer and
accumulates frequency moments of the updated rotations. The spine
(``srt_spine``, flat logic inside ``kangri_srt``) adds the moments of the
eight carriers, fits a common rotation with first- and second-order PMD terms
and broadcasts it to every partition as the prediction for the next block.

Each partition holds a reference rotation Q, and the estimate of a bin is
a small deviation x from it: the bin's rotation is ``exp(x) Q``, the error
turns it on the output side, and the taps are the butterfly of that product.
Every linear step (innovation, correction, prediction, moments, fit and
fill-in) acts on deviations only, where adding rotation vectors agrees with
composing them to first order at any angle of Q. The constant term of each
fit is the step by which every partition turns Q, so the deviations stay
centred on zero.

The design is implemented on ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as two
levels: eight instances ``u_carrier0`` to ``u_carrier7`` of one hardened
partition, and the top ``kangri_srt`` with the spine.

The table below gives the size parameter.

=========== ======= ===================================================
Parameter   Value   Meaning
=========== ======= ===================================================
``ENGINES`` 1       Kalman engines per partition (1 to 4). Set from
                    trial synthesis; never overridden at an instance.
=========== ======= ===================================================

Each engine finishes one bin every 8 cycles, so bins arrive every
``8/ENGINES`` cycles and one block of 256 bins takes ``2048/ENGINES`` cycles
at one, two and four engines. At three engines bins are paced 3, 3 and 2
cycles and a block takes 688 cycles, since bins 255 and 0 both go to
engine 0.

Integration requirements
------------------------

The design relies on its equalizers for the two rules below.

* The equalizers of all carriers run from one block timer, so bin 0 of every
  carrier enters in the same cycle.
* Bin 0 of a block enters at least 48 cycles after bin 255 of the previous
  block (the gap).

Number formats
==============

Every value is a two's complement integer. A value in format Qf stands for
the integer times 2^-f. The operators below are used throughout, and the
reference model (``model/srt_fixed.py``) implements them exactly.

================ ==========================================================
Operator         Meaning
================ ==========================================================
``a >>> s``      Arithmetic shift right (floor of a / 2^s).
``sat(a, w)``    a limited to [-2^(w-1), 2^(w-1) - 1].
``sh(a, s)``     ``a >>> s`` for s >= 0, a * 2^-s for s < 0, exact.
================ ==========================================================

Intermediate sums and products are exact. Only the operators written in a
step round or limit a value.

The following table lists the stored and transferred values.

=================== ====== ===== ========================================
Value               Bits   Q     Range and meaning
=================== ====== ===== ========================================
Jones component     10     Q9    Real or imaginary part, [-1, 1)
Rotation x          21     Q18   Deviation from the reference, rotation
                                 vector, rad, [-4, 4)
Covariance factor   21     Q19   Lower factor L of the covariance
L                                (``P = L L^T``, rad^2), rad,
                                 [-2, 2), diagonal non-negative
Setting q, r, rs,   20     Q20   Unsigned, [0, 1)
p0
Tap component       12     Q10   Real or imaginary part, [-2, 2)
Moment              24     Q12   Sum over one carrier's 256 bins
Model coefficient   18     Q15   r0 (reference step, rad), r1, r2,
                                 [-4, 4)
Step                21     Q18   Pending, working and held reference
                                 step, rad, [-4, 4)
Remainder           5      Q18   Part of the steps not yet turned,
                                 unsigned, [0, 32)
Reference Q         16     Q14   Butterfly fields of the reference
                                 (a real, a imaginary, b real, b
                                 imaginary), unit norm
Half turn           16     Q14   Butterfly fields of a deviation, [-2, 2)
=================== ====== ===== ========================================

Bin frequency
-------------

Bin k (0 to 255) of carrier c (0 to 7) has the global index
``n = 256 c + k`` and the normalized frequency
``v = (256 c + k - 1023.5) / 1024``. In hardware v is the odd integer
``vq = 2 n - 2047`` (Q11, 12 bits).

The second basis function of the moments is ``P2 = v^2 - m`` with
``m = (2048^2 - 1) / (12 x 1024^2)``. In Q22 it is the exact integer
``p2q = vq^2 - 1398101``. P0 = 1, P1 = v and P2 are orthogonal over the
2,048 bins of all carriers, exactly in these integers.

Data path
=========

The steps below define every result bit for bit. Component indices 0, 1 and
2 stand for the Stokes axes s1, s2 and s3.

Stokes mapping (``srt_stokes_map``)
-----------------------------------

The measurement word carries the output Jones vector (yx, yy) and the error
Jones vector (ex, ey) of one bin. With ``conj(a) b`` computed as
``(ar br + ai bi) + i (ar bi - ai br)`` (Q18):

.. code-block:: text

   p1 = conj(yx) ex      p2 = conj(yy) ey
   p3 = conj(yx) ey      p4 = conj(yy) ex
   g0 = Im p1 - Im p2    g1 = Im p3 + Im p4    g2 = Re p4 - Re p3
   e_k = sat(2 g_k, 21)                           (rotation error, Q18)

   u0 = |yx|^2 - |yy|^2
   u1 = 2 Re(conj(yx) yy)
   u2 = 2 Im(conj(yx) yy)                         (Stokes vector of y, Q18)
   w_k = sat((rs * u_k + 2^27) >>> 28, 12)        (Q10)

The error is the correction to the stored rotation for an output of unit
power. The part of the measurement noise that lies along the Stokes vector
of the output, about which a rotation is poorly observed, is ``w w^T``
(Q20). The setting rs is the standard deviation of that noise, so w is rs
times the Stokes vector, and the engine forms ``w w^T`` itself. The unit
hands over the three values of w (``in_w``, w_k on bits ``[12*k +: 12]``).

u lies within +-2^20 and enters the product whole, in three products of
20 x 21 bits. w saturates only when ``rs |u_k|`` reaches 2, which needs an
output above unit power.

The unit has a fixed latency of four cycles, which the dispatch delay line
assumes. Cycle 0 forms the Stokes products from the input word and cycle 1
the error products from the registered word, on the same multipliers, each
pair of products kept in carry-save form. Cycle 1 also completes u and
recodes it into seven radix-8 digits, u1 and u2 as their halves, whose
factor 2 is placed in the rows. Cycle 2 reduces the rows of ``rs * u``,
built from the multiples rs, 2 rs, 3 rs and 4 rs, with the rounding
constant to two rows, keeps their bits from 28 up and the carry out of the
bits below, and completes g. Cycle 3 adds the two upper parts to w and
saturates w and e.

Model evaluation (``srt_model_eval``)
-------------------------------------

The working model (r0, r1, r2, three components each, Q15) gives the
predicted deviation of bin n from the block's reference:

.. code-block:: text

   xp_k = sat((r1_k * vq * 2^11 + r2_k * vq^2) >>> 19, 21)   (Q18)

r0 is the step by which the reference has turned, so it does not enter the
prediction. The sum inside is a polynomial in vq with integer coefficients,
so forward differences over ascending bins give it exactly.

Reference rotation (``srt_carrier``, ``srt_tap_gen``)
-----------------------------------------------------

Every partition keeps a shadow reference Qs, which takes every broadcast
step, and a working reference Q, which its taps use. It also keeps a
remainder rem (five bits per component), a pending step pend and a working
step st. The half turn ``ht(x)`` and the product ``cp(f, g)`` of two sets of
butterfly fields are defined under tap generation.

.. code-block:: text

   R1  at model_valid:  a_k   = sat(rem_k + 8 r0_k, 21)                 (Q18)
                        rem_k = a_k mod 32,   u_k = a_k - rem_k
                        pend_k = sat(pend_k + u_k, 21)
   R3                   m_k = (cp(ht(u), Qs)_k + 2^13) >>> 14           (Q14)
   R4                   nq  = m_0^2 + m_1^2 + m_2^2 + m_3^2             (Q28)
                        f   = (3 * 2^28 - nq) >>> 15                    (Q14)
   R5                   Qs_k = sat((m_k f + 2^13) >>> 14, 16)
   R2  at bin 0:        st = pend,  pend = 0
                        Q = Qs, taken when bin 0 reaches the product stage

The turn u is a whole number of 2^-13 rad units, the resolution of ``ht``,
and the rest of each step waits in rem for the next broadcast, so the turns
add up to the broadcast steps without drift. E7 subtracts st, which is the
sum of the turns that Q has taken since the previous block, so the stored
deviations and Q move together exactly. R1 acts in the cycle after
``model_valid``. The partition registers its bin port, so R2 acts in the
cycle after bin 0 enters. The turn of a ``model_valid`` in the cycle before
bin 0 is then already in pend, and the block takes
``st = sat(pend + u, 21)`` and ``pend = 0``, as if R2 took the sum of both
in one cycle. The turn of a ``model_valid`` in the cycle of bin 0 acts in
the cycle of R2 and becomes the new pend (``pend = u``), because that model
is late. The engines take the new st with bin 0, as it reaches them, so the
bins of the previous block that are still on their way to an engine keep
the previous st.

Every partition makes the same turns of Qs, in the same order and from the
same reset value, whether or not it runs a block, so Qs and with it Q are
bit-identical in all eight partitions. R3 to R5 are written to Qs exactly
P - 1 cycles after ``model_valid``, where P is the latency from a bin's
entry to the tap generator's product stage, and the working Q takes Qs at
the end of cycle b0 + P - 1 for a bin 0 that entered in cycle b0. Q then
holds exactly the turns of the broadcasts before the cycle of bin 0, the
same set that st and the model register hold, and bins of the previous
block that are still in the pipeline keep the previous Q. Broadcasts are at
least ``floor(1024/ENGINES)`` cycles apart, far more than a turn takes.

In the partition P is 37 cycles at every ``ENGINES``: 5 from the bin port
to the engine, 24 to the engine's x result (``KALMAN_LATENCY_X``) and 8
through the half turn. R1 hands u to the turn unit of the tap generator,
which waits ``KALMAN_LATENCY_X - 17`` cycles, runs R3 to R5 on two
19 x 19 product units of its own from the eighth cycle after
``model_valid`` and writes all four fields of Qs in cycle 36 after it.

R4 and R5 take one Newton step towards unit norm. After one turn of a unit
Q by a step of up to 3.5 rad, ``|Q|^2`` is within 3e-4 of 1, and the next
turn restores it. The series of ``ht`` keeps a turn within 2.5 mrad of the
exact turn for steps up to 2 rad, 31 mrad at 3 rad and 80 mrad at 3.5 rad.
An error of a turn is the same in every partition, so it acts like a change
of the fiber and is corrected through the measured error. In acquisition from fibers of up to 4 rad
in eight directions the largest step, the first after the settling block,
was 1.92 rad. A core reset
sets Qs and Q to (2^14, 0, 0, 0) and rem, pend and st to zero.

Kalman update (``srt_kalman_engine``)
-------------------------------------

Inputs per bin: the stored deviation xs and the lower factor L of its
covariance (``P = L L^T``, six values), the error e and noise vector w, the
prediction xp, the working step st and the working settings q, r. The
engine returns x+ to the taps and moments, and L+ to the state. Matrices
are symmetric where written with six entries. ``rnd(v >> s)`` is
``(v + 2^(s-1)) >>> s`` for s > 0 and ``v << -s`` otherwise.

.. code-block:: text

   E1  Pm = L L^T + q I                                  (Q56, exact)
   E2  S  = Pm + r I + w w^T                             (Q56, exact)
   E3  a  = max(0, l - 28)     l = bit length of max(S_00, S_11, S_22)
       Sn = rnd(S >> a)        Pn = rnd(Pm >> a)
   E4  A  = adj(Sn)            det = max(Sn_00 A_00 + Sn_01 A_10 + Sn_02 A_20, 1)
   E5  n  = bit length of det  md = det >>> (n - 32)     (32 bits, a left shift for n < 32)
       rd = ROM_R[(md >>> 24) - 128], then twice
       rd = (rd (2^33 - ((md rd) >>> 31))) >>> 32        (1/det = rd 2^-(31 + n))
       c  = bit length of max |A_ij|
       C_ij = rnd(rnd(A_ij >> (c - 33)) rd >> 33)
   E6  T_ij = sum_k Pn_ik C_kj
       ke = min(max(0, (bit length of max |T_ij|) - (32 + n - c)), 12)
       Km_ij = sat(rnd(T_ij >> (11 + n - c + ke)), 22)                  (Q20)
       K  = Km 2^ke
   E7  nu = xs - st + e - xp                             (Q18, exact)
       h_i = rnd((sum_k A_ik nu_k) >> (c - 12))
       u_i = sum_k Pn_ik h_k
       t = 43 + n - c,  p = max(0, t - 33)
       x+_i = sat(xp_i + rnd(rnd(u_i >> p) rd >> (t - p)), 21)          (Q18)
   E8  G = I - K               F_ij = sat(rnd((sum_k G_ik L_kj) >> 11), 31)   (Q28)
       b = sat(K w, 33)                                                  (Q30)
       P+ = F F^T + rnd((q G G^T + r K K^T + b b^T) >> 4)               (Q56)
   E9  for j = 0, 1, 2:
         d = P+_jj - sum_{k<j} M_jk^2
         (y, s) = rsqrt(d + 2^24)
         M_jj = div(max(d, 0), y, s)
         M_ij = div(P+_ij - sum_{k<j} M_ik M_jk, y, s)  for i > j
       L+_ij = sat(rnd(M_ij >> 9), 21), diagonal at least 0              (Q19)

The reciprocal square root and the quotient of E9 are:

.. code-block:: text

   rsqrt(d)     (0, 0) for d <= 0, else
                k  = bit length of d - 30, plus 1 if that is odd
                md = d >>> k                             (30 bits, a left shift for k < 0)
                y  = ROM_S[(md >>> 22) - 64], then twice
                y  = (y (3 2^30 - ((md ((y y) >>> 28)) >>> 28))) >>> 31
                result (y, 43 + k/2), so that 1/sqrt(d) = y 2^-(43 + k/2)
   div(v, y, s) rnd(rnd(v >> p) y >> (s - p)),  p = max(0, s - 33)
   ROM_R[i]     round(2^63 / ((i + 128.5) 2^24)),       i = 0 to 127
   ROM_S[i]     round(2^43 / sqrt((i + 64.5) 2^22)),    i = 0 to 191

The state holds the factor of P rather than P. When r is small against a
diagonal of P, the update leaves P with eigenvalues near r along the well
observed axes and a large one along the Stokes vector of the output, in
any direction. A covariance stored in Q20 cannot hold eigenvalues of a few
LSB beside a large one: rounding each entry already moves them by their own
size. The factor holds the same matrix with half the dynamic range, and
``L L^T`` is positive semi-definite whatever its entries, so no guard is
needed. E1 and E2 are exact.

E3 scales S and Pm together so that the largest diagonal of Sn lies in
[2^27, 2^28]. The adjugate and the determinant of Sn are exact, and one
reciprocal serves every division of the update. K is exactly
``Pn adj(Sn) / det(Sn) = Pm S^-1`` up to the roundings of Sn, C and K.
The nine values of K share the exponent ke, which the covariance unit
applies by shifts, so K keeps its 22-bit products in E8.
E7 forms x+ from ``Pn (adj(Sn) nu)`` and applies the reciprocal last, so
the x result waits for one product after the reciprocal. x+ is
``xp + Pm S^-1 (z - xp)``, the only chain of the model loop.

E8 is the Joseph form ``P+ = G Pm G^T + K R K^T`` with
``Pm = L L^T + q I`` and ``R = r I + w w^T``. It equals
``Pm - Pm S^-1 Pm`` for the exact gain, takes an error of K only to second
order, and is a sum of squares, so P+ is positive semi-definite however K
was rounded. ``Pm - Pm S^-1 Pm`` itself would lose the small eigenvalues of
P+ to the rounding of two large terms. The terms of E8 are exact integers
and are formed from the mantissa as follows:

.. code-block:: text

   sum_k G_ik L_kj   = 2^20 L_ij - (sum_k Km_ik L_kj) 2^ke
   K w               = (Km w) 2^ke
   q G G^T + r K K^T = (q + r) (Km Km^T) 2^(2 ke) - q (Km + Km^T) 2^(20 + ke) + q 2^40 I

E9 factors P+. Each column is
divided by ``sqrt(d + 2^-32)`` (2^24 in Q56), so a pivot that rounding
leaves near zero, as the rank-deficient P+ of r = 0 does, gives a column
near zero instead of one of rounding noise divided by rounding noise. The
factor then reproduces P+ to within 2^-17 of its scale. The covariance path
has a whole block to finish.

The Joseph form also bounds K. For the exact gain every term of E8 is
positive semi-definite and their sum is ``Pm - Pm S^-1 Pm``, at most Pm.
Because ``R >= r I`` and ``Pm >= q I``, ``r K K^T`` and ``q G G^T`` are at
most Pm, so every entry of K is below ``sqrt(Pm_ii / r)`` and below
``1 + sqrt(Pm_ii / q)``. Pm_ii is below 13 for any L of 21 bits, so
|K| < 3693 whenever q + r is at least one LSB. Because a is at most 33,
q + r is at least 8 LSB of Sn, and the roundings of E3 move Sn - Pn and Pn
by less than 3 in norm, which raises the bound by at most ``sqrt(8/5)`` to
4700, below 2^13. ke therefore stays at or below 12. The largest gain found
by a search over adversarial inputs (w within a few mrad of the large
eigenvector of Pm, q = 0 and r = 1 LSB) is 848 (ke = 9). In the same way
``F F^T <= G Pm G^T <= Pm`` and ``b b^T <= K R K^T <= Pm``, so every entry
of F and of b is below ``sqrt(13) = 3.61``.

The table below gives the width of each value for every input of the given
widths. Km, F and b saturate only at q = r = 0, where S can be singular. At
other settings the limit of Km acts only where its rounding reaches 2^21,
a change of one LSB.

========== ======= ========================================================
Value      Bits    Range
========== ======= ========================================================
Pm, S      62      Diagonal below 2^61 (Q56)
Sn, Pn     30      Largest diagonal of Sn in [2^27, 2^28] unless a = 0
A          58      Exact
det        87      Exact, at least 1
rd         33      Within 2^-29 of ``2^(31 + n) / det``
C          34      Below 2^33 in magnitude
Km         22      Q20 mantissa of K, ``|K| < 2^13``
ke         4       0 to 12
nu         23      Exact
h, u       37, 68  Exact products of the rounded h
F          31      Below 3.61 in magnitude (Q28) unless q = r = 0
b          33      Below 3.61 in magnitude (Q30) unless q = r = 0
P+         65      Diagonal non-negative
M          33      Q28
L+         21      Diagonal non-negative
========== ======= ========================================================

The stored xs is a deviation from the reference of the block that wrote
it, and ``xs - st`` is the same rotation against the new reference, to
first order in the small deviation and step. The measurement is
``z = xs - st + e`` and the innovation ``z - xp``. Because xs, st and e are
small, adding them agrees with composing them whatever the angle of Q. The
bins after a drop were last written a block earlier and take the held step
sh instead of st (block start).

The engine is split into a gain unit (E1 to E7), whose x result leaves
``KALMAN_LATENCY_X`` cycles after the bin enters and whose K follows at
``KALMAN_LATENCY_K``, and a covariance unit (E8, E9), whose L+ leaves
``KALMAN_LATENCY_COV`` cycles after K.

Tap generation (``srt_tap_gen``)
--------------------------------

The butterfly ``[[a, -conj(b)], [b, conj(a)]]`` is the Jones matrix
``cos(|h|) I - i sin(|h|) (h / |h|) . sigma`` of the half rotation
``h = x / 2``, with sigma1 = diag(1, -1), sigma2 = [[0, 1], [1, 0]] and
sigma3 = [[0, -i], [i, 0]]. The taps are the butterfly of the deviation
times the butterfly of the reference. The half turn ``ht(x)`` gives the
fields of the deviation with series in ``|h|^2``:

.. code-block:: text

   t_k  = x_k >>> 5                               (h, Q14, 16 bits)
   u    = (t0^2 + t1^2 + t2^2) >>> 14
   u2   = (u u) >>> 14
   c    = 2^14 - (u >>> 1) + ((683 u2) >>> 14)
   sf   = 2^14 - ((2731 u) >>> 14) + ((137 u2) >>> 14)
   sn_k = (t_k sf) >>> 14
   ht(x) = sat((c, -sn_0, sn_2, -sn_1), 16)       (a_re, a_im, b_re, b_im, Q14)

The product ``cp(f, g)`` of fields f = (a, b) and g = (A, B) is the
butterfly product ``a' = a A - conj(b) B``, ``b' = b A + conj(a) B``,
16 exact products summed in fours (Q28). The tap fields are:

.. code-block:: text

   tap_k = sat((cp(ht(x+), Q)_k + 2^17) >>> 18, 12)     (Q10)

A deviation of zero with the reset reference gives a = 1024 (1.0) and
b = 0. The series error is below one tap LSB for deviations up to
1.88 rad, and deviations stay far below that once Q has taken up the
common rotation. The tap word is the constrained butterfly at any angle
of Q, and no rotation vector of the full rotation is formed, so nothing
wraps at pi.

Moment accumulation (``srt_moment_acc``)
----------------------------------------

Over the bins of one complete block, with the deviations
``xm_k = (x+_k + 2^7) >>> 8`` (Q10):

.. code-block:: text

   M0_k = sum (xm_k * 4)
   M1_k = sum ((vq xm_k + 2^8) >>> 9)
   M2_k = sum ((p2q xm_k + 2^19) >>> 20)        (Q12, 24 bits, never saturates)

Each term is rounded, not truncated. Truncation biases every term by half an
LSB, which the fit turns into a drift of r1 and r2 of tens of LSBs a round.

Model fit (``srt_model_fit``)
-----------------------------

Each carrier contributes its reported moments or, where it is substituted,
its fill-in moments computed from the current model:

.. code-block:: text

   F[c][j][i] = round(2^12 sum over the bins of carrier c of P_j(v) v^i)
                (exact integers, ties rounded up)

   sum_jk = sum over c of the contribution (27 bits)
   a0_k = sum_0k >>> 8
   a1_k = (12288 sum_1k) >>> 20
   a2_k = (46080 sum_2k) >>> 20
   r0_k = sat(a0_k - ((349525 a2_k) >>> 20), 18)
   r1_k = sat(a1_k, 18)
   r2_k = sat(a2_k, 18)

12288 and 46080 are ``2^23`` over the sums of P1^2 and P2^2 over the 2,048
bins, rounded. 349525 is ``m 2^20``. The fit returns power-basis coefficients,
so the prediction and the fit use one convention. Its r0 is the common part
of the deviations and is broadcast as the reference step (step R1). The
fill-in leaves out r0, because after the step the current model predicts
the deviations ``r1 v + r2 v^2``:

.. code-block:: text

   fill_jk(c) = sat((r1_k F[c][j][1] + r2_k F[c][j][2]) >>> 15, 24)

Block and bin protocol
======================

Bins
----

A block is bins 0 to 255 in ascending order, one bin per ``meas_valid``
cycle. ``srt_meas_in`` registers the carrier port and checks every bin. A
bin is dropped, with the rest of its block, and counted when it:

* is not bin 0 while no block is open, or is not the previous bin plus one
  while a block is open (``ORDER``);
* comes less than s = ``floor(8/ENGINES)`` cycles after the previous
  accepted bin, or while the engine that would take it is within 8 cycles of
  its last bin, or is a bin 0 that comes less than ``117 - s j`` cycles
  after the last accepted bin j (``SPACING``).

The last rule protects the state. The write-back of a bin finishes 111
cycles after it enters (5 cycles to the engine, 105 to the written
covariance and 1 for the write register). A new block reads row k when its
bin k enters, at least ``s k`` cycles after its bin 0, and bin k of the
block before entered at least ``s (j - k)`` cycles before that block's last
accepted bin j. A bin 0 that keeps the distance ``117 - s j`` thus reads
every row at least 117 cycles after the bin that wrote it entered, in
cycle 119, 8 cycles after the write. 117 is ``srt_pkg::RESTART_CYCLES``,
the sum of the engine's gain and covariance latencies and 12. At three
engines the bins are paced 3, 3 and 2 cycles, so s j understates their
distance and the rule holds a bin 0 back up to 2 j/3 cycles longer than the
rows need. The rule
holds back a bin 0 beyond the normal spacing only after a block that ends
within its first 14 bins at one engine. A block dropped later, or a
complete one, leaves each row written before the next block
reaches it, so a bin 0 may follow at the normal spacing and in the gap
that the equalizers leave.

A bin that breaks the rules while a block is open closes the block as
dropped (``DROP``). Further bins are ignored, uncounted, until a bin 0.
Bins are dealt to the engines in turn, bin k to engine ``k mod ENGINES``,
and to bank ``k mod 2``, row ``k >>> 1``.

Every accepted bin of an open block gives one tap word, in bin order, at a
fixed latency. Bins accepted before a drop are processed normally.

Block start
-----------

When bin 0 is accepted, the partition copies its committed settings (the
``cfg_*`` port) and its model register into working registers, so that
neither changes inside a block. The cycle of bin 0 is the cycle in which
``meas_valid`` is high for bin 0 at the partition port, and a block takes
the ``cfg_*`` values at the port in that cycle.
It also takes the pending step as the working step (R2), and the working
Q takes Qs when bin 0 reaches the product stage.

The partition counts the ``model_valid`` pulses from the cycle of its
previous accepted bin 0 to the cycle before this one (two bits, saturating).
A count of two or more means that it missed a round that the others ran,
and its stored deviations are then too far from Q for E7. The block is then
a settling block. In normal operation the count is one, and a broadcast in
the cycle of bin 0 is late and counts towards the next block.

A block that follows a dropped block and is not a settling block keeps the
working step of the dropped block. It sets the held step
``sh = sat(st_old + st, 21)`` and the held bin kh, the first bin that the
dropped block did not write. Bins kh to 255 take sh in E7 in place of st,
because they were last written with the reference before the dropped
block. A block that holds a step and is itself dropped makes the next
block a settling block. A complete block clears the held step at the next
bin 0. sh is formed when bin 0 reaches the engines, where st changes,
and each bin's choice of sh or st is made as it enters and reaches its
engine with it, so the last bins of the block before keep their own step.

State initialization and settling
---------------------------------

After a core reset the partition writes the initial state into all 128 rows
of both banks, one row per cycle: x = 0 and the factor L of ``p0`` I, whose
diagonal is the integer square root of ``p0 * 2^18`` (Q19) and whose other
entries are 0. A restoring square root forms that value, one bit a cycle,
in the 19 cycles before the first row. The references are set to the
identity and rem, pend and st to zero. Bins are ignored, uncounted, while
it runs. ``p0`` is the value of ``cfg_p0`` at the partition port in cycle 1
after ``rst_n`` rises at that port, while the partition's own reset
register is still low, and every row takes it. A core
reset does not touch ``cfg_p0``. An AXI reset that reaches the port later,
including one during the initialization, changes the settings only from the
partition's next bin 0.

``sts_init_busy`` is high during the reset, the square root and the row writes.
Counted at the partition port as under Resets, it is high from cycle 3
after ``rst_n`` falls and low from cycle 149 after ``rst_n`` rises. The
first bin that can be accepted is one at the port in cycle 148, the last
cycle in which ``sts_init_busy`` is high.

The partition enters the settling state at a core reset, at a bin 0 with a
count of two or more (block start) and at the drop of a block that held a
step, and leaves it when a settling block completes. Every block opened in
that state is a settling block. Every accepted bin of a settling
block returns the taps of Q, ``tap_k = sat((2^14 Q_k + 2^17) >>> 18, 12)``,
and writes x = 0 with its L kept, and the block reports nothing, so the fit
gives the carrier its fill-in moments. The taps come from the tap
generator with a deviation of zero, at the normal latency. The write-back
writes the x word of the row and leaves its L words as they are. Whether
a block settles is fixed at its bin 0, and bins of the block before that
are still in the pipeline keep their own kind. After a core reset Q is the
identity, the taps are a = 1.0 and b = 0 and the written state is the
initial state.
The equalizer then applies the common reference, so the first measured error
is the carrier's whole deviation from it, and the next update starts from
x = 0 against the current Q. A settling block that is dropped is reported
once as incomplete and leaves the next block settling too. State updates and moments start with the block
after a complete settling block.

Moment report
-------------

After bin 255 of a complete block the partition reports its moments once,
with ``mom_valid`` and ``mom_complete`` high. A block that is dropped is
reported once with ``mom_complete`` low, as soon as its accepted bins have
left the pipeline.

Model
-----

The partition's model register takes ``model_data`` in the cycle that
``model_valid`` is high at the port, and R1 acts in the next cycle. A block
uses a model whose ``model_valid`` came before the cycle of its bin 0. A
block is open from the cycle of bin 0 through the cycle in which
``meas_valid`` is high for its bin 255 at the port. A model whose
``model_valid`` comes while a block is open, including both of those
cycles, is counted as late (``LATE_MODEL``) and used from the next block.
Its step goes to that block too, and because the next block's count then
includes both the late and the following broadcast, that block settles
again. A model during the state initialization is taken like any other,
and one during the reset is lost.

Fit round
---------

Only a complete report from an unmasked carrier opens a fit round. The
round takes the complete reports of unmasked carriers that reach the spine
in that cycle and the two cycles after it. Every other carrier is given its
fill-in moments: masked carriers, carriers that did not report, and carriers
whose report was incomplete. The fit result is broadcast to all eight
partitions in one cycle. Complete reports of unmasked carriers that reach
the spine from the end of the round window to ``floor(1024/ENGINES)`` cycles
(341 at three engines) after the broadcast are ignored and counted as late (``LATE_REPORT``); that
includes a report between the window and the broadcast. A masked carrier's
report in that time is ignored and not counted. An
incomplete report never opens a round and is never late. With every carrier
masked no round opens and the model stays as it is.

The fill-in moments of all carriers are computed from the current model
during the block with one shared multiplier, so a substitution costs no
cycles in the loop.

Model loop
==========

The loop runs from the cycle in which bin 255 of a block enters the last
partition to the first cycle in which the new model is in the model register
of all eight partitions. Its bound is 48 cycles, the equalizers' gap. The
allocation is below. The bench measures the loop on every block. The
reference adds no cycle to it. The step enters the innovation as a fourth
operand, selected between st and sh before the engine starts, and steps R1
to R5 and the tap product follow the model register. The covariance is
written after the loop and does not enter it.

============================================================ ======
Segment                                                      Cycles
============================================================ ======
Input register and Stokes mapping, state read in parallel    5
Kalman update of x for the last bin                          24
Last moment accumulation and moment output register          4
Row slice input register and pair sum                        2
Repeater from the outer rows and central sum                 3
Fit round window                                             2
Fit and broadcast register                                   3
Row repeater and partition model register                    2
Total                                                        45
============================================================ ======

Clocks, resets and modes
========================

The table below lists the clocks.

============= =============================================== ======== =======
Clock         Source                                          Period   Modes
============= =============================================== ======== =======
``core_clk``  Port ``clk``                                    1.25 ns  func
``axi_clk``   Core clock through the divider's clock gate     2.5 ns   func
              in ``srt_clock_reset``, enabled every other
              cycle, and every cycle from edge 8 of an AXI
              reset; generated clock, divide by 2
``scan_clk``  Port ``clk``                                    10 ns    shift
============= =============================================== ======== =======

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1, and the divider's clock gate then passes every edge through its
test enable. Every ``axi_clk`` rising edge is a ``core_clk`` rising edge.
The output ``axi_phase``, a core-clock register, is high in the core cycle
before each ``axi_clk`` rising edge.

Resets
------

``rst_n`` is the core reset and ``axi_rst_n`` the AXI reset. Each port is
sampled by its own two-stage synchronizer on ``core_clk``, so a reset is
asserted and released two core edges after its port changes, and no flop
has an asynchronous clear or set. The core reset is distributed as a
synchronous reset through one register at the center and one per row, and
each partition registers its ``rst_n`` port. The AXI slave and the register
file take the AXI reset through one more register (``axi_reset_n``), on
``axi_clk``.

Edges and cycles after a change at a reset port are counted from 1, at the
port named. Edge 1 is the first core edge after the change, and cycle n is
the core cycle that ends at edge n. Each count grows by one when the
synchronizer's first stage resolves the change late.

``axi_clk`` keeps its divided rate through a core reset. In an AXI reset
the divided edges go on until ``axi_reset_n`` has fallen, at edge 3 or 4,
the AXI registers have taken their reset at the next ``axi_clk`` edge, edge
5 or 6, and one more ``axi_clk`` edge has passed. From edge 8 the divider's
clock gate passes every core edge up to the third edge after ``axi_rst_n``
rises, where ``axi_reset_n`` rises, and the next ``axi_clk`` edge is edge 5
after the rise. Every ``axi_clk`` edge thus comes at least two core cycles after the
last edge at which an AXI output or ``axi_reset_n`` changed. At power-up the
divider has no defined state until the AXI reset opens its gate at edge 8,
so both resets are asserted from power-on.

The table below gives the effect of each reset.

================== ===================================================== =====================
Reset              Effect                                                Minimum length
================== ===================================================== =====================
``rst_n`` alone    Every core register, counters and the current model   4 core cycles
                   cleared; partitions start state initialization;
                   settings kept. ``axi_clk`` runs, and the AXI slave
                   closes but answers the transfers it has taken
``axi_rst_n``      AXI slave and settings (staged and committed) to      8 core cycles
alone              their reset values, which partitions take at their
                   next bin 0; core state and counters kept.
                   ``axi_clk`` runs at the core rate from edge 8
Both               As ``rst_n`` alone, and settings to reset values      Each 8 core cycles,
                   before state initialization reads ``p0``              ``axi_rst_n`` low in
                                                                         at least the last 4
                                                                         cycles of ``rst_n``
Power-up           As both. The divider has no defined state until the   Both from power-on,
                   AXI reset opens its gate at edge 8, and the AXI       8 core cycles
                   registers take their reset by edge 9
================== ===================================================== =====================

With a shorter overlap the settings can reach the partitions after
initialization has read ``p0``. The initialization then uses the previous
``p0`` for every row, and the reset settings apply from the next bin 0.

No port accepts a transfer while the logic behind it is in reset. The AXI
slave accepts no transfer while either reset or a state initialization is
active. After ``rst_n`` falls, the spine's core registers take their reset
at edge 4. The slave closes at the first ``axi_clk`` edge from edge 3 on,
which is the last edge at which it can take a transfer, so no transfer is
taken after edge 4. A transfer taken up to then completes while ``axi_clk``
runs through the core reset. A read returns the value before the reset, and
a write to a setting takes effect. After ``axi_rst_n`` falls, the slave
closes in the same way, so no transfer is taken after edge 4, and the AXI
registers take their reset at the next ``axi_clk`` edge, edge 5 or 6. A
transfer taken at the closing edge is carried out, and its response is held
for those two cycles and then cleared with the settings. ``BVALID`` and
``RVALID`` are low from edge 6 until a new request, and the next
``axi_clk`` edge, at which the master samples them, is two core cycles
after the edge that cleared them.

Shift mode and scan
-------------------

Full scan uses ``SDFH*`` flops, stitched after placement. The partition has
two chains and the top eighteen: chains 2c and 2c+1 run through partition c,
and chains 16 and 17 through the spine. Clock gates are instantiated through
``srt_clock_gate``, and every clock gate's test enable is ``test_mode``: the
divider's and the two port gates of each SRAM wrapper, so in capture as well
as in shift their clocks tick every cycle.

Floorplan
=========

The partition is drawn in the orientation of the west instances (R0). Its
outline is set from the synthesized area at 53% utilization and a
width-to-height ratio of 1.3. The six macros stand in one row along the north
edge, flush with it, each with its own pin channel of at most 12 um to its
west that opens onto the standard-cell rows below. The data flows west to
east below the macro row: input registers and Stokes mapping by the carrier
edge, the engine under the macros, model evaluation and moment accumulation
by the spine edge. Carrier ports are on the west edge below the macro row;
spine ports, clock, reset and scan are on the east edge, the clock at
mid-height. The derivation is in the partition floorplan document.

The top holds four rows of partition pairs. Row r (0 at the south) has
``u_carrier<r>`` in R0 on the west and ``u_carrier<r+4>`` in MY on the east,
with the spine column between them. Every channel is at most 12 um wide.
The spine column is at least 23 um wide because of the about 860 wires that
cross it beside the center, and is drawn 30.24 um wide. The center of the
spine, between rows 1 and 2, holds the central sum, fit, broadcast root,
clock root and divider, so that the two partitions of a row are the same
distance from it. The AXI slave sits at the north end. Every spine cell,
and every buffer that placement adds on a spine net, is held in the column,
because a tree over spine registers spread into the channels cannot be
balanced (run 117). The derivation is in the top floorplan document.

Clocking
========

The clock enters at the north edge. A branch of its own runs down the
spine column as an H with equal wire and buffers to the eight partition
clock pins, and is delayed so that each pin leads the spine's mean register
arrival by the partition's own insertion delay. The partition budgets of
the integration notes allow for that insertion delay. The spine's registers
hang on the flow's tree. ``axi_clk`` is generated at the divider's clock
gate, which is fed from a node of that tree chosen so that the AXI slave's
and register file's flops line up with the core registers.

Power
=====

Partitions carry their grid on M1 and M2 followpins and M5 straps, which are
their power pins, and the macros join it by M5 straps over their M4 pins.
The top carries power on M6 to M9, with straps on M8 and M9 fed from bump
sites on M9. Static IR drop is shared out as 0.5% in the partition and 2.5%
at the top. Each SRAM is charged its Liberty power on the workload plus
1.0 mW, so SRAM power figures are estimates.

Threshold voltage
=================

LVT is the main flavor and gives the flops and clock buffers. SLVT is used
only where timing repair needs it, at most 28% of the cells at each level.

RTL freeze
==========

The RTL was frozen at commit ``7f285b1``. The changes before it were each called for by a report: the
Stokes mapping's w stage (-263 ps placed, run 012), the fill-in product and
the AXI readies (-599 and -199 ps placed, run 106), and the gating of the
chain outputs (-920 ps on ``scan_out[15]`` after the top's tree, run 107).
A later RTL change needs a reason from a report, a review or a failing
test.

The table below gives the RTL changes made after the freeze for timing,
each with the report that called for it. The table after it gives the
changes that mend faults at the ports, each with the failing test.

========== ==================================== ================================
Unit       Change                               Reason
========== ==================================== ================================
Model fit  The round window's open signal is    Setup -244.8 ps at SS into
           registered from the next state of    ``round_sum`` from
           its three terms, with                ``report_any``, through the
           ``report_any_next`` from the moment  select that fans out to every
           sum.                                 round sum bit (run 113, routed,
                                                sign-off parasitics)
Model fit  The round sum reduces its three      Setup -256.6 ps at SS from
           operands in carry-save form ahead    ``round_open``, whose path took
           of one adder.                        1,335 ps through two chained
                                                adders (run 117, after the
                                                tree)
Model fit  The round sum's upper 13 bits are    Setup -216.2 ps at SS, 919 ps
           selected by the carry out of its     of it after the operand select
           lower 14.                            (run 117, second pass)
Top        The partitions' chain inputs pass    Setup -113.0 ps at SS from
           an AND with ``scan_en``, as their    ``scan_in`` into the partitions
           chain outputs do.                    of rows 3 and 7 (run 117, fourth
                                                pass), and ``scan_in`` at
                                                1,015.7 ps against the
                                                partition's 800 ps (run 116)
Model fit  Each of the nine round sums has its  Setup -91.0 ps at SS into
           own copy of the ``round_open``       ``round_sum[8][26]``, 380 ps of
           register as operand select.          it in the buffers from
                                                ``round_open`` to 243 select
                                                bits (run 118, after the tree)
Model fit  The fill-in and the running sum      Setup -40.4 ps at SS from
           each have an adder, and the copy of  ``round_select[8]`` into
           ``round_open`` selects between the   ``round_sum[7][15]`` (run 137,
           two sums before the register.        after the routed repair)
Kalman     The innovation's carry-save rows are Setup -246.2 ps at SS into
engine     registered in cycle 0 and added in   ``nu_r`` from ``held_select``
           cycle 1.                             through the step select and a
                                                four-operand sum (run 142,
                                                placed)
========== ==================================== ================================

The table below gives the mends of faults at the ports, each with the test
that failed before it. All of them need a new layout at both levels.

=============== ================================= ===================================
Unit            Change                            Failing test before the change
=============== ================================= ===================================
Clock and       Both reset ports are sampled by   Bench runs ``test=overlap_response``
reset, AXI      plain synchronizers; ``axi_clk``  (BVALID high at the first edge
slave           runs through a core reset; the    after both resets),
                slave closes through an           ``test=overlap_p0`` (old p0 in rows
                ``axi_clk`` register              0 and 1), ``test=ready_core``
                                                  (readies changing between
                                                  ``axi_clk`` edges, transfers lost)
AXI slave       A read taken beside a waiting     Bench runs ``test=read_stream``,
                write makes that write owed       ``test=read_poll`` (write taken
                                                  after 792 ``axi_clk`` cycles)
Clock and       The divider passes every core     Bench run ``test=response_reset``,
reset, state    edge only late in an AXI reset;   ``test=init_axi_reset``,
bank            the state bank holds ``p0`` from  ``test=both_overlap`` (D26, D27)
                the end of its reset
Partition, tap  Reference rotation: steps R1 to   Model test
generator,      R5, shadow and working Q,         ``test_rotation_step_at_large_angle``
fill-in         settling on the reference, held   (0.106 to 0.124 rad after the step
                step after a drop; no r0 in the   at 3.0 rad); D13, D20 to D25
                prediction and the fill-in
Kalman engine,  The state holds the factor of P;  Model tests
Stokes          the gain comes from the           ``test_small_measurement_noise``
mapping, state  adjugate of S at one 28-bit       (q = r = 1 LSB: 1.75 rad from the
bank            scale, the covariance from the    float model, source 7; r = 0x100:
                Joseph form, factored again; the  4.18 LSB), ``test_setting_corners``
                Stokes map hands w, not ra        (0.0376 rad at a random corner)
Tap generator,  Carry-save rows and one prefix    Placement of run 133: -328.2 ps at
Kalman engine   adder in the half-turn series,    SS in the turn unit's series,
                the turn unit; innovation         -40.3 ps in the innovation
                and off-diagonal terms held one
                cycle earlier
=============== ================================= ===================================

The table below gives the outlines that the RTL with the mends above gives
(run 140's synthesis). The top die follows from the partition's outline by
the top floorplan's rules and has not been placed. Runs 133 to 138 used
the outline of 231.98 x 177.39 um with a top die of 515.81 x 736.83 um,
runs 020 to 132 194.83 x 149.31 um with a top die of 441.50 x
624.51 um, runs 013 to 018 203.04 x 155.79 um, and the top of run 113 a
die of 457.92 x 650.43 um.

======================= ========================= ================================
Level                   Outline                   Basis
======================= ========================= ================================
``srt_carrier``         333.50 x 255.15 um        53% of the core taken by the
                        (85,094 um2)              synthesized cells and macros,
                                                  aspect 1.3
``kangri_srt``          718.85 x 1047.87 um       Eight partitions in four rows,
                        (die_area_um2 753,259)    the 30.24 um spine column and the
                                                  channels of the top floorplan
======================= ========================= ================================

Limitations
===========

A settling block applies Q alone, so the carrier's own deviations, its
share of the PMD terms, are missing from its taps for that block. A late
model therefore costs the carrier one block of settled taps and one filled-in
report, besides the block that used the previous model. A partition that
misses rounds while its equalizer keeps running, or that returns from idle,
settles once and then follows the common reference.

The turn of a step above 2 rad departs from the exact turn (31 mrad at
3 rad), in every partition alike, so the residual after such a step carries
that error for the blocks that the loop takes to measure it away.
