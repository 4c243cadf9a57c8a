..
   ===========================================================================
   020_carrier_outline.rst : partition routed on its new outline
   ===========================================================================

=================================================
Run 020: partition routed on its new outline
=================================================

Cause
=====

Commit ``8253449`` set the partition outline from run 018's synthesis
(194.83 x 149.31 um, 53% at 1.3:1), and commit ``6304c4c`` folds inverters
and buffers on tie cells into tie cells before the tie fanout repair. The
top's die follows from the outline, so the partition was laid out again on
it, from run 018's netlist, as variant ``outl``.

Run
===

``make carrier-final CARRIER_VARIANT=outl`` ran at commit ``3abf243``
through placement and the tree. On the global routes the flow's hold
repair found 411 SRAM inputs at up to -69.0 ps (+17.9 ps after the tree
with placement estimates) and legalized the whole partition after every
move::

   0 |  0 |  0 | 0 | +0.0% | -68.963 | -3534.641 | .../u_sram/u_macro/wdata_in[20]
  10 |  0 | 23 | 0 | +0.0% | -44.599 | -3081.176 | .../u_sram/u_macro/raddr_in[1]
  20 |  0 | 14 | 0 | +0.1% | -38.819 | -2752.312 | .../u_sram/u_macro/ren_in

Run 018 needed about 200 such iterations, so after 25 iterations in 40
minutes the stage was stopped. To give the top a routed partition view on
the new outline in this session, the global route was then run by hand
with ``SKIP_INCREMENTAL_REPAIR=1`` (no slew, setup or hold repair on the
routes), followed by the flow's detailed route, fill, final report and
GDS (script outside the repository; the make stamps were set by hand).
The views were written one corner a session with
``flow/common/abstract.tcl``, without the routed ECO. The layout therefore
does not rebuild from committed files as it stands: commit ``a424917``
moves the SRAM hold repair to the tree stage, where it takes seconds, and
the next build uses it.

Result
======

The table below compares run 018 (old outline, repair on the routes) with
this run.

================================ ==================== ====================
Figure                           Run 018 (``freeze``) Run 020 (``outl``)
================================ ==================== ====================
Die                              203.04 x 155.79 um   194.83 x 149.31 um
Constant inverters and buffers   not in the flow      198
folded into ties at the floorplan
Setup WNS after the tree, SS     not read             -7.2 ps (TNS -112 ps)
Hold buffers after the tree      12,268               12,229
Global route overflow            0 (27.7% of tracks)  0 (30.4% of tracks)
Repair on the global routes      slew, setup, hold    none (stopped, above)
Detailed route                   0 violations, 1 h 51 0 violations, 1 h 27
                                 min, 34.4 GB         min, 33.0 GB
Utilization at the end           52%                  56.3%
Setup WNS at the end (flow)      -16.6 ps (TNS -197)  -61.1 ps (TNS -3,368,
                                                      141 endpoints)
Hold WNS at the end (flow)       met                  -31.1 ps (69 endpoints)
Slew misses at the end (flow)    719                  62
================================ ==================== ====================

Folding the constants took the slew misses from 719 to 62, although this
run had no slew repair on the routes; the remaining 62 are of the kind
that run 018 repaired there. The setup and hold misses are those of a
layout without repair on the routes.

Sign-off
========

``signoff run signoff/srt_carrier.toml -D variant=outl --only
size,equiv,rtl,structure,crossings,placement,macros,grid,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,lvs,drc,routing``
ran on this layout with the configuration of commit ``9835a9c`` (output
in ``build/signoff-020``). The table below gives the open checks.

=========== ======== ======================================================
Check       Result   Figure or first item
=========== ======== ======================================================
slack       open     setup -61.1 ps at SS, functional mode, ``step_q`` to
                     ``p_new`` in the engine (141 endpoints); hold -30.3 ps
                     at FF and -1.8 ps at TT at SRAM write data inputs (46
                     and 2 endpoints), met at SS
electrical  open     62 pins over 320 ps at SS (27 at TT, 29 at FF), worst
                     the SRAM clock gates' ``SE`` pins at 0.997 ns
rtl         open     462 of 8,275 registers, the cause of run 021
size        open     98,651 cells, buffers and ties aside (72,000)
=========== ======== ======================================================

Passed: structure, placement, grid, crossings, equiv, macros, parasitics,
corners, lvs, drc (634 s), exceptions, clocks, constrained, sdc and
routing. The verdict is SIGNOFF PARTIAL, with size, rtl, slack and
electrical open.

Not run
=======

The routed ECO, the bench, coverage, mutant, gate-level, power and IR
checks, and a whole sign-off run with ``--record``.
