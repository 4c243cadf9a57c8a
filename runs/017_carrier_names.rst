..
   ===========================================================================
   017_carrier_names.rst : partition synthesis with RTL register names
   ===========================================================================

=====================================================
Run 017: partition synthesis with RTL register names
=====================================================

Setup
=====

The partition was synthesized and globally placed as variant ``names`` at
commit ``6d9c649``, with ``flow/srt_carrier/keep_names.tcl`` run after the
RTL is read. The script maps small arrays to flops before synthesis can
widen them and stops the recoding of state registers. Run 014's ``rtl``
check had paired the widened arrays and the one-hot ``n_r`` with the wrong
RTL bits.

Result
======

The table below compares the synthesized netlists.

=============================== ==================== ====================
Figure                          Run 013 (``base``)   Run 017 (``names``)
=============================== ==================== ====================
Cells                           114,695              116,945
Area                            15,526 um2           15,763 um2
Flops                           8,270                8,253
Engine ``n_r`` flops            18 (one-hot)         6 (binary, as RTL)
Flops named ``gain_2[1][*]``    0                    22
Flops named ``sums[8][*]``      0                    24
=============================== ==================== ====================

The early sign-off run on its global placement passed lock, placement,
exceptions (3 of 3), constrained and sdc.

Not run
=======

This netlist was not laid out, and the ``rtl`` check was not run on it.
The routed partition is still run 013's, synthesized before the change.
