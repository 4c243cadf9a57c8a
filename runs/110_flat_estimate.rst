..
   ===========================================================================
   110_flat_estimate.rst : flat timing on placed levels, estimated wires
   ===========================================================================

=========================================================
Run 110: flat timing of the placed levels, estimated wires
=========================================================

Setup
=====

``scripts/flat_timing.sh`` read the placed top of commit ``87b9a13``
(``3_place.odb``, before its tree) and the partition of run 012 after its
tree (``4_cts.odb``), wrote both netlists and placement estimates of their
parasitics, and timed the flat design in sta at SS and FF in both modes,
one session each. The top has no tree in this database, so clocks are
ideal. The run is not a sign-off figure, and it says so in its last line.

Result
======

The table below gives the flat figures.

=================== ============ =========== ============== =============
Corner, mode        Worst setup  Worst hold  Boundary setup Boundary hold
=================== ============ =========== ============== =============
SS func             -241.3 ps    25.0 ps     -72.3 ps       66.0 ps
SS shift            1,237.5 ps   25.0 ps     4,302.7 ps     66.0 ps
FF func             158.1 ps     7.2 ps      158.1 ps       28.3 ps
FF shift            1,245.7 ps   7.2 ps      4,533.1 ps     28.8 ps
=================== ============ =========== ============== =============

The worst setup path lies inside ``u_carrier0/u_stokes_map``, which run 012
still had in its old form. In all eight placed contexts the carrier and
spine ports meet their budgets at SS: ``meas_*`` arrives at most 838.6 ps
and ``tap_*`` 848.3 ps after the partition's mean clock against 870 ps, and
the model, configuration, moment and status ports use 54 to 181 ps of
their 800 ps. Two groups miss:

=================== ============================================================
Group               Miss
=================== ============================================================
``mom_*``           hold asks 1.8 to 3.2 ps beyond the partition's 0 ps output
                    minimum (the spine's hold time and 10 ps uncertainty); the
                    flat hold slack there is 66 ps at SS and 28 ps at FF
``scan_*``          in functional mode the upper rows take 843 to 1,054 ps to
                    the south-edge scan pins against 800 ps, and in shift mode
                    the top's buffers put every copy over the 5,000 ps budget,
                    with at least 4.3 ns of flat slack
=================== ============================================================

The scan outputs have since been gated by ``scan_en`` (commit ``7f285b1``),
so in functional mode they carry no path.

Not run
=======

No routed database or extracted parasitics existed at either level, and
the top's tree was not built, so the flat clock offset between the levels
was not measured.
