..
   ===========================================================================
   116_flat_routed.rst : flat timing of both routed levels
   ===========================================================================

==============================================
Run 116: flat timing of both routed levels
==============================================

Setup
=====

``scripts/flat_timing.sh --signoff`` read the final netlists and the
extracted parasitics that the sign-off runs wrote: the top of run 113
(``build/signoff-113``, run 114's export and extraction) and the partition
of run 013 (``build/signoff-final``, run 014's), with one SPEF read for
each of the eight partition copies. Clocks were propagated. Each corner and
mode ran in an sta session of its own, at about 14 GB and 30 minutes each.
The SS functional session of the first pass was stopped by the kernel for
memory while other jobs ran, after its slack figures but before its budget
table, and was run again alone (``build/checks/flat_115_ssf``); the other
three are from the first pass (``build/checks/flat_115``).

Result
======

The table below gives the flat figures. Boundary slack is the worst slack
of a path that crosses a partition's ports.

=================== ============ =========== ============== =============
Corner, mode        Worst setup  Worst hold  Boundary setup Boundary hold
=================== ============ =========== ============== =============
SS func             -244.8 ps    -35.3 ps    -15.6 ps       -23.6 ps
SS shift            1,245.9 ps   -23.5 ps    4,342.5 ps     -23.5 ps
FF func             204.9 ps     -87.5 ps    204.9 ps       -29.0 ps
FF shift            1,248.4 ps   -29.0 ps    4,563.7 ps     -29.0 ps
=================== ============ =========== ============== =============

The worst paths are these:

* Setup, SS: ``u_spine/u_moment_sum/report_any`` to
  ``u_spine/u_model_fit/round_sum``, -244.8 ps, the same path and figure as
  the top's sign-off run (run 115). Its select fans out to every round sum
  bit through a chain of placement buffers, and the launch clock is 162 ps
  later than the capture clock. The RTL change of commit ``94f7a62``
  registers the select.
* Hold, inside every partition copy: ``wdata_in[41]`` of the SRAM in
  bank 1, word 1, -35.3 ps at SS and -87.5 ps at FF, as in the partition's
  own sign-off run (run 014).
* Boundary hold, FF: ``meas_data`` into ``u_meas_in/accept_data`` in every
  copy, -18.0 to -29.0 ps, and ``tap_valid`` out of ``u_tap_out``.

The partitions' registers sit close to the top's register mean, as the
top's clock branch intends:

============ ================ ================
Level        Mean, SS         Mean, FF
============ ================ ================
Top          920.5 ps         580.0 ps
Partitions   922.9 to 936.2   581.6 to 591.8
Worst offset 16.2 ps          11.8 ps
============ ================ ================

The top's own registers spread from 842.2 to 1,005.7 ps at SS. The clock
check (``scripts/check_clock.py`` on run 113 with the same parasitics, its
sink arrivals grouped by the registers' height) shows that they arrive by
height in the spine column: about 868 ps at its middle (350 to 450 um)
and 985 ps at its north end (600 to 650 um), where the AXI registers sit,
so the stock tree below the spine's delay chain is not balanced over the
column's 650 um.

Budgets
=======

The budget table compares each port group of each copy with the
partition's own budgets. At SS in the functional mode 26 groups are over:

=============== =================================================== =========
Group           Figure, worst copy                                  Budget
=============== =================================================== =========
``meas_*``      arrives 892.4 ps after the partition's clock mean   870 ps
                (all eight copies 879 to 892 ps)
``meas_*``,     arrive up to 49.3 ps before the partition's clock   0 ps
``model_*``,    mean, against a minimum of 0 ps
``cfg_*``,
``rst_n``
``mom_*``,      the spine asks up to 51.2 ps of hold beyond the     0 ps
``sts_*``       partition's 0 ps output minimum (copies 1, 4, 5)
``scan_in*``    1,015.7 ps in the functional mode in copies 3 and 7 800 ps
=============== =================================================== =========

At FF the early arrivals are the same in kind (31 groups, up to 42.3 ps
early on ``model_*``). The partition's 0 ps input minimum is therefore not
met by the top, whose port and spine paths into the partitions carry no
hold delay, because the top flow's hold repair stopped at its buffer limit
(RSZ-0060, run 113). The partition rebuild of run 018 holds every path,
inputs included, with 25 ps of margin in the flow.

Not run
=======

The partition views and layout are run 013's, which predate the partition
rebuild of run 018 and the spine change of commit ``94f7a62``, so these
figures are those of the routed design of runs 013 and 113 only.
