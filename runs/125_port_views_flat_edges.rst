..
   ===========================================================================
   125_port_views_flat_edges.rst : run 123 judged again on corrected views
   ===========================================================================

=====================================================================
Run 125: partition views with each port's own figures, flat edge nets
=====================================================================

Run 123's layout (top variant ``k3`` after its routed ECO, run 023's
partition) judged again after two faults in the timing of the partition
boundary were found and mended. Nothing in either layout changed. The
figures below come from sign-off with ``--only parasitics,slack,electrical
--record`` on the corrected views (``build/signoff-123v``), from
``scripts/flat_timing.sh --signoff`` in the functional mode at SS and FF,
and from OpenROAD sessions on the same database.

The two faults
==============

Run 123's record put the flat hold miss on the partition outputs (-72.6 ps
at SS) down to the views carrying the partition's largest clock tree
latency on every output arc. Measured port by port, that was not the
cause, and the flat figure itself was wrong.

Partition views (commits ``d94ed1e``, ``1206e25``, ``762b4ab``)
  ``write_timing_model`` writes each output arc from the port's own latest
  path, at nominal delay, and each check arc at nominal delay. In the
  session that wrote run 023's SS view, ``mom_data[74]`` reads 378.6 ps
  from ``clk`` on its earliest path and 395.4 ps on its latest, at the
  view's first load (1.44 fF); the model gives 404.1 ps. The top derates
  delay arcs (0.95 early) but not check arcs, so it read the outputs'
  hold from the late path, and hold and setup at the inputs without the
  partition's own derate. ``flow/common/view_ports.tcl`` measures, in the
  same session, each output's earliest arrival at nominal delay and each
  input's derated checks without clock uncertainty;
  ``scripts/correct_view.py`` writes the view again from them. The
  routed views of run 023 moved as follows:

  ======= ============================= ===================== =====================
  Corner  Output arcs earlier (median)  Hold checks stricter  Setup checks stricter
  ======= ============================= ===================== =====================
  SS      18.9 to 32.4 ps (29.1)        19.7 to 23.8 ps       19.2 to 29.9 ps
  TT      13.3 to 22.2 ps (20.4)        14.6 to 17.3 ps       14.4 to 22.8 ps
  FF      10.2 to 16.7 ps (14.9)        11.7 to 13.7 ps       11.5 to 19.4 ps
  ======= ============================= ===================== =====================

  A port's earliest and latest paths lie 15.5 to 21.5 ps apart at SS
  (median 16.9). The corrected output arcs take the earliest, so the
  top's setup through the partition outputs reads early by up to that
  spread; on run 123 the least setup slack through any partition output
  is +228 ps at SS (OpenROAD on the old views), and flat timing judges
  those paths on the netlist. The first measurement ran at the SDC's
  5 fF instead of 1.44 fF, because a load set after ``read_spef`` is not
  timed until the SPEF is read again, and left the output arcs about
  9 ps late at SS (commit ``1206e25`` mends it). A placed view keeps the
  model's arcs: before the tree a port's paths lay 242 ps apart (median).

Flat timing (commit ``b482584``)
  sta keeps one parasitic network for a net that crosses a partition's
  edge, that of the SPEF read last, and flat timing read the top's SPEF
  last. Every partition port net and the partition's clock net thus lost
  their partition side: ``u_carrier0/output2550`` drove 0.38 fF instead
  of 2.71 fF and more, and read 20.1 ps instead of 25.4 ps at SS; the
  partition clock reached its first buffer without the top's last hop or
  the partition's own wire. ``scripts/stitch_boundary_spef.py`` writes one
  network for each of the 4,019 top nets that reach a partition pin, with
  the wire behind each of the 5,000 partition pins joined at the pin
  (coupling as capacitance to ground), read after both levels; the
  script fails when sta does not find one of its names (0 here). The
  16 ``cfg_kf_ctrl`` inputs, which reach no cell inside the partition,
  keep the top's network.

Results
=======

================================ ================ ================ =============
Figure                           Run 123 record   Run 125          Source
================================ ================ ================ =============
Sign-off setup, SS func          -35.3 ps         -35.3 ps         sign-off
Sign-off hold, SS func           met              -20.2 ps, 432    sign-off
                                                  endpoints
Sign-off hold, TT func           met              -11.1 ps, 275    sign-off
                                                  endpoints
Sign-off hold, FF func           -5.9 ps, 185     -18.1 ps, 511    sign-off
                                 endpoints        endpoints
Sign-off hold, FF shift          -5.6 ps          -17.8 ps, 520    sign-off
                                                  endpoints
Slew and capacitance             3 slew pins,     unchanged        sign-off
                                 1 cap pin
