..
   ===========================================================================
   146_top_on_placed_views.rst : top placed on the partition's placed views
   ===========================================================================

====================================================
Run 146: top on the placed views of run 145
====================================================

The top RTL of commit ``3f9592f`` was synthesized and placed on the
partition views of run 145's global placement (variant ``v145_early``,
``TOP_VARIANT=v145``), to judge the fit's round sum of commit ``750ab4a``
at placement. Its databases and logs were lost with the machine, so the
figures below are those read during the run.

================================== =======================================
Figure                             Run 146
================================== =======================================
Design area, placed                689,440 um2, 92% with the partitions
Global placement congestion        0.9917 (weighted)
``u_model_fit/round_sum``, SS      +116.4 ps (run 137 routed: -40.4 ps
                                   from ``round_select[8]``)
Worst spine path, SS               -4.4 ps into
                                   ``u_moment_sum/pair_sum[0][49]``
================================== =======================================

These are ideal-clock figures on the placement estimate (``estimate_parasitics
-placement``), read by a script that reports the worst paths into the
spine's register data pins. The paths across the partitions' edges read
-1,184 ps at the tap outputs and -277.8 ps at ``init_busy_row``: views of
the global placement have one unbuffered clock net (insertion 0.2 to
11 ns at SS), so they do not judge those paths.

Not done
========

The tree, routes and sign-off of this top were not run; they need the
partition's tree or routed views.
