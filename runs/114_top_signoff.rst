..
   ===========================================================================
   114_top_signoff.rst : first sign-off run of the routed top
   ===========================================================================

======================================
Run 114: first sign-off run of the routed top
======================================

Setup
=====

``signoff run signoff/kangri_srt.toml -D variant=base -D carrier=base -j 8``
ran on run 113's routed top and the views of run 013's routed partition,
with the configuration of commit ``4cdf68d``. The run was still going
when this record was written, so only the checks below had reported and
there is no verdict.

Result
======

The table below gives each check that had reported.

=========== ======== ======================================================
Check       Result   Figure or first item
=========== ======== ======================================================
lock        pass     2 of 2
design      pass     14 of 14
placement   pass     4 of 4
crossings   pass     3 of 3
grid        pass     7 of 7
equiv       pass     6 of 6, scan_en = 0 and test_mode = 0
macros      pass     7 of 7
size        open     47,538 cells, buffers and ties aside (42,000)
structure   fail     23 unread AXI inputs and the constant OKAY responses,
                     since listed under ``[[allow]]`` with their reasons
                     (commit ``9d73362``)
coverage    open     stopped by the second-order bench run, as listed
=========== ======== ======================================================

Flat timing across both routed levels (``scripts/flat_timing.sh
--signoff``) was started four times at once and two sessions were killed
for memory (about 14 GB each beside the sign-off run); a lone SS
functional session was still reading parasitics at this record.

Not run
=======

Slack, clocks, electrical, power, IR drop, DRC, LVS and the bench,
gate-level, mutant and RTL checks of the top had not reported.
