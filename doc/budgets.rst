..
   ===========================================================================
   budgets.rst : carrier partition port budgets
   ===========================================================================

==================================
Carrier partition port budgets
==================================

.. sectnum::

Design
======

The carrier partition ``srt_carrier`` is timed on its own against
``core_clk`` (1,250 ps, 40 ps setup and 10 ps hold uncertainty) at the SS
corner. Every partition port has a register beside its port buffer, so a
port budget is the time that the partition leaves to the logic outside it.
The budgets are written as input and output delays in
``constraints/srt_carrier.sdc`` and count from the mean clock arrival at the
partition's registers, as sign-off requires.

The functional mode holds ``test_mode`` and ``scan_en`` at 0. The flow
constraints (``constraints/srt_carrier_flow.sdc``, which reads the budgets
above) leave both free, so that the flow also repairs hold on the scan
paths, and take setup eight and hold seven core periods after launch from
these two ports. That exception is the flow's alone: in the sign-off modes
both ports are held by case analysis and it would match no path. The shift
mode holds both at 1 and times ``scan_clk`` (10,000 ps) on port ``clk``.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF, as in the top's locked limits. Cells and nets are derated by 5% early
and late, and the SRAM, which has only a typical view, by 10%.

Carrier ports
=============

The top budgets its carrier ports (``meas_*`` in, ``tap_*`` out) at 810 ps
against ``core_clk`` at its die pins. Between a die pin and the partition
pin, the top adds its own port buffer and the wire across the channel to the
partition's outer edge. The partition budget takes that path and the clock
offset between the two levels out of the remaining time.

The table below derives the carrier budget. It holds in all eight placed
copies as long as no carrier pin lies more than 60 um of wire from its die
pin.

=========================================== ======== ===============================
Item                                        Time     Basis
=========================================== ======== ===============================
Top budget at the die pin                   810 ps   Top limits, ``meas_*``/``tap_*``
Top port buffer (BUFx4, SS, 5% derate)      25 ps    Driving a 60 um channel wire
Channel wire, 60 um on M4                   15 ps    32 ohm/um, 0.17 fF/um
Clock offset between top and partition      20 ps    Residual of the top's tree
Partition carrier budget                    870 ps   Input and output delay
Left inside the partition                   340 ps   1,250 - 870 - 40 uncertainty
=========================================== ======== ===============================

Inside the partition the 340 ps pay for the port buffer, the wire to the
port register and its setup time (inputs), or for the register's
clock-to-output and the port buffer (outputs). The minimum delays are 0 ps
at the top. The partition keeps 0 ps on ``tap_*`` and sets -40 ps on
``meas_*``, for the reason below.

Hold on the carrier inputs
--------------------------

The ``meas_*`` inputs are held inside the partition against data that
arrives 40 ps before its register mean, while the top keeps its minimum
input delay of 0 ps at the die pin. The split follows from the routed
views of run 023, which had 0 ps at both levels.

On those views the ``meas_*`` inputs need their data to stay stable 106.2
to 124.2 ps after the partition's ``clk`` pin at FF (the views' hold
checks), and their setup checks lie 82.3 to 111.6 ps after the edge at SS.
With the partition's own input delay of 870 ps from its register mean (the
view's insertion delay puts that mean 286.6 ps after the pin at SS), about
136 to 165 ps of setup is left inside the partition on these inputs at SS,
after 40 ps of uncertainty.

The top could only find the hold delay at FF in its own short path from
the die pin to the partition pin, and there it costs about 1.7 times as
much at SS (a BUFx4 step: 23.8 ps at SS, 13.8 ps at FF). In run 128's
repair on estimated wires, that path kept -4.6 ps of hold at FF on the
inputs of ``u_carrier1`` and ``u_carrier5``, where setup at SS was short.
Run 125's flat timing put the partitions' registers 9.9 to 34.2 ps after
the spine's register mean at FF, so 40 ps covers the latest of them before
the top's own port buffer and wire add anything.

The partition's routed ECO adds the delay as BUFx2 steps at the input
registers' D pins (``flow/srt_carrier/input_hold_eco.tcl``), counted on the
SPEF before any edit. The resizer cannot do it on these nets, because its
estimate of a net that it splits lacks the extracted wire. On run 023's
database one BUFx2 at ``bin_index[1]`` took the FF hold slack from -17.7
to -43.2 ps on that estimate, and the resizer left 9 of the 89 inputs
short. The step count, 170 steps on the 89 input registers of run 023's
database, aims at the 10 ps hold margin of the repair. Routed (run 130),
the partition meets hold at FF by 3.8 ps against the -40 ps budget, and
its view's ``meas_*`` hold checks at FF fall by about 24 ps while its setup
checks at SS move 42 to 67 ps later.

The split does not by itself close the ``meas_*`` inputs at the top. On
run 130's views the top's repair, with its own hold buffers on these
paths removed, leaves -6.5 ps of hold at FF on ``u_carrier1`` and
``u_carrier5``, where run 023's views left -4.6 ps (run 130's record).
A delay step costs more setup at SS than it buys hold at FF at either
level, so the spread of the partition clock pins between the corners
bounds these inputs.

Spine-side ports
================

The spine-side ports (``mom_*``, ``model_*``, ``cfg_*``, ``sts_*``,
``carrier_id`` and ``rst_n``) are registered at both ends. The wire between
them crosses the top's channel into the spine column. The period is split as
in the table below.

=========================================== ======== ===============================
Share                                       Time     Covers
=========================================== ======== ===============================
Partition                                   410 ps   Register, port buffer, wire
Top and spine                               700 ps   Channel wire, repeaters, spine
                                                     register
Margin                                      100 ps   Placement of the spine column
Uncertainty                                 40 ps
Period                                      1,250 ps
=========================================== ======== ===============================

The spine-side ports therefore have input and output delays of 800 ps
(the top's share and the margin), with minimum delays of 0 ps.

Test ports
==========

In the functional mode and in the flow, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` take the spine-side budget of 800 ps. The
``scan_en`` tree then has 410 ps inside the partition, which the flow
repairs like any other net. In the shift mode every port has an input or
output delay of 5,000 ps against ``scan_clk``, half the period.

Clock insertion delay
=====================

The budgets count from the mean arrival at the partition's own registers,
not from the ``clk`` pin. The partition's clock insertion delay is therefore
not part of any budget and must be allowed for by the top's clock tree,
which has to deliver the partition's ``clk`` pin earlier than the top's own
registers by that delay. In run 001 the mean arrival at the partition's
registers was about 330 ps at SS (218 to 400 ps over all registers). The
figure of the current partition is given by its timing view
(``srt_carrier_ss.lib``).
