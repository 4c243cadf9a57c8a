..
   ===========================================================================
   022_carrier_sram_clock.rst : SRAM clock gates at the channel mouths
   ===========================================================================

=====================================================
Run 022: SRAM clock gates at the channel mouths
=====================================================

Cause
=====

Run 021's global route of the every-flop netlist overflowed on state bank
nets inside and over the two east macros. The congestion report puts 399
of the 511 entries on horizontal gcells of capacity 0, that is on routes
across a macro, where M2 and M4 are blocked::

   violation type: Horizontal congestion
       srcs: net:net1961
       comment: capacity:0 usage:1 overflow:1
       bbox = (115.7100, 139.0800) - (116.2800, 139.6500) on Layer -

The nets on those gcells were write-mask tie cells of the east macro
placed east of it (its pins face west), and hold buffer chains on the
write data of both east macros, also placed on the far side. The hold
buffers came from the tree stage's extra SRAM hold margin of 80 ps, which
an sta session on run 020 traced to the SRAM clocks. The clock gates stood
beside the clock pins at the top of the channels, and one leaf net fed
gates in several channels. No horizontal layer crosses a macro, so the
global route took those nets round the macros::

   clkbuf_leaf_0_clk/Y  cap 20.1 fF  wire 4.9 ps   (placement estimate)
   clkbuf_leaf_0_clk/Y  cap 43.6 fF  wire 37.9 ps  (global routes)

The SRAM clocks then arrived 38 to 75 ps later on the routes than in the
placement estimate at FF, while the register clocks moved by 10 ps.

Fix
===

Commit ``5cf0e17`` moves each SRAM clock gate to the mouth of its channel,
on the first row below the macro row, so that its clock net runs under the
macro row and the gated clock climbs the channel. The write-mask ties are
moved beside their pins, and the tree stage's extra SRAM hold margin falls
to 20 ps. The netlist is run 021's (every RTL flop kept). Variant ``keep3``
ran with the 20 ps margin and variant ``keep4`` with none, both through
the global route with repair on the routes.

The table below compares the variants with run 021.

=================================== ============= ============= =============
Figure                              Run 021       ``keep3``     ``keep4``
                                    (``keep2``)   (20 ps)       (0 ps)
=================================== ============= ============= =============
Setup WNS after placement, SS       +4.8 ps       +1.4 ps       +1.4 ps
Setup WNS after the tree, SS        -10.9 ps      -0.7 ps       -0.7 ps
Hold buffers after the tree         14,006        12,643        12,235
Worst hold after the tree           +18.2 ps      +20.1 ps      +20.3 ps
Global route overflow               535           0             0
Hold buffers on the routes          not run       167           356
Setup WNS on the routes, SS         not run       -23.7 ps      -32.5 ps
=================================== ============= ============= =============

An sta session on ``keep3`` reads the SRAM write clocks 14 to 32 ps later
on the global routes than in the placement estimate at FF (run 020: 38 to
75 ps). The setup misses on the routes lie in the engine's product and
state registers (``g_engine[0].u_engine/s_r[136]``), and the flow's repair
left 48 endpoints (TNS -405 ps). ``keep3`` goes on to the detailed route.

Detailed route and sign-off
===========================

``make carrier-abstract CARRIER_VARIANT=keep3`` at commit ``2e3fc7c``
routed ``keep3`` in 8 passes to 0 violations (1 h 37 min on 8 threads,
32.9 GB peak) and wrote the final report and GDS. The flow's final report
reads setup -25.4 ps (TNS -72.7 ps), no hold miss and 2 slew misses. The
routed ECO stage was stopped as it started, so that the whole sign-off run
could follow at once, and ``signoff run signoff/srt_carrier.toml
-D variant=keep3 -j 6 --record`` judged the layout as the final stage left
it. The table below compares it with run 020.

============================ ========================== ==========================
Check                        Run 020 (``--only``)       Run 022 (whole)
============================ ========================== ==========================
Setup, SS func               -61.1 ps, 141 endpoints    -25.4 ps, 8 endpoints
Hold, SS / TT / FF           met / -1.8 / -30.3 ps      met at all three (+17.6 ps)
Slew over 320 ps, SS         62 pins, 0.997 ns          2 pins, 0.330 ns
``rtl``                      462 registers differ       pass (68 of 25,699 points
                                                        on 20,000 random cycles)
Cells, buffers and ties      98,651                     100,260
aside
Power, SS workload           not run                    35.00 mW (SRAMs 8.42 mW)
Static IR drop               not run                    0.248%
DRC, LVS, routing, equiv,    pass                       pass
clocks, sdc, crossings
============================ ========================== ==========================

The run's verdict is FAIL on one item only: the ``rtl`` check passes, and
fails on the pending row that still listed it, which is now removed. The
open items are bench, coverage, mutants and gatesim (the second-order
bench runs), size, slack and electrical. The figures went to
``runs/signoff.csv``.

Not run
=======

The routed ECO of ``keep3``, its views (``make carrier-abstract``), and
a top built on them.
