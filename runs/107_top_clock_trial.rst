..
   ===========================================================================
   107_top_clock_trial.rst : top clock tree trial on the partition's tree
   ===========================================================================

=========================================================
Run 107: top clock tree on the partition's post-tree view
=========================================================

Setup
=====

The placed top of commit ``0d727c8`` (flow variant ``t2``) was given the
partition view of run 012 written after its clock tree (LEF and SS
Liberty from ``4_cts.odb``), and the stock tree builder ran with the
post-tree repair of ``flow/kangri_srt/clock.tcl``.

Result
======

The tree builder made a macro tree for the eight partition pins and the
divider's gate, and balanced it against the spine's registers. The
partition pins came out 670 ps later than the spine's registers, and the
partitions' own insertion delay (331 ps at SS, from the view's clock tree
path arcs) comes on top of that::

   Clock core_clk                       min      max
    376.56         network latency u_spine/u_model_bcast/.../CLK
           1275.24 network latency u_carrier0/clk
      0.00  348.67 internal clock latency

Hold into every partition input then missed by up to 838 ps, and hold
repair stopped at the buffer limit::

   final |  0 | 14385 | 0 | +0.4% | -838.732 | -1478824.875 | u_carrier0/meas_data[18]
   [ERROR RSZ-0060] Max buffer count reached.

The functional setup repair also stalled at -920 ps on ``scan_out[15]``,
the last chain flop of a partition reaching its pin within the 625 ps
port budget.

Fix
===

After the tree, each partition clock pin is moved to the tree node within
150 um whose arrival is nearest the spine's mean arrival less the
partition's insertion delay (commit ``34a0879``). On the same placed top,
the spine's mean was 711 ps, the target 380 ps, and the latest partition
pin came to 628 ps (carrier 3, whose nearby nodes are the tree's leaves).
The chain outputs are gated by ``scan_en`` (commit ``7f285b1``), so in
functional mode the scan pins are constant.

Not run
=======

The trial stopped in hold repair, so no routing was tried on it.
