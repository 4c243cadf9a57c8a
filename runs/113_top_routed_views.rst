..
   ===========================================================================
   113_top_routed_views.rst : top flow on the routed partition's views
   ===========================================================================

=================================================
Run 113: top flow on the routed partition's views
=================================================

Setup
=====

``make top-final CARRIER_VARIANT=base TOP_VARIANT=base`` at commit
``5c79173`` floorplanned, placed and routed the top around the views of
run 013's routed partition (``abstract/base``, SS, FF and TT Liberty each
written in a session of its own from the final SPEF). The views were
written by hand with the abstract stage's commands, because the
partition's ECO stage, on which ``make carrier-abstract`` waits, had not
completed (run 016). The tree step is the one of run 112 with the AXI
registers timed on ``core_clk`` in the flow.

Result
======

The tree step read a spine register mean of 916.8 ps and a partition
insertion delay of 338.2 ps at SS, needed no delay on the register tree,
and padded the pins in one round::

   [INFO FLW-0745] Divider gate on clknet_3_7_0_clk_regs (754.5 ps) for a gate-to-register delay of 125.7 ps.
   [INFO FLW-0741] Round 0: spine mean 918.5 ps, AXI mean 911.5 ps, 32 delays added.
   [INFO FLW-0733] u_carrier0/clk at 587.4 ps against 580.3 ps.

The table below gives the clock and timing after the tree, read one
corner at a time with the sign-off constraints and placement estimates.

=================================== =================== ===================
Figure                              SS                  FF
=================================== =================== ===================
Partition pins, spread              1.5 ps              0.9 ps
Pins ahead of the register mean     330.0 ps            210.6 ps
Spine core registers                836 to 1,008 ps     mean 569.9 ps
AXI registers, mean and skew        911.5 ps, 8.3 ps    575.2 ps, 6.5 ps
axi_phase register from the mean    68.6 ps             51.7 ps
Setup, func                         -211.3 ps           +127.3 ps
Hold, func                          +19.4 ps            -16.3 ps
=================================== =================== ===================

Setup is led by ``u_spine/u_model_fit/round_sum[0][187]``, an RTL path.
The flow's hold repair inserted 14,486 buffers and stopped at its buffer
limit (RSZ-0060) with -19.2 ps left in its own two-corner view, mostly on
short scan and data paths between spine registers, whose stock tree
spreads over 172 ps at SS. Global routing had no overflow (M3 32.0%, M5
29.9%).

Detailed routing on eight threads ended with no violation after 3 h
17 min, an hour of it paused while the partition's ECO trial 4 held the
memory, at a peak of 27.8 GB. The violations by pass were 21,418, 2,662,
1,887, 44, 5, 5 and 0.

The GDS merge first stopped because the partition's GDS was not named
to the flow (``LEF Cell 'srt_carrier' has no matching GDS/OAS cell``). It
was merged again with ``ADDITIONAL_GDS`` set to the view's GDS, which
``flow/kangri_srt/config.mk`` now sets, and the picture was
``runs/images/kangri_srt_routed.png`` (later runs replaced it). The flow's own IR estimate at SS
read an average drop of 6.1 mV and a worst node at 1.09 V below the
supply, which was not looked into.

Not run
=======

The state of detailed routing, the GDS and the top's sign-off run are
reported in the README's table as far as they completed at landing.
