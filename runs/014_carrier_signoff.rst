..
   ===========================================================================
   014_carrier_signoff.rst : sign-off of the routed partition before its ECO
   ===========================================================================

===============================================================
Run 014: sign-off of the routed partition before its ECO
===============================================================

Setup
=====

``signoff run signoff/srt_carrier.toml -D variant=basefinal`` ran on a
copy of run 013's final database, GDS and synthesized netlist (commit
``dc2c143`` layout, configuration of commit ``acf0641``), with the output in
``build/signoff-final/srt_carrier``. The run was still in its power, IR
and routing checks when this record was written, so those checks and the
verdict are not reported here.

Result
======

The table below gives each check that had reported.

=============== ========== ===================================================
Check           Result     Figure or first item
=============== ========== ===================================================
lock            pass       2 of 2
design          pass       14 of 14
placement       pass       4 of 4
grid            pass       7 of 7
macros          pass       7 of 7
crossings       pass       2 of 2
equiv           pass       6 of 6, scan_en = 0 and test_mode = 0
parasitics      pass       3 of 3
corners         pass       11 of 11
lvs             pass       7 of 7, metal and vias traced to cell pins
constrained     pass       19 of 19
clocks          pass       10 of 10
sdc             pass       20 of 20
drc             pass       3 of 3
gatesim         fail       20 of 24: only the second-order runs, on both
                           netlists, with the RTL's r0 of -33 and -57 LSB
size            open       105,170 cells, buffers and ties aside (72,000)
bench           open       13 of 15, the two second-order runs
coverage        open       stopped by the second-order runs
mutants         open       stopped by the second-order runs
slack           open       setup -69.4 ps at SS (257 endpoints); hold -40.8,
                           -71.6 and -91.1 ps at SS, TT and FF on SRAM data
                           inputs (52, 157 and 254 endpoints)
structure       fail       16 unread inputs ``cfg_kf_ctrl``, since allowed
                           with their reason (commit ``fb9e004``)
electrical      fail       1,211 pins over the 320 ps slew limit at SS, worst
                           1.11 ns at the SE pins of the SRAM clock gates
rtl             fail       1,149 of 7,861 registers differ in the random runs;
                           454 RTL registers without a partner, 123 undecided
exceptions      fail       the flow's eight-cycle exception on ``test_mode``
                           and ``scan_en`` matches no path in either mode
=============== ========== ===================================================

Diagnosis
=========

The hold misses sit on SRAM inputs, which need about 50 ps at every
corner, and the slew misses on the test control trees, which the flow
left unbuffered. Both are for the routed ECO stage. The exception belongs
to the flow's reading of the SDC only. The register comparison against
the RTL is not yet understood: the netlist is proved equal to the
synthesized one, and every bench run gives the RTL's result on both
netlists from random starts, so the difference most likely lies in how
the comparison pairs the engine's registers.
