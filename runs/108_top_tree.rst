..
   ===========================================================================
   108_top_tree.rst : top clock tree with partition taps
   ===========================================================================

==============================================
Run 108: top clock tree with partition taps
==============================================

Setup
=====

``kangri_srt`` at commit ``6015236`` (flow variant ``base``) was
synthesized, floorplanned and placed around the partition view of run 013
written after its clock tree (``4_cts.odb``, SS and FF in sessions of
their own), and the tree step moved each partition clock pin to a tree
node as run 107 had shown.

Result
======

The taps worked as designed: the spine's register mean was 721 ps, the
partition insertion delay 308 ps, and every partition pin moved to a node
between 406 and 562 ps. The tree itself is the problem. Core-clock
registers of the spine span 385 to 860 ps, and the AXI divider's branch
runs later still, from a source latency of 684 to 1,257 ps at the
divider's gate::

   Clock axi_clk                        min      max
    683.56 1256.76 source latency
    742.80         network latency .../staged_r[19]/CLK
           1395.67 network latency .../staged_p0[17]/CLK

After setup repair on the worst fifth (WNS -670 ps at
``u_moment_sum/pair_sum``, reached from ``carrier_mask`` on axi_clk), hold
repair found 5,344 endpoints, led by SI pins where the spine's chains
pass from core-clock into AXI flops (-870 ps), and stopped at the buffer
limit::

   final |  1 | 14350 | 0 | +0.4% | -851.723 | -186296.484 | .../staged_kf_ctrl[11]/SI
   [ERROR RSZ-0060] Max buffer count reached.

Fix
===

The spine's chains are split by clock (chain 16 core, chain 17 AXI), and
hold repair is capped at a tenth of the instances so that the flow goes
on to routing (commit ``7630b00``). The tree's spread between the core
registers and the divider's branch is not mended and stands as the top's
next work.
