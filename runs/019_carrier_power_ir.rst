..
   ===========================================================================
   019_carrier_power_ir.rst : power and IR drop of the routed partition
   ===========================================================================

==================================================
Run 019: power and IR drop of the routed partition
==================================================

Setup
=====

``signoff run signoff/srt_carrier.toml -D variant=basefinal --only
power,ir`` ran on run 013's routed partition (the copy that run 014 read),
with the configuration of commit ``94f7a62``, because run 014 had not
reached these two checks. Only they ran, so the verdict is PARTIAL.

Result
======

Both checks pass. The table below gives the figures on the ``workload``
bench run at SS in the functional mode, at 1.25 ns.

======================== ================== ===========
Figure                   Value              Limit
======================== ================== ===========
Total power              35.35 mW
Internal, switching      18.59, 8.77 mW
Leakage                  1.99 mW
Clock tree               6.85 mW
SRAM macros (six)        8.42 mW
Static drop, VDD         0.335% (2.11 mV)   0.5%
Static drop, VSS         0.317% (1.99 mV)   0.5%
======================== ================== ===========

The worst node on both rails lies at the root of the clock tree, at
(41.6, 155.0) um on the north edge, with the grid fed over its 38 M5 pin
shapes on each rail::

   drop/VDD: 0.33508 % (at most 0.5), 2.11 mV at clkbuf_1_0__f_clk (41.58, 154.98)
   drop/VSS: 0.31667 % (at most 0.5), 1.99 mV at clkbuf_1_0__f_clk (41.58, 154.71)

The SRAM power is the macros' Liberty power plus the specification's
1.0 mW each, and the activity comes from a run without cell delays, so
these figures are estimates. The drop is the partition's own share, with
ideal supplies at its pins; the top's share comes on top of it.
