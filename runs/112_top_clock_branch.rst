..
   ===========================================================================
   112_top_clock_branch.rst : top clock with its own partition branch
   ===========================================================================

=====================================================
Run 112: top clock with its own partition branch
=====================================================

Setup
=====

Trial ``t3`` took the placement of run 111 and the partition's view after
its tree (``abstract/basects``) through the tree step with the clock
script of commits ``2e645be`` and ``5c79173``. The stock tree still clocks
the spine's registers. The partition pins get a branch of their own from
the clock pin, an H down the spine column, and the divider's gate moves to
a register tree node. Timing was read in a session with one corner loaded
and the sign-off constraints (``kangri_srt_func.sdc``), with placement
wire estimates.

Result
======

The table below compares the tree of run 111 with trial t3 at SS. The
clock figures of t3 come from the tree step of commit ``5c79173`` before
repair, and its slack from the full tree step of commit ``2e645be`` (pins
within 1.5 ps of that run's target, AXI mean 14 ps late), with repair.

================================= ====================== ======================
Figure at SS                      Run 111                Trial t3
================================= ====================== ======================
Spine core register mean          731 ps                 848 ps
Spine core register spread        656 to 795 ps          not measured
Partition clock pins              192 to 640 ps          539.0 ps (0.1 ps apart)
Pin target (mean less insertion)  413 ps                 540.5 ps
AXI register mean                 1,300 ps               854 ps
Setup, func, one corner           -660 ps (both corners) -155.6 ps
Hold, func, SS / FF               -786 ps (both corners) -52.1 / -56.5 ps
================================= ====================== ======================

One BUFx4 delay step is 24.5 ps at SS. The branch itself takes about
470 ps to the pins, more than the target left, so the register tree's root
was delayed by five steps (about 125 ps). The worst setup path lies in
``u_model_fit`` (``round_sum[0][214]``), and the worst hold paths are SI
pins of ``u_moment_sum`` and ``u_fill_in`` chains, which hold repair did
not reach before its cap of a tenth of the instances.

The same trial showed the flow's two-corner session at fault for most of
the earlier hold repair: the flow reported -253 ps of hold at
``s_axi_rdata[11]`` and put 30 hold buffers on the reset path into the AXI
release synchronizer, which a fast-corner session alone passes with 300 ps
and 681 ps to spare. The generated clock took its source latency from the
slow corner at the fast one.

Fix
===

The flow SDC times the AXI registers on ``core_clk`` through the gate with
two-period multicycles, the tree step settles the pin and divider delays
in rounds, and the hold repair cap is lifted (commit ``5c79173``). The
figures above predate that last change in part: the delays of the final
round and the flow SDC were tried on the tree alone, before repair.

Not run
=======

Global and detailed routing of trial t3 were not run. The top flow with
these scripts runs as variant ``base`` on the routed partition's views.
