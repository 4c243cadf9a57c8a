..
   ===========================================================================
   015_carrier_signoff_checks.rst : partition routing and exception checks
   ===========================================================================

=====================================================
Run 015: partition routing and exception checks
=====================================================

Setup
=====

``signoff run signoff/srt_carrier.toml -D variant=base --only
exceptions,routing`` ran at commit ``f63dd54`` on run 013's routed layout,
the same as run 014's, after the flow's scan-control exception moved to
``constraints/srt_carrier_flow.sdc``. Being limited to two checks, it is
no sign-off. A full run started earlier in the session was stopped to
leave memory for the top's detailed routing.

Result
======

The table below gives both checks.

============ ======== =====================================================
Check        Result   Figure or first item
============ ======== =====================================================
routing      pass     6 of 6, 562,970 um of wire (run 014 had not reported)
exceptions   pass     3 of 3 on the design; the fourth item failed only
                      because the pending row for exceptions no longer
                      covered a failure, and the row is removed
============ ======== =====================================================

Not run
=======

Every other check of the partition stands at its run 014 figure. Power and
IR drop have still not reported on the routed partition.
