..
   ===========================================================================
   floorplan_partition.rst : carrier partition floorplan
   ===========================================================================

==================================
Carrier partition floorplan
==================================

.. sectnum::

Design
======

The carrier partition ``srt_carrier`` is a rectangle of 341.712 um by
261.630 um, placed eight times at the top. Its six state SRAMs
(``fakeregfile_128x64``) stand in one row along the north edge, each with a
routing channel to its west. Standard cells fill the rest of the core.
Carrier ports leave on the west edge below the macro row, and all spine-side
ports, the test ports and the clock leave on the east edge. Signals route
on M2 to M5, and the supply pins are M5 straps.

The table below summarizes the floorplan.

======================== ========================== ==========================
Item                     Value                      Section
======================== ========================== ==========================
Die                      341.712 x 261.630 um
Core                     341.280 x 261.090 um       Outline
Core utilization         53.0%                      Outline
Macro row                6 x fakeregfile_128x64, R0 Macro row and channels
Channel width            11.736 to 11.800 um        Macro row and channels
Pin layer                M4, one track each         Pins
Power grid               M1/M2 followpins, M5       Power grid
Routing layers           M2 to M5 (clock M4, M5)
======================== ========================== ==========================

Outline
=======

The core holds the synthesized cells, with every plain flop counted as the
scan flop that replaces it, and the six macros at 53% utilization and a
width to height ratio of 1.3. The figures below come from the synthesis of
run 147 (``make carrier-outline``).

======================================== ================
Quantity                                 Value
======================================== ================
Standard cells                           361,060
Cell area, scan flops counted            45,495.6 um2
Macro area (6 x 8.36 x 33.6 um)          1,685.4 um2
Core area at 53%                         89,020.8 um2
Exact core at 1.3:1                      340.187 x 261.682 um
Core on the placement grid               341.280 x 261.090 um
======================================== ================

Earlier outlines were derived in the same way: 333.504 x 255.150 um from
342,532 cells for runs 140 to 146, before the gain took its common
exponent, 231.984 x 177.390 um from
160,628 cells for runs 134 to 138, before the Kalman update kept the
factor of P, 194.832 x 149.310 um from
108,079 cells for runs 020 to 132, before the mends of the faults at the
ports (specification, section RTL freeze), 250.560 x 192.510 um from
192,657 cells for run 001, before the arithmetic units were narrowed, and
203.040 x 155.790 um from 114,701 cells for runs 013 to 018, before the
Booth products were flattened into their units and their constant operands
folded.

The core's top edge lies on a multiple of 2.16 um, where the 0.27 um rows
meet the 0.048 um M4 tracks, so that the pins of a macro flush with the top
edge fall on M4 tracks. The height is rounded to that grid first and the
width is then rounded up to 0.432 um (eight sites, and a common multiple of
the M3 and M5 pitches), which keeps the area. The core is inset from the die
by one row vertically and four sites horizontally, because a rail on the die
edge loses its vias to the straps.

Macro row and channels
======================

The six macros are placed flush with the core's north edge in orientation
R0, so that their pins face west. Macro i (in name order) has its origin at
x = floor((0.216 + 11.8 + 20.16 i) / 0.144) x 0.144 um and y = 227.760 um,
which gives the positions below. The 0.144 um grid keeps every macro on
the same M3 and M5 track phase.

===== ==================================== ========== ==============
Macro Instance                             x (um)     Channel (um)
===== ==================================== ========== ==============
0     ``u_state_bank.g_bank[0].g_word[0]`` 11.952     0.216..11.952
1     ``u_state_bank.g_bank[0].g_word[1]`` 32.112     20.312..32.112
2     ``u_state_bank.g_bank[0].g_word[2]`` 52.272     40.472..52.272
3     ``u_state_bank.g_bank[1].g_word[0]`` 72.432     60.632..72.432
4     ``u_state_bank.g_bank[1].g_word[1]`` 92.592     80.792..92.592
5     ``u_state_bank.g_bank[1].g_word[2]`` 112.752    100.952..112.752
===== ==================================== ========== ==============

Each macro has 206 signal pins on M4 along its west edge, and M1 to M4 are
blocked over its area. The channel to its west (at most 12 um wide) opens
onto the standard-cell rows below the macro row, so the pins escape on M4
into the channel and turn south on M3 and M5. No horizontal layer crosses a
macro, so all west to east wiring runs below the macro row. East of the
last macro the rows continue over the full height of the core.

