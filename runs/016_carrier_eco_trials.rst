..
   ===========================================================================
   016_carrier_eco_trials.rst : routed ECO trials on the partition
   ===========================================================================

==========================================
Run 016: routed ECO trials on the partition
==========================================

Setup
=====

The ECO stage (``flow/common/eco.tcl``) was run on run 013's routed
database (variant ``base``, then a copy named ``eco2``) to size the SRAM
clock gates to ICGx4, repair slew, setup and hold, and route the changes
incrementally. None of the trials completed, so the partition's layout
is still run 013's.

Result
======

The table below lists the trials.

===== =========== ====================================================== ===================================
Trial Commit      Repair                                                 End
===== =========== ====================================================== ===================================
1     ``24c6548`` 72 slew nets (62 buffers), setup -69 to -13 ps         DRT-1231 in the 2nd routing pass:
                  estimated, 243 hold buffers, 771 nets rerouted         an SI pin without an access point
2     ``5c79173`` none                                                   EST-0104, inconsistent parasitics,
                                                                         at the first repair
3     working     none                                                   EST-0104 again, at the first repair
      copy
4     ``6d9c649`` 53 slew nets (108 buffers), setup -69.9 to -26.8 ps    stopped at the 7th routing pass
                  estimated, 151 hold buffers, 15,384 nets rerouted      with 915 violations, to free memory
                                                                         for the top's routing
===== =========== ====================================================== ===================================

Trial 1 judged its repairs on wire load models (EST-0027), because the
database had no parasitic estimate, and so found only 72 of the routed
slew misses. Trial 2 estimated from the global routes inside the incremental
session, beside a SPEF that had been read, and trial 3, its script not
committed, sized the clock gates through odb after the estimate. Both
stopped the resizer. Trial 4 sized the gates first and
estimated from global routes, and its repair found the misses on 53 nets
(1,213 pins). After repair the count of pins over the limit was still
1,165, which was not diagnosed. To avoid the first trial's DRT-1231 it
rerouted every net of every cell on a changed net, 20 times the nets of
trial 1, and detailed routing went from 23,057 violations after the
first pass to 915 after the seventh at about 34 GB.

Diagnosis
=========

Rerouting the neighbours' nets up front costs far more routing than the
repair itself. The retry on DRT-1231, which reroutes only the nets around
the named pin, was not reached. The slew misses that remain after
``repair_design`` need their driver and net read before the next trial.

Not run
=======

The ECO's final report, GDS, views and sign-off. The partition's
sign-off run of this session (run 015) is on run 013's layout.
