..
   ===========================================================================
   010_engines_sizing.rst : engine count and trial cell counts
   ===========================================================================

==============================================
Run 010: engine count and trial cell counts
==============================================

Setup
=====

Every arithmetic unit was synthesized alone as soon as it passed its unit
bench, with Yosys (``read_slang``, ``synth -booth``, ``abc`` against the
ASAP7 LVT SS Liberty, no adder map). The partition was also synthesized as a
whole, first with generic Yosys gates at ``ENGINES`` = 1 and 2, then through
the flow (variant ``abc``: ``SYNTH_ARGS = -booth``, Kogge-Stone adders, the
flow's ABC speed script, hierarchical). The spine was synthesized alone.

Result
======

The first data path, with 21- to 26-bit products throughout, came to about
twice what the partition may hold. The table below gives the cells of each
unit before and after the engine's operands were narrowed to 16 bits and
the units were time-shared at the rate of one bin every 8 cycles (commits
``bdba619`` and ``1f3644f``).

======================== =========== ===========
Unit (ASAP7 cells)       First       Narrowed
======================== =========== ===========
``srt_kalman_engine``    63,417      38,243
``srt_stokes_map``       25,303      11,073
``srt_model_eval``       8,234       2,930
``srt_tap_gen``          8,466       6,368
``srt_moment_acc``       8,647       7,908
Sum                      114,067     66,522
======================== =========== ===========

The partition as a whole gives the figures below.

=================================================== =========== ===========
Synthesis of ``srt_carrier``                        ENGINES = 1 ENGINES = 2
=================================================== =========== ===========
Generic Yosys gates, first data path                137,499     210,335
Flow, ``-noabc``, no adder map, first data path     192,657
Flow, ``-noabc``, no adder map, narrowed            114,199
Flow, ABC speed script, narrowed (variant ``abc``)  120,672
=================================================== =========== ===========

A second engine adds about 73,000 generic gates, so ``ENGINES`` = 1 is the
count nearest the planned partition, and it is the value in ``srt_pkg``.
The spine came to 33,955 generic gates and about 44,000 ASAP7 cells alone,
against 14,000 planned, because about 9,100 of its cells are registers of
the row slices, the fill-in store and the balanced row copies.

Diagnosis
=========

An ASAP7 multiplier costs about 5.5 cells per bit-product, and the engine
needs 89 products per bin, so the first data path was far beyond the
planned 24,000 cells a partition. Narrowing halved the bit-products. The
flow's ABC speed script and parallel-prefix adders then add back about 80%
over the unit estimates.

Open
====

The partition (about 110,000 logic cells) is over the sign-off size limit of
72,000 cells (1.5 times the planned 48,000), and the spine is over its
42,000. Both stand in ``signoff/pending``. The next steps are an area-mapped
synthesis of the arithmetic units and further sharing of the engine's
multipliers across its groups.
