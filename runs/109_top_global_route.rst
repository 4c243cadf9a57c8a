..
   ===========================================================================
   109_top_global_route.rst : top through tree and global route
   ===========================================================================

==============================================
Run 109: top through tree and global route
==============================================

Setup
=====

``kangri_srt`` at commit ``87b9a13`` (spine chains split by clock, hold
repair capped) was placed, given its tree with the partition taps and
routed globally on 4 threads, around the partition view of run 013 written
after its clock tree. The partition's routed views were not ready, so the
top was started on that view, whose clock latency differs from the routed
one by some tens of ps.

Result
======

The table below gives the figures (SS, 5% OCV).

=========================== ============== ===================================
Figure                      Value          Source
=========================== ============== ===================================
Spine cells, synthesized    53,491         ``synth_stat.txt``
Spine chains                8,854 + 236    ``FLW-0724`` (core, AXI)
Partition taps              406 to 562 ps  ``FLW-0733``; target 414 ps
Setup WNS after the tree    -657.9 ps      ``4_1_cts.log``, at ``scan_out[17]``
Setup TNS after the tree    -296,392 ps    ``4_1_cts.log``
Hold after the tree         -810.4 ps      at ``u_axi_regs/core_open``
Hold buffers                7,174          ``RSZ-0032``, stopped at the cap
Global route overflow       0              ``5_1_grt.log``
=========================== ============== ===================================

The global route used 18.6% of M2, 29.5% of M3, 11.1% of M4, 28.3% of M5,
1.2% of M6 and 3.8% of M7, which covers review finding D11::

   Total         12634462       1361783           10.78%             0 /  0 /  0

Diagnosis
=========

Splitting the chains by clock removed the SI misses between the two
clocks (hold now starts at -810 ps, was -870 ps on SI pins). What is left
is the tree: the register from core_clk into the AXI slave
(``core_open``) is clocked by the divider's branch, which arrives up to
1,400 ps, against 385 to 860 ps for the core registers. The flow SDC
leaves ``scan_en`` free, so the gated chain outputs still count there,
and ``scan_out[17]`` leads the setup misses.

Not run
=======

Detailed routing waits for the partition's to end, because both together
would pass the machine's 47 GB (the partition's took 34 GB on 8 threads,
and an earlier trial on 6 was ended by the kernel at 30 GB).
