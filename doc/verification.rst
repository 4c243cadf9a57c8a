..
   ===========================================================================
   verification.rst : top-level testbench and its runs
   ===========================================================================

==================================
Kangri-SRT verification
==================================

.. sectnum::

Testbench
=========

The testbench ``kangri_srt_tb`` places ``kangri_srt`` once as ``dut`` and
drives it only through its ports. It is written from the specification and
the port and register description. Every check compares outputs of the
design: taps, register values read over AXI, counters, sticky events and the
ready and valid behaviour of the AXI slave.

The bench contains its own fixed-point reference of the data path, written
from the steps of the specification (Stokes mapping, model evaluation, Kalman
update, tap generation, moments, fill-in and fit). It keeps the state of all
2,048 bins and the model of the spine, so it can predict the taps and the
model for stimulus that no case file covers (a late or idle carrier, masking,
short gaps, dropped blocks, settings changed between blocks). Where a block
comes from a case file, the file's tap and model are the expected values and
the reference is compared with the file as well. The reference agrees with
all six case files bit for bit.

Every action of the bench happens at the falling edge of ``clk``. The AXI
master follows ``axi_phase``: a handshake is judged at a falling edge with
``axi_phase`` high, which precedes an ``axi_clk`` edge, and the signals change
at the falling edge after it.

The table below lists the parts of the bench.

=================== ========================================================
Part                Function
=================== ========================================================
Reference           Bit-exact data path, bin rules of ``srt_meas_in`` and
                    fit rounds, with expected counters and sticky events
Carrier stimulus    Blocks from the case files at the fastest accepted
                    spacing, with per-block gap, carrier delay, skew,
                    burst pairs and partial blocks
Tap checker         Every tap against the expected word and bin, in bin
                    order, at one fixed latency; a missing tap fails after
                    400 cycles
AXI master          Reads, writes, a read and a write at one edge, and
                    requests held across a reset
Ready watch         In ``ready_core`` and ``ready_axi``, the AXI readies
                    before and after every core edge that is not an
                    ``axi_clk`` edge, and any change of them away from an
                    ``axi_clk`` edge
Round checker       ``FIT_COUNT`` before and after every round, the model
                    (``MODEL0`` to ``MODEL8``) and ``FIT_LAST`` after every
                    block
Watchdog            200,000 cycles
=================== ========================================================

Every run starts from random inputs for 64 cycles, applies both resets for 8
cycles and presents a read of ``ID`` from the first cycle after the reset.
Nothing is judged before that reset. The settings of a case are then written
and committed, and ``rst_n`` alone is pulsed so that the state
initialization takes the case's ``p0``.

Model loop
==========

The loop is measured with the rule of the specification that a block uses
the model its partition holds in the cycle of its bin 0. A model that arrives
later is counted as ``LATE_MODEL``. With bin 255 entering in cycle t and the
next bin 0 in cycle t + g, the model is in time exactly when the loop L is at
most g. The smallest gap at which every partition takes the new model is
therefore L.

The ``loop`` run finds L by bisection over the gap of consecutive blocks,
starting at 48. For each probe block the bench computes both variants, the
new and the old model, from the same stored state, reads ``CSTS`` of all
carriers 100 cycles after bin 0 and keeps the variant that ``LATE_MODEL``
names. A probe counts as in time only if no partition reports ``LATE_MODEL``,
every partition returned a tap for bin 0 and all taps follow the new model.
The case files assume the nominal gap, so a probe block in which any
partition reports ``LATE_MODEL``, and every block after it, is no longer
compared with the case file. The bisection stops when the latest late gap and
the earliest in-time gap differ by one, and the run prints the in-time gap. A
probe block that returns no tap at all leaves the reference behind the
design, so the search ends there and the run fails.

The other runs bound the loop from above on every block. ``FIT_COUNT`` is
polled from bin 255 on. The first read that shows the new count was sampled
no later than the cycle its ``rvalid`` is seen, and the model reaches the
partition registers 2 cycles after the broadcast (row repeater and partition
model register). This assumes that ``FIT_COUNT`` counts in the cycle of the
broadcast register. Where the next block started at a gap g with the new
model, g is also a bound. Each of these runs prints the largest bound over
its blocks, which is at least the true loop.

