..
   ===========================================================================
   117_top_spine_column.rst : top placed and through its tree with the spine in its column
   ===========================================================================

=================================================================================
Run 117: top placed and through its tree with the spine in its column
=================================================================================

Cause
=====

Run 115 missed setup by 244.8 ps at SS from ``u_moment_sum/report_any`` to
``u_model_fit/round_sum``, and hold by up to 52.1 ps with the flow's hold
repair at its buffer limit (14,486 buffers, RSZ-0060). The launch clock of
the setup path arrived 162 ps after the capture clock. The clock check on
run 113 with its sign-off parasitics, its sink arrivals grouped by height,
showed the cause of that skew:

============== ========= ===========
Height (um)    Registers Mean (ps)
============== ========= ===========
0 to 200       2,202     919 to 933
200 to 450     3,487     868 to 893
450 to 550     1,517     916 to 945
550 to 650     1,650     965 to 985
============== ========= ===========

Global placement had spread 1,830 of the spine's 9,096 registers out of
the 30.24 um column into the channels, 51 of them to the die's west edge
(x = 1.5 to 8 um, ``u_fill_in/product_carry``), so the stock tree was
built over a region 300 um wide and reached the column's middle before its
ends.

Trials
======

Each trial rebuilt the tree alone (``do-4_1_cts`` with a measuring script
in place of the tree step) on run 113's placement and read the core
register arrivals at SS with placement estimates.

============================================ ================ ===========
Trial                                        Registers (ps)   Avg. sink
                                                              wire (um)
============================================ ================ ===========
Stock settings, as run 113                   839 to 989       496
``-balance_levels``                          839 to 989       496
``-balance_levels``, clusters of 20, 40 um   842 to 1,005     475
No ``-repair_clock_nets``                    855 to 1,024     496
Spine registers moved into the column        874 to 915       318
============================================ ================ ===========

The stock options change nothing, and moving the registers into the column
cuts the spread from 150 ps to 41 ps (AXI registers aside, which the tree
step places on their own). A region for the spine's cells (inclusive, the
whole column) made global placement diverge::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

so ``flow/kangri_srt/place.tcl`` instead moves every spine cell that lies
outside the column in at its own height after global placement (5,535
cells), before the chains are stitched and the design is legalized.

Result
======

The top was synthesized, placed and taken through its tree as variant
``names`` (``make top-cts TOP_VARIANT=names CARRIER_VARIANT=base``) four
times, each pass with the RTL names kept and the changes below. The table
gives the figures after the tree at SS in the functional mode with
placement estimates (the flow's repair log, and sta with the sign-off SDC
for the worst paths).

================================ ============== ============== ============== ==============
Figure                           Pass 1         Pass 2         Pass 3         Pass 4
================================ ============== ============== ============== ==============
Change                           select         carry-save     upper half     buffers on
                                 registered,    sum            selected by    spine nets
                                 spine cells                   the carry      moved too
                                 moved
Spine register mean              858.9 ps       879.6 ps       858.0 ps       857.2 ps
Hold endpoints before repair     3,772          3,894          3,866          3,861
Hold buffers                     11,482         11,611         11,456         11,286
Worst hold after repair          not read       +27.2 ps       +25.9 ps       +26.6 ps
Setup WNS                        -256.6 ps      -216.2 ps      -168.6 ps      -113.0 ps
Setup TNS                        -12,935 ps     -9,890 ps      -3,265 ps      -927 ps
                                 (flow)
Worst setup path                 round sum      round sum      fill-in        ``scan_in`` to
                                                               product        a partition
================================ ============== ============== ============== ==============

Run 113, with the spine spread over the channels, read -211.3 ps of setup
and -19.2 ps of hold after 14,486 hold buffers, where the repair stopped at
its limit (RSZ-0060). Now the hold repair reaches its 10 ps margin in
every pass.

* Pass 1: with the select registered, the path left ``round_open``
  through 365 ps of select buffers and 919 ps of adder, and its launch clock
  was 112 ps after its capture clock.
* Pass 2: the carry-save form saved 40 ps only, because the final adder
  alone took about 850 ps.
* Pass 3: with the upper half selected by the lower half's carry (commit
  ``990bef0``), the round sum read -28 ps, and the worst path became
  a fill-in product register, whose input still ran through four
  top-level buffers left at the west edge (``wire16465`` to
  ``wire16462``, 250 ps and 189 ps of wire).
* Pass 4: ``place.tcl`` moves every buffer or inverter driven from the
  spine with it (5,444 cells in all). The worst paths are now the
  functional-mode paths from the south-edge ``scan_in`` ports to the
  partitions of rows 3 and 7 (-113.0 ps), then the moment sum's
  ``pair_sum`` (-48.1 ps) and the round sum (-28.1 ps).

The clock check (``scripts/check_clock.py``, functional mode, placement
estimates) passes on the fourth pass after the tree. The table below
compares it with the routed run 113 at SS.

================================ ===================== =====================
Figure                           Run 113, routed       Pass 4, after the tree
================================ ===================== =====================
Spine core registers, SS         842.2 to 1,005.7 ps   843.0 to 886.0 ps
                                 (skew 163.5 ps)       (skew 43.0 ps)
Spine core registers, FF         not read              509.6 to 535.0 ps
                                                       (skew 25.4 ps)
Port registers from the mean     64.5 ps (limit 30)    6.8 ps SS, 4.5 ps FF
Partition clock pins, spread     13.1 ps               0.5 ps SS, 0.4 ps FF
AXI registers, spread            9.1 ps                15.2 ps SS
================================ ===================== =====================

Not run
=======

None of the passes was routed or signed off. The hold and setup figures
use placement estimates with the flow's SDC and one corner, and the
partition views are run 013's.