Flat setup, SS func              -35.3 ps         -35.3 ps         flat
Flat hold, SS func               -72.6 ps         -17.2 ps         flat
Flat boundary setup, SS func     +9.5 ps          +5.6 ps          flat
Flat partition clock offset, SS  -4.6 to -31.9 ps -19.5 to +7.9 ps flat
Flat port groups over budget, SS 24               24               flat
Flat setup, FF func              +177.9 ps        +175.4 ps        flat
Flat hold, FF func               -41.1 ps         -5.5 ps          flat
Flat partition clock offset, FF  +0.6 to +24.9 ps +9.9 to +34.1 ps flat
Flat port groups over budget, FF 31               26               flat
Flat hold, SS / FF shift         -72.6 / -41.1 ps -17.2 / -5.5 ps  flat
Flat clock offset, SS shift      -4.6 to -32.0 ps -19.6 to +7.8 ps flat
Flat clock offset, FF shift      +0.7 to +25.0 ps +10.0 to +34.2   flat
                                                  ps
Flat port groups over budget,    38 / 45          38 / 40          flat
SS / FF shift
================================ ================ ================ =============

At SS the worst hold is on the partition outputs into ``u_moment_sum``:
sign-off reads ``u_carrier2/mom_data[179]`` to
``u_moment_sum/report[2][35]`` at -20.2 ps, flat timing the same endpoint
at -17.2 ps. The ten worst hold endpoints in OpenROAD on the corrected
views (-20.2 to -19.1 ps) and in flat timing (-17.2 to -16.1 ps) are
``report`` bits of ``u_moment_sum``, ``report[2][35]`` and
``report[2][37]`` first in both, and eight endpoints are in both lists;
on the old views OpenROAD had read the same endpoints at +7.4 ps. At FF sign-off's worst is on ``meas_data`` ports into the partition pins
(``meas_data[462]`` to ``u_carrier5/meas_data[62]``), whose checks now
carry the partition's derate, and flat timing's on the partition outputs
into ``u_moment_sum`` (-5.5 ps, ``report[2][37]``). Flat timing reads the
inputs from the top's ports at +1.1 ps or more: it times the port budget
from the mean of every register, the partitions' included, where the
top alone takes the spine's, so the two do not compare on port paths.
At FF the partition clocks lie 9.9 to 34.1 ps after the top's register
mean: joining the clock nets' partition side made them later there. The sign-off figures come from a run with
``--only`` and are recorded with ``--record`` (``hold_slack_ns`` and
``setup_slack_ns``); the other checks stand as run 123's whole run left
them. The shift mode reads the same output hold in flat timing (setup
+1,245.1 ps at SS and +1,248.1 ps at FF).

Run 123's own record stands as written; its explanation of the flat hold
is replaced by the one above.

Flat timing summaries (``scripts/flat_timing.sh --signoff``)
============================================================

SS, functional mode (``build/checks-123b``)::

    PASS  partitions                               8 instances of srt_carrier: u_carrier0 u_carrier1 u_carrier2 u_
    NOTE  clocks                                   propagated
    NOTE  corner and mode                          SS, func
    FAIL  worst setup slack                        -35.3 ps
    FAIL  worst hold slack                         -17.2 ps
    PASS  boundary setup slack                     worst 5.6 ps over the eight partitions
    FAIL  boundary hold slack                      worst -17.2 ps over the eight partitions
    PASS  partition clock offset                   worst 19.5 ps from the top's mean (limit 20 ps)
    PASS  ports with a budget                      0 ports without one 
    PASS  partition data ports timed               0 groups without a timed path 
    FAIL  partition port budgets                   24 groups over their budget u_carrier0/meas_* u_carrier0/mom_* 
    FAIL  4 of the checks failed

FF, functional mode (``build/checks-123c``)::

    PASS  partitions                               8 instances of srt_carrier: u_carrier0 u_carrier1 u_carrier2 u_
    NOTE  clocks                                   propagated
    NOTE  corner and mode                          FF, func
    PASS  worst setup slack                        175.4 ps
    FAIL  worst hold slack                         -5.5 ps
    PASS  boundary setup slack                     worst 175.4 ps over the eight partitions
    FAIL  boundary hold slack                      worst -5.5 ps over the eight partitions
    FAIL  partition clock offset                   worst 34.1 ps from the top's mean (limit 20 ps)
    PASS  ports with a budget                      0 ports without one 
    PASS  partition data ports timed               0 groups without a timed path 
    FAIL  partition port budgets                   26 groups over their budget u_carrier0/meas_* u_carrier0/model_
    FAIL  4 of the checks failed

