..
   ===========================================================================
   023_carrier_routed_eco.rst : routed ECO of the partition on its SPEF
   ===========================================================================

=====================================================
Run 023: routed ECO of the partition on its SPEF
=====================================================

Run 023 is run 022 (variant ``keep3``) after its routed ECO. Three ECO
rounds were made on the routed database; the third is the one kept.

First round: on the global-route estimate
=========================================

``make carrier-abstract CARRIER_VARIANT=keep3`` at commit ``5a95236`` ran
``flow/common/eco.tcl`` as it then stood, which judged its repairs on the
estimate from a fresh global route of the routed database.

================================== ================== ======================
Figure                             Estimate           Routed (final report)
================================== ================== ======================
Setup WNS, SS, before repair       -23.7 ps (run 022  -25.4 ps (sign-off)
                                   at global route)
Setup WNS, SS, after repair        -8.75 ps,          -25.16 ps,
                                   TNS -27.1 ps       TNS -53.0 ps
Slew misses                        0                  2 (u_state_bank)
================================== ================== ======================

The repair changed 39 cells (9 buffers, 26 resized, 3 pin swaps, 1
clone) and 124 nets were routed again (detailed route 32 min, 34.4 GB).
The estimate hid both the setup and the slew misses, so the routed result
barely moved.

The script file was edited while this round ran. OpenROAD reads a script
one command at a time, so after its last command it read on into the
longer new file and stopped with an error; the database and constraints
had been written by then.

Second round: on the routed SPEF
================================

Commits ``22aaf29`` and ``5ab572e`` make the ECO read the routed
database's own extraction, once for each corner (``ECO_PARASITICS =
spef``), and start from a copy of the routed database that the final
stage saves (``6_routed.odb``), so that a changed ECO script gives the
same result as a clean build. A probe on run 119's top had shown the need
there: its global routes read +2.1 ps of setup where sign-off read
-67.6 ps, and on the SPEF OpenROAD read -67.6 ps.

With the final stage's stamp removed (the first round had changed its
database in place), ``make carrier-abstract CARRIER_VARIANT=keep3`` at
commit ``5ab572e`` made the final stage again and then the ECO. On the
SPEF the repair read setup at -25.43 ps (TNS -72.7 ps, 8 endpoints), hold
at +17.6 ps and 2 slew misses, the sign-off figures. It put 33 buffers
into 34 nets for slew and load, resized 5 cells and swapped the pins of 3,
and stopped at -2.21 ps (RSZ-0062). 75 nets were routed again (0
violations after 35 passes, 43 min, 34.4 GB). The final report read setup
-2.05 ps on one endpoint and no slew, capacitance or hold miss.

The whole sign-off run on it (commit ``cc423b8``) was stopped after 25
minutes, once ``lvs`` and ``parasitics`` had failed: 6 of 120,405 nets
were open, the two input nets of each of the three pin-swapped cells in
``g_engine[0].u_engine/u_mac_r``::

   fail opens: 6 of 120405 nets open: g_engine[0].u_engine/u_mac_r/_1385_
   (g_engine[0].u_engine/u_mac_r/_4324_/A1 on M1 at 103.716 102.492 um
   does not reach g_engine[0].u_engine/u_mac_r/_4305_/Y), ...

A pin swap changes neither a cell's place nor its master, which were all
that the ECO compared, so those nets kept their old wires and the router
took them as routed. Its other items up to then: electrical passed (13 of
13), slack missed on one endpoint by 2.05 ps, and equiv, crossings, grid,
structure, placement, clocks, sdc, constrained and exceptions passed.

Third round: reconnected cells rerouted
=======================================

Commit ``c92f833`` keeps each cell's pin connections as well, and removes
the wires of every net on a cell whose connections changed and of every
net that such a cell left. It also lets the setup repair make its
last-gasp moves, without which the second round stopped at -2.2 ps.

``make carrier-abstract CARRIER_VARIANT=keep3`` at commit ``c92f833``:

================================== =====================================
Step                               Result
================================== =====================================
SPEF read, before repair           setup -25.43 ps (TNS -72.7 ps),
                                   hold +17.6 ps, 2 slew misses
Setup repair                       7 cells resized, 4 pin swaps, with the
                                   slew and load repair as before;
                                   +0.15 ps on the SPEF and wire loads
Nets routed again                  693
Detailed route                     0 violations after 34 passes, 47 min,
                                   8 threads, 35.2 GB
Final report, SS                   setup +1.49 ps, no setup, hold, slew,
                                   capacitance or fanout miss
================================== =====================================

Views
=====

``make carrier-abstract`` wrote the views from the third round's
database, one OpenROAD session a corner. Against views written the same
way from run 022's database before any ECO (``abstract/keep3pre``, which
run 120's top used), the LEF's routing obstructions reach 0.09 um higher
(149.261 um against 149.171 um), and the Liberty arcs move by up to
4.9 ps at SS, 4.0 ps at FF and 4.5 ps at TT, the largest at
``meas_bin[1]``. The clock pin's capacitance goes from 8.72 to 8.73 fF.

Sign-off
========

``signoff run signoff/srt_carrier.toml -D variant=keep3 -j 8 --record``
at commit ``e865c63`` (pending rows for the partition's slack and slew
removed) ran every check in 52 minutes, beside the top's floorplan,
placement, tree and global route, and ended::

   SIGNOFF OPEN srt_carrier (not signed off): 22 passed; open: bench,
   coverage, mutants, gatesim, size; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

===================== ============================== ==========================
Check                 Run 022 (before the ECO)       Run 023
===================== ============================== ==========================
Setup, SS / TT / FF   -25.4 ps (8 endpoints) / met   +1.5 / +101.3 / +148.6 ps
                      / met
Hold, SS / TT / FF    met                            +27.7 / +25.1 / +17.5 ps
Slew over 320 ps      2 pins, 0.330 ns               none (13 of 13 items)
lvs, parasitics       pass                           pass
rtl                   pass                           pass (608 of 25,699 points
                                                     on 20,000 random cycles)
drc                   pass                           pass (60 of 300 windows)
Power, SS, workload   35.00 mW                       35.00 mW (SRAMs 8.42 mW)
Static IR drop        0.248%                         0.247% (1.56 mV)
size                  100,260 cells                  100,260 cells (open)
===================== ============================== ==========================

Bench, coverage, mutants and gatesim stay open on the second-order runs
(r0 of -33 and -57 LSB), as listed. The run wrote its figures to
``runs/signoff.csv``.

Own checks on the routed database: the clock check passes at SS and FF in
both modes (mean insertion 309.5 ps at SS, skew 44.4 ps, the 619 port
registers within 15.9 ps of the mean, no clock pin over its slew limit),
the scan shift passes both chains (246 s), and the SLVT share is 0.00% of
120,346 cells.