Runs
====

The table below lists the runs, each a plusargs entry ``+test=NAME``.

================ ==================================================================
Run              Stimulus and checks
================ ==================================================================
workload         Case ``workload``, all carriers at 8/ENGINES cycles and a 48-cycle
                 gap. Every tap against ``taps.hex``, the model after every block
                 against ``model.hex``. Prints ``engines``, ``block_cycles`` and
                 ``model_loop_cycles``.
loop             Case ``drift``, continued past its end; bisection of the gap as
                 in section 2. Prints the exact ``model_loop_cycles``.
resets           Case ``p0``: ``rst_n`` alone in block 2 with a read held across
                 it and bins sent during the initialization, then the case again
                 from its settling block. ``axi_rst_n`` alone in block 5 with a
                 write in flight; settings reset, core state, model and counters
                 kept, and blocks 6 on use the reset settings. Both resets in
                 block 1; settings, model and counters cleared, then two blocks
                 at the reset settings. Then every reset in each of the first 8
                 cycles of a read and of a write, each followed by an access from
                 the first cycle after the reset.
axi              Reset value of every register, read-only and unmapped addresses,
                 byte strobes including ``COMMIT``, a read and a write at one edge,
                 Q staged before bin 0 and R after it with the commit inside the
                 block, a commit swept from 12 cycles before to 19 cycles after
                 bin 0 (bin 0 skewed by one cycle per carrier), W1C with zero data
                 and empty strobes, and W1C of ``ORDER`` swept against a new
                 ``ORDER`` event.
late             Case ``workload`` with carrier 5 delayed by 9, 20 and 300 cycles.
                 One broadcast per block, carrier 5 filled in, its late reports
                 counted, ``LATE_MODEL`` for the 300-cycle delay, every tap
                 against the reference.
masking          Carrier 3 idle for three blocks, every carrier masked for two
                 (no round, model unchanged), then carrier 3 back with its own
                 settling block.
gap              Case ``workload`` with gaps of 40 and 20 cycles before blocks 2
                 and 4; the taps must follow the model that ``LATE_MODEL`` names.
pmd2             Case ``pmd2``; r0 read back within 1 LSB of 0 after the last
                 block.
pmd2_mask3       Case ``pmd2_mask3``; as ``pmd2``.
burst            Case ``workload``; block 2 sent in pairs one cycle apart, dropped
                 as ``SPACING``, no round, the next block on the old model.
errors           Case ``errors`` (repeated, missing and swapped bins), one
                 incomplete report early in a block that must not open a round,
                 then a stray bin outside a block.
p0               Case ``p0``, then a second ``p0`` committed before ``rst_n``
                 alone; the first updated block follows the new ``p0``.
overlap_response A write, then a read, left with BREADY or RREADY low, then
                 ``rst_n`` for 14 cycles with ``axi_rst_n`` in its 7th for 8.
                 BVALID and RVALID low from the 4th cycle of the AXI reset and,
                 with both readies high, at every ``axi_clk`` edge for 192 cycles
                 after the release.
overlap_p0       ``KF_P0`` = 0xF0000 committed, the resets of ``overlap_response``,
                 then blocks 0 and 1 of case ``workload`` bit for bit, so every
                 bin starts from the reset p0.
power_random     Every flop from a random value (``+verilator+rand+reset+2``),
                 both resets from the first cycle for 8 cycles, BVALID and RVALID
                 low from their 4th cycle, a read from the first cycle after them
                 with BREADY high, then case ``workload``.
read_stream      400 reads of ``ID`` back to back with a write of ``KF_Q`` from 20
                 cycles after the first; the write is taken within
                 ``WRITE_WAIT_BOUND`` (16) ``axi_clk`` cycles.
read_poll        As ``read_stream``, each read presented once the previous read
                 data is taken.