SS, shift mode (``build/checks-125shiftss``)::

    PASS  partitions                               8 instances of srt_carrier: u_carrier0 u_carrier1 u_carrier2 u_
    NOTE  clocks                                   propagated
    NOTE  corner and mode                          SS, shift
    PASS  worst setup slack                        1245.1 ps
    FAIL  worst hold slack                         -17.2 ps
    PASS  boundary setup slack                     worst 4186.8 ps over the eight partitions
    FAIL  boundary hold slack                      worst -17.2 ps over the eight partitions
    PASS  partition clock offset                   worst 19.6 ps from the top's mean (limit 20 ps)
    PASS  ports with a budget                      0 ports without one
    PASS  partition data ports timed               0 groups without a timed path
    FAIL  partition port budgets                   38 groups over their budget u_carrier0/meas_* u_carrier0/scan_i
    FAIL  3 of the checks failed

FF, shift mode (``build/checks-125shiftff``)::

    PASS  partitions                               8 instances of srt_carrier: u_carrier0 u_carrier1 u_carrier2 u_
    NOTE  clocks                                   propagated
    NOTE  corner and mode                          FF, shift
    PASS  worst setup slack                        1248.1 ps
    FAIL  worst hold slack                         -5.5 ps
    PASS  boundary setup slack                     worst 4458.0 ps over the eight partitions
    FAIL  boundary hold slack                      worst -5.5 ps over the eight partitions
    FAIL  partition clock offset                   worst 34.2 ps from the top's mean (limit 20 ps)
    PASS  ports with a budget                      0 ports without one
    PASS  partition data ports timed               0 groups without a timed path
    FAIL  partition port budgets                   40 groups over their budget u_carrier0/meas_* u_carrier0/model_
    FAIL  4 of the checks failed

Sign-off on the corrected views (``build/signoff-123v``)::

    OPEN  electrical   3 of 13 items passed, 598 s
    PASS  parasitics   3 of 3 items passed, 602 s
    OPEN  slack        35 of 42 items passed, 604 s
            fail setup/func/SS: -0.035279 ns (at least 0), u_spine/u_fill_in/total_moment[2]$_DFF_P_/QN to u_spine/u_fill_in/total_table[3][25]$_SDFFCE_PN
            fail hold/func/SS: -0.020151 ns (at least 0), u_carrier2/mom_data[179] to u_spine/u_moment_sum/report[2][35]$_DFF_P_/D; 432 of 20486 endpoints
            fail hold/func/TT: -0.011115 ns (at least 0), u_carrier2/mom_data[179] to u_spine/u_moment_sum/report[2][35]$_DFF_P_/D; 275 of 20486 endpoints
            fail hold/func/FF: -0.018132 ns (at least 0), meas_data[462] to u_carrier5/meas_data[62]; 511 of 20486 endpoints miss, by 4.599 ns in all
            fail hold/shift/SS: -0.020151 ns (at least 0), u_carrier2/mom_data[179] to u_spine/u_moment_sum/report[2][35]$_DFF_P_/D; 432 of 20502 endpoint
            fail hold/shift/TT: -0.011115 ns (at least 0), u_carrier2/mom_data[179] to u_spine/u_moment_sum/report[2][35]$_DFF_P_/D; 275 of 20502 endpoint
            fail hold/shift/FF: -0.017795 ns (at least 0), meas_data[462] to u_carrier5/meas_data[62]; 520 of 20502 endpoints miss, by 4.536 ns in all
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL kangri_srt (not signed off): 1 passed; open: slack, electrical; not applicable: record; not run: lock, design, bench, coverage, mutant


The routed ECO on the corrected views (run 126)
================================================

Run 121's routed database was taken through the routed ECO again on the
corrected views (variant ``k6``, ``build/logs/k6_eco.sh``). The clock
step chose the same four steps as in run 123 (it reads the views'
clock tree path arcs, which did not change). Before repair hold read
-51.1 ps (run 123: -23.9 ps); the repair resized 394 cells for setup and
left -15.9 ps at ``u_carrier6/meas_data[46]``, and added 1,822 hold
buffers, leaving -4.6 ps at ``u_carrier5/meas_bin[7]`` (RSZ-0064): the
``meas_*`` ports into the partitions need hold delay at FF and have no
setup to give at SS. The first attempt, on the views before the load
fix, stopped after 1 h 20 min of detailed route on DRT-1231 at a scan
enable pin whose instance the ECO's retry looked up without its escapes
(commit ``5641652``). The second attempt routed the 6,671 nets to
0 violations in 12 passes (2 h 8 min, 8 threads, 26.1 GB peak), and found
380 nets of its new cells without wires, which the open-net stage was
routing when this record was written. A chained script
(``build/logs/k6_after.sh``) then runs sign-off without DRC into
``build/signoff-126`` with ``--record``, flat timing at SS and FF in the
functional mode, and the layout picture.
