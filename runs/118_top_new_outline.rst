..
   ===========================================================================
   118_top_new_outline.rst : top on the new partition outline, to global route
   ===========================================================================

===================================================================
Run 118: top on the new partition outline, to global route
===================================================================

Setup
=====

The top was synthesized, placed and taken through its tree as variant
``final`` against the partition views of run 020 written after its tree
(``abstract/outlcts``, one corner a session), on the die of 441.50 x
624.51 um that the new partition outline gives. A first attempt with the
views written after global placement was stopped: without a tree inside
the partition its clock pin carries the whole register load, and the top's
tree step read a spine register mean of 42,658 ps.

Passes
======

The table below gives the figures after the tree at SS in the functional
mode (flow SDC, placement estimates), then the global route.

================================ ============== ============== ==============
Figure                           Pass 1         Pass 2         Pass 3
================================ ============== ============== ==============
Commit                           ``3abf243``    ``9dbe224``    ``9835a9c``
Change                           chain inputs   one round_open channel
                                 gated by       copy per round blockages
                                 ``scan_en``    sum; scan
                                                outputs as
                                                shift paths
Spine register mean              810.0 ps       766.0 ps       827.9 ps
Hold buffers                     4,921          5,414          6,205
Worst hold after repair          +9.2 ps        +9.5 ps        +9.3 ps
Setup WNS after the tree         -101.7 ps      0.0 ps         -0.2 ps
Setup TNS after the tree         -2,385 ps      0 ps           -0.2 ps
Worst setup path                 ``scan_out``,  none           a fill-in
                                 then                          table register
                                 ``round_sum``
Global route                     not run        8,853          12 overflows
                                                overflows      (five extra
                                                after five     iterations)
                                                extra
                                                iterations
================================ ============== ============== ==============

* Pass 1: the ``scan_out`` paths (-102 ps) are shift paths that the flow's
  SDC timed on ``core_clk``; sign-off sees them constant in the functional
  mode. The round sum missed by 91.0 ps, 380 ps of it in the buffers from
  the single ``round_open`` register to 243 select bits::

     u_spine/u_model_fit/round_open$_SDFF_PN0_/QN     922.2
     u_spine/u_model_fit/place14585/Y (BUFx5, 11)     1288.5
     u_spine/u_model_fit/round_sum[8][26]$_DFFE_PP_/D 2093.6   slack -91.0

* Pass 2: with a select register for each round sum (nine flops, kept
  apart in synthesis) and the scan outputs timed as shift paths, setup and
  hold were met after the tree. The flow's global route then ran its extra
  iterations for over two hours without clearing the overflow and was
  stopped. A separate global route with five extra iterations put the
  overflow on moment sum and fill-in nets in the column (x 200 to 260 um)
  at its north end (y above 550 um), where 81% of the column's area was
  filled: global placement had used the north channel for that logic, and
  the column clamp of ``place.tcl`` moved it in at its own height.
* Pass 3: soft blockages over the channels beside the partitions keep
  placement out of them. The column's north end holds 27% and its center
  62%, and the same global route leaves 12 overflows, all on M6.

The flow's own global route of pass 3 then finished without overflow
(M3 30.3%, M5 29.1% of tracks, 2 min 52 s of routing, 21 min for the
stage). Its repair left setup at +2.8 ps and reported hold at +10.0 ps
after 1,035 more hold buffers. An sta session on the saved database, with
a fresh global route and both corners loaded, read +0.1 ps of setup, 48
slew misses and hold -30.1 ps on ``meas_data`` into ``u_carrier0`` and
``u_carrier4``, the boundary that flat timing also found short (run 116);
the difference from the flow's figure was not traced.

Not run
=======

The top was not detail routed. The
partition views are those of run 020 after its tree, not its routed
views. The bench gives 10 of 12 runs with both RTL changes, the two listed
second-order misses as before.