ready_core       ``rst_n`` alone at 16 points a quarter cycle apart during a held
                 read and a held write. The master takes a transfer where the
                 ready was high just before the core edge ahead of the
                 ``axi_clk`` edge. Every transfer it takes is answered, a write is
                 kept, and the ready watch runs.
ready_axi        As ``ready_core`` with ``axi_rst_n`` alone. The master shares that
                 reset and takes nothing while it is low.
small_r          Case ``small_r``, as ``workload``.
rotation_step    Case ``rotation_step``, as ``workload``.
================ ==================================================================

The ``resets`` run and the runs above together apply each reset alone and
both together at their minimum length, in traffic, from a random state and
with an access in the first cycle after the reset.

Running
=======

``tests/run_bench.sh`` builds the bench with Verilator (``--binary
--timing``) into ``build/bench`` from ``rtl/srt_pkg.sv``, the other RTL
files, ``tb/models`` and the bench, then runs each entry with
``+period_ns=1.25`` and prints its last line, its time and its figures.
Names given on the command line select runs.

Verilator inlines every task at each call site, so the AXI transfer and the
block runner each execute in one process that the tasks call through a
request count. Without this the build took more than 20 minutes.

Results
=======

The table below gives the result of every run at ``ENGINES`` = 1. The
``loop`` run gives the exact loop, the others an upper bound.

================ ======= ====================
Run              Result  Model loop (cycles)
================ ======= ====================
workload         pass    42
loop             pass    40
resets           pass    42
axi              pass    42
late             pass    42
masking          pass    42
gap              pass    42
pmd2             fail    42
pmd2_mask3       fail    42
burst            pass    43
errors           pass    42
p0               pass    42
overlap_response fail
overlap_p0       fail    42
power_random     fail    42
read_stream      fail
read_poll        fail
ready_core       fail
ready_axi        fail
small_r          not run
rotation_step    not run
================ ======= ====================

Both ``pmd2`` runs fail only the check of r0 after the last block, which
reads -33 and -57 LSB for r00. The design matches the case files bit for bit
and the case files give the same values. Without noise, a residual rotation
below 2^-8 rad (128 LSB of r0) gives a zero error word from the 10-bit
measurement (model test ``test_input_dead_zone``), so the closed loop stops
inside that dead zone and the 1 LSB check cannot be met with the specified
input width. The check is kept and listed as a miss. Because the sign-off
coverage and mutant checks need every run to pass, neither is judged.

The AXI reset does not act while a core reset stops ``axi_clk``. In
``overlap_response`` BVALID, and then RVALID, stay high through the AXI
reset and are taken at the first ``axi_clk`` edge, 4 cycles after the
release. In ``overlap_p0`` bins 0 to 3 of every carrier (32 taps) and the
model after block 1 follow p0 = 0xF0000. ``power_random`` (seed 20) starts
with both responses high and keeps them to the same edge. In ``read_stream``
and ``read_poll`` the write waits 792 ``axi_clk`` cycles, until all 400 reads
are taken. In ``ready_core`` the readies fall at the core edge after
``rst_n`` (10 times), and 2 reads and 4 writes that the master took are never
answered, the writes lost. In ``ready_axi`` they fall when ``axi_rst_n``
falls (22 times), and no transfer is lost. ``small_r`` and ``rotation_step``
stop because their case files do not exist yet.

Limits
======

The points below could not be checked exactly from the ports.

* W1C against an event in the same cycle cannot be told apart from an event
  one cycle after the write, so the sweep checks that ``ORDER`` is cleared
  for every event before some offset and kept for every event after it.
* ``STATUS.INIT_BUSY`` cannot be read as 1, because the slave refuses every
  access during the initialization. It is checked to read 0.
* The drop counter after a stray bin outside a block is not checked,
  because the specification does not say whether it counts.
* The ``late`` run assumes that a report 9 or more cycles after the first
  one arrives after the broadcast, as the allocation of 2 window cycles and
  3 fit cycles gives.
