..
   ===========================================================================
   145_gain_exponent_global_route.rst : restart rule RTL to the global route
   ===========================================================================

=================================================================
Run 145: partition with the restart rule, through global route
=================================================================

The partition RTL of commit ``3f9592f`` (the restart rule of
``srt_meas_in`` counted from the last accepted bin, before the gain's
common exponent) was taken through the committed flow (``make
carrier-place``, 4 threads, variant ``v145``). Its databases and logs were
lost with the machine that held them, so the figures below are those
read from the logs during the run, and no picture was kept.

Synthesis, placement and clock tree
===================================

.. code-block:: text

   Number of cells: 343465
   Chip area for module '\srt_carrier': 43427
   [INFO GPL-1005] Routability final weighted congestion: 1.1789
   Design area 44632 um^2 53% utilization.

=============================== ==========================================
Step                            Result
=============================== ==========================================
Synthesis                       343,465 cells, 43,427 um2 (ABC 1,301 s)
Global placement                2,350 s, weighted congestion 1.1789
Tree                            174 s
Setup repair after the tree     -93.3 ps (627 endpoints) to -47.1 ps at
                                ``scan_out[0]`` (282 endpoints, TNS
                                -3.09 ns); 2,590 cells swapped to SLVT
Carrier input hold steps        632, 201, 80 and 35 over four passes
SRAM input hold repair          from -60.8 ps (``wdata_in`` of
                                ``g_bank[1].g_word[1]``), stalled at
                                -25.3 ps on ``g_bank[1].g_word[0]``
                                ``wdata_in[41]``; stopped at the bound
                                after 5,245 buffers (``RSZ-0060``,
                                ``FLW-0909``)
Clock stage                     2,438 s
=============================== ==========================================

Global route
============

Pin access took 2,091 s. After 30 extra iterations the router gave up:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   Total overflow 63: M2 2, M3 37, M4 8, M5 16; usage 33.90%;
   wire length 2,403,615 um

Every overflow marker lies between x = 78.7 and 94.6 um and y = 221 and
224 um, the mouth of the pin channel of macro ``g_bank[1].g_word[1]``
(macros from y = 221.3 to 254.9 um, one every 20 um or so from x =
12.0 um). The hold buffers of the SRAM write data stand in the channel
mouths: the tree balances each SRAM clock gate's input with the
registers, so every SRAM clock arrives one gate and one channel wire after
the registers that launch its inputs, and each of its 64 data pins needs
several buffers on top of the SRAM's own 50 ps of hold.

Fix
===

Commit ``5582c85`` feeds each SRAM clock gate from the tree level whose
arrival is 80 ps (SS) ahead of the gate's own, once the tree is built and
before any repair (``flow/srt_carrier/sram_clock.tcl``). It is judged in
run 147.

Not done
========

The detailed route was not started. A second global route with five
congestion iterations, to be followed by a detailed route trial with 48 GB
of swap space, was running when the machine was replaced; nothing of it
was read.
