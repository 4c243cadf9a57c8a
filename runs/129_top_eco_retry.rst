..
   ===========================================================================
   129_top_eco_retry.rst : routed ECO with the cleared retry
   ===========================================================================

=============================================================
Run 129: routed ECO with the retry that clears changed nets
=============================================================

Run 121's routed database (top variant ``k3`` before its ECO, run 023's
corrected partition views) taken through the routed ECO again (variant
``k10``, 12 threads, ``build/logs/k10_eco.sh``) at commit ``fae81f2``, with
the retry of commit ``6485e67``: after DRT-1231 the retry also removes the
wires that the stopped attempt gave the changed nets. The run did not
route and was stopped.

Clock step and repair
=====================

Every figure before routing equals run 128's: four register tree steps
(skew +8.4 ps at SS, +32.7 ps at FF), setup -94.5 ps and hold -29.6 ps
after the clock step, then 13 slew buffers, 28 resized cells and 1,405
hold buffers, leaving setup +0.70 ps and hold -4.56 ps on estimated wires
and 4,909 nets to route. The ECO repeats exactly at a fixed thread count.

Detailed route
==============

The first attempt again stopped in its third pass on DRT-1231 at
``u_spine/u_model_fit/a2_341[0][11]$_DFF_P_/SE``, after 8,651 and 866
markers. The router's marker counts after each pass (DRT-0199) are given
in the table below for both retries.

===== =========================== ===========================
Pass  Run 128 (changed nets kept) Run 129 (changed nets cleared)
===== =========================== ===========================
0     9,804                       9,804
1     1,631                       1,631
2     1,310                       1,310
3     886                         886
4     815                         815
5     784                         784
6     776                         776
7     764                         764
8     748                         748
9     748                         748
10    726                         726
===== =========================== ===========================

Both retries read the same counts at every pass. The stopped attempt had
therefore left no wires in the database for the retry to clear: the
router writes its wires to the database only when it ends, so commit
``6485e67`` changes nothing, and the record of run 128 was wrong to blame
the stopped attempt's wires. The retry differs from the first attempt only
by the 200 nets around the named pin, whose wires it removes. At pass 10
the 726 markers were spread over M1 to V6 (the table below, from the
router's log), and a pass took about 1.5 minutes on nearly one thread. The
run was stopped in pass 11, 1 h 38 min into detailed route, to free the
memory for the partition's routed ECO (run 130).

=============== ===== ===== ===== ===== ===== ===== ===== ===== =====
Marker          M1    M2    V2    M3    V3    M4    V4    M5    M6/V6
=============== ===== ===== ===== ===== ===== ===== ===== ===== =====
Cut spacing     0     0     0     0     65    0     12    0     10
End of line     0     15    0     16    0     9     0     0     0
Metal spacing   30    41    0     93    0     4     0     0     0
Short           0     80    3     57    1     26    0     10    13
EOL keep-out    0     87    0     62    0     54    0     9     3
=============== ===== ===== ===== ===== ===== ===== ===== ===== =====

Run 126, the only routed ECO whose retry converged (0 markers in 12
passes), had 6,671 nets to route and its older clock step. Where the 726
markers lie was not read, because the router writes its marker report
only at its end. The ECO's detailed route now asks for a report every five
passes, as the flow's own routing stage does.

Nothing of this run was saved.
