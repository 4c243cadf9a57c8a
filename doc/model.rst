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
============================================ ==========================================

With ``trace=True``, ``kalman()`` also returns a dictionary of every named
step (Pm, S, shift, Sn, Pn, C, det, dpos, n, md, y0, ee, rd, nu, g, h, D, W,
Y, T) for stage-by-stage comparison.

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
* The first complete block is the settling block. Its bins return the taps of
  a zero rotation and write no state, and it reports nothing.
* Every other accepted bin is updated with the settings and model copied at
  its bin 0, writes its state and returns the taps of x+.
* A complete block reports its moments. A dropped block reports as
  incomplete, and the state of its bins after the drop is not written.
* A fit round opens when an unmasked carrier reports a complete block.
  Masked, idle and dropped carriers are given fill-in moments from the
  current model. The result is used from the next block.

Spacing, late models and late reports are not modelled, because every model
is assumed to reach the partitions within the gap.

Reading of the data path
------------------------

The model differs from the specification (section Data path, Kalman update)
in two places. Both are needed for a working tracker.

In E5 the shift is 35, so ``md = (dpos * 2^(50 - n)) >>> 35``. With a shift
of 34, md would have 17 bits, the ROM index of E6 would leave its range and
the scaling of E10 and E14 would be off by a factor of two.

Between E2 and E3, S and Pm are normalized by a common power of two:

.. code-block:: text

   a     = max(0, 19 - position of the leading 1 of max(S00, S11, S22))
   Sn    = S << a,  Pn = Pm << a                 (used in E3 to E13)
   E14   T_ij = Pm_ij - sh(Y_ij rd, n - 24 + a)

Without this step, h and Y fall below one Q20 LSB at the default settings
once P has settled near 1e-3 and S near 0.01. The update then stalls, or
jumps by 1/det whenever h truncates to -1. E10 needs no change because h and
det both scale by 2^(3a). Over the test cases a is 0 to 4 and n is 32 to 38.
``kalman(..., normalize=False)`` gives the data path as written in the
specification.

Floating-point reference and channel
====================================

``FloatTracker`` shares the protocol of ``FixedTracker`` and replaces the
arithmetic. The error is ``2 g`` without limits, the gain is ``Pm S^-1``
with an exact inverse, the fit divides the sums by the exact sums of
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
tap component of any slot.

============== ============ ============
Case           Rotation     Tap
               (rad)        (LSB)
============== ============ ============
``workload``   0.0045       2.40
``pmd2``       0.0049       2.53
``pmd2_mask3`` 0.0052       2.69
``drift``      0.0054       2.77
``errors``     0.0043       2.36
``p0``         0.0035       2.51
Bound          0.008        4
============== ============ ============

The bound holds over the case lengths of up to 6 blocks. The difference
grows in longer runs, to 0.020 rad and 9.8 tap LSB after 24 blocks of the
``workload`` channel, because the truncation in the M1 and M2 terms biases
r1 and r2 by about -12 and -45 Q15 LSB per round and the loop integrates
this bias with a gain near 0.1. With those two terms rounded instead, the
difference stays near 0.003 rad and 1.5 tap LSB over the same 24 blocks.

Limits
======

Rotation vectors are added, not composed. Near a stored angle of pi a
correction of 0.1 rad about s2 turns the taps by about 0.06 rad about s3.

In ``pmd2`` the broadcast r0 is within 1 LSB of 0 after the first round
only. Truncation in the taps, the moments and E8 to E10 moves r0 about s1
to -45 LSB (-1.4 mrad) by block 5. r0 about s2 and s3 stays exactly 0.

The tap words differ from the exact Jones matrix by at most 1.1 LSB up to a
rotation of 1.8 rad and 1.45 LSB at 2 rad, truncation included.
