..
   ===========================================================================
   115_top_signoff.rst : whole sign-off run of the routed top
   ===========================================================================

===============================================
Run 115: whole sign-off run of the routed top
===============================================

Setup
=====

``signoff run signoff/kangri_srt.toml -D variant=base -D carrier=base -j 6
--out build/signoff-115`` ran on run 113's routed top and the views of run
013's routed partition, with the configuration of commit ``215162e``. It
took 2 h 48 min, most of it in DRC (608 windows, 10,103 s). Run 114 had
been stopped by the end of a session after its first checks.

Result
======

The verdict is SIGNOFF FAIL, with 18 checks passed. The table below gives
every check that did not pass.

=========== ======== =========================================================
Check       Result   Figure or first item
=========== ======== =========================================================
slack       open     setup -244.8 ps at SS, ``u_moment_sum/report_any`` to
                     ``u_model_fit/round_sum`` (166 endpoints); hold -46.2,
                     -44.3 and -52.1 ps at SS, TT and FF in both modes
                     (759, 1,287 and 1,630 endpoints), on ports and spine
                     registers into the partition pins (``scan_in[0]``,
                     ``meas_data``, ``cfg_q``)
electrical  fail     287 pins over the 320 ps slew limit at SS (151 at TT,
                     117 at FF), worst 0.90 ns on the model broadcast's row
                     settings; one pin over its capacitance limit,
                     ``u_fill_in/_14631_/Y`` at 25.3 fF against 23.0 fF
rtl         fail     261 of 8,697 registers and 10 AXI read data outputs
                     differ from the RTL; the fill-in's ``total_table`` came
                     out as 432 flops named ``[10][*]`` and the like, so the
                     pairing failed as in the partition's run 014
power, ir   error    ``power.macro_mw: fakeregfile_128x64 must be a macro of
                     the layout, with a power above zero``
levels      fail     ``srt_carrier``: no run of its own has judged this GDS
record      error    ``runs/signoff.csv`` has no row for ``kangri_srt``
size        open     47,538 cells in the spine, buffers and ties aside
                     (42,000)
bench,      open     the two second-order runs, as listed; coverage and
coverage,            mutants are not judged because they need every run to
mutants,             pass; the gate-level runs pass 20 of 24 on both
gatesim              netlists, all misses the second-order runs
=========== ======== =========================================================

Passed: lock, design, placement, structure (with the AXI inputs and
responses listed under ``[[allow]]``), grid, equiv, crossings,
parasitics, corners, macros, lvs (metal and vias traced to the cells'
pins; the kit has no LVS deck), exceptions, clocks, constrained, sdc, drc
(608 of 3,036 windows; 271,087 markers in 19 rules that stock blocks
break too, not judged) and goals.

Diagnosis and fixes
===================

* Setup: the fit's round sum. Commit ``94f7a62`` registers its select,
  and commit ``8308f9e`` puts the sum in carry-save form, after run 117
  showed two chained adders behind the registered select.
* Hold and the spine's skew: the spine registers reach 842 to 1,006 ps at
  SS, by height in the column (run 116), because placement spread 1,830 of
  them into the channels. Commit ``8308f9e`` moves every spine cell back
  into the column after global placement; in run 117 the hold repair then
  met hold without reaching its buffer limit.
* Electrical: the top flow repaired slew only at placement. Commit
  ``dbc161d`` repairs it again on the global routes.
* rtl: commit ``76aa687`` maps the arrays to flops before synthesis, as
  the partition does.
* power and ir: the locked ``power.macro_mw`` names the SRAM, which at the
  top lies inside ``srt_carrier``, and the run stops there. The partition's
  own run gives 35.35 mW and a drop of 0.335% (run 019). This was not
  resolved.
* levels and record: no whole run of the partition has passed on its GDS,
  and no run has been recorded with ``--record``.

None of these fixes is in this layout.