The channels keep their rows under a soft placement blockage. Global
placement then keeps logic out of the channels, which stay free for the
macro pin routing, while legalization may still place the tie cells of the
write masks and the hold buffers of the macro inputs next to the pins. A
hard blockage or removed rows were rejected because the tie cells and hold
buffers of pins near the top of a macro then lie more than 27 um (the
legalizer's reach) from the nearest row, and legalization fails. Every
channel row ends in two tap cells 11.8 um apart, so every cell in a channel
is within the tap distance. The rows stop 0.54 um beside and 1.08 um below
each macro.

The two clock gates of each macro (``u_read_gate``, ``u_write_gate``) are
placed at the mouth of its channel, on the first row below the macro row,
and the gated clocks climb the channel on M5 to the clock pins at the top
of the macro. The clock nets that feed the gates then run under the macro
row. With the gates beside the clock pins, those nets had to reach from
one channel to the next along the macro row, where no horizontal layer is
free, and the global route took them round the macros. The SRAM clocks
then arrived 40 to 75 ps later on the routes than in the placement
estimate at FF, which the hold repair of the tree stage could not see.
The tree builder gives the twelve gates a tree of their own, delayed by
a chain of buffers until the SRAM clock pins meet the register mean. Once
the tree is built, buffers of that chain are taken out until 130 ps (SS)
of its delay is gone (``flow/srt_carrier/sram_clock.tcl``), so that the
SRAM clocks lead the registers that launch the SRAM inputs by about
110 ps at SS and 50 ps at FF (run 147). Balanced with those registers,
the gates left every write data pin several hold buffers short of the
SRAM's 50 ps of hold, and the buffers filled the channel mouths (run 145:
63 global route overflows at one mouth; run 147: none).
The tie cells of the macro inputs (the write masks) are placed beside
their pins in the channel.

Pins
====

Every pin is an M4 rectangle of 0.240 by 0.024 um on the die edge, centred
on an M4 track, and the ports of a group are spread evenly over its span.
The placed order is written to ``carrier_pin_order.txt`` in the run's
results folder, with the edge, port and coordinates of every pin, and is
handed to the top with the abstract.

The table below gives the order from north to south on each edge. Buses go
from bit 0 at the north end to their highest bit.

====== =================== ========================================================
Edge   Span (um)           Ports, north to south
====== =================== ========================================================
West   224.89 to 1.79      ``meas_valid``, ``meas_bin``, ``meas_data``, ``tap_valid``,
                           ``tap_bin``, ``tap_data``
East   260.36 to 131.58    ``mom_valid``, ``mom_complete``, ``mom_data``,
                           ``sts_event``, ``sts_init_busy``
East   130.81              ``clk`` (mid-height of the edge)
East   130.09 to 1.26      ``model_valid``, ``model_data``, ``cfg_q``, ``cfg_r``,
                           ``cfg_rs``, ``cfg_p0``, ``cfg_kf_ctrl``, ``carrier_id``,
                           ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                           ``scan_out``
====== =================== ========================================================

The west pins stand about 1.54 um apart, the upper east pins 0.57 um and
the lower east pins 0.48 um (run 147's floorplan). The west edge stays
below the macro row, whose M4 blockage reaches the core's north edge.

Power grid
==========

The grid is written in ``flow/srt_carrier/pdn.tcl``. The table below gives
its layers.

====== ========= ========= ========= ========= ==================================
Layer  Width     Spacing   Pitch     Offset    Use
====== ========= ========= ========= ========= ==================================
M1     0.018 um            0.54 um   0         Followpins on every row
M2     0.018 um            0.54 um   0         Followpins, joined to M1 and M5
M5     0.120 um  0.072 um  5.40 um   1.236 um  VDD and VSS straps, partition pins
====== ========= ========= ========= ========= ==================================

The M5 straps run over the full height of the core, across the macros, and
are joined to each macro's M4 supply rails by a macro grid that only adds
the M4 to M5 vias. A macro 8.36 um wide is crossed by one or two strap
pairs. The straps are the partition's supply pins. The top joins them from
M6, so no ring is drawn. The straps take 0.312 um in every 5.4 um, about 6%
of the M5 tracks.
