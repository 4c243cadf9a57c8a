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
ready and valid behaviour of the AXI slave. The ``axi_clk`` edges are told
from ``axi_phase``, which is high in the core cycle before each of them, so
no net inside the design is read.

The bench contains its own fixed-point reference of the data path, written
from the steps of the specification (Stokes mapping, model evaluation, Kalman
update with its factored covariance, tap generation,
moments, fill-in and fit) and from its reference rotation (steps R1 to R5). It keeps the state of
all 2,048 bins, the model of the spine, the shadow reference and remainder
that every partition shares, and per partition the pending step, the count
of broadcasts since bin 0, the settling state and the held step after a
drop. It can therefore predict the taps and the model for stimulus that no
case file covers (a late or idle carrier, masking, short gaps, late models,
dropped blocks, settings changed between blocks). Where a block comes from a
case file, the file's tap and model are the expected values and the
reference is compared with the file as well. The reference agrees with all
ten case files bit for bit.

Each block has a plan fixed at its bin 0: settings, model, working step,
working reference, whether it settles and the held step. Where the bench
cannot know whether a model or a commit came before bin 0, the block
carries two plans. The plan of a late model has not seen the last broadcast,
so its turn pends and counts towards the next block, which then settles.
The ``LATE_MODEL`` event, or for a commit the taps, tell which plan the
partition used. After both resets with an overlap shorter than the 4 cycles
of the specification, the first updated block carries a second plan that
starts every row from the previous ``p0``, and the taps tell which of the
two a partition used.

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
                    order, at the latency that the port description gives
                    for the ``ENGINES`` read from ``CAPS`` (48 cycles at 1);
                    a missing tap fails after 400 cycles
AXI master          Reads, writes, a read and a write at one edge, and
                    requests held across a reset
Ready watch         In ``ready_core`` and ``ready_axi``, the AXI readies
                    before and after every core edge that is not an
                    ``axi_clk`` edge, and any change of them away from an
                    ``axi_clk`` edge
Edge watch          In ``response_reset``, every ``axi_clk`` edge (told
                    from ``axi_phase``) at least two core edges after the
                    last change of an AXI output; ``axi_reset_n`` is
                    internal and not watched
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
starting at 48. A late probe makes the next block settle, and a settling
block runs no round, so the probe after a late one comes three blocks later.
For each probe block the bench computes both plans, with and without the
last broadcast, from the same stored state, reads ``CSTS`` of all carriers
100 cycles after bin 0 and keeps the plan that ``LATE_MODEL`` names. A probe
counts as in time only if no partition reports ``LATE_MODEL``, every
partition returned a tap for bin 0 and all taps follow the new model. The
case files assume the nominal gap, so a probe block in which any partition
reports ``LATE_MODEL``, and every block after it, is no longer compared with
the case file. The bisection stops when the latest late gap and the earliest
in-time gap differ by one, and the run prints the in-time gap. A probe block
that returns no tap at all leaves the reference behind the design, so the
search ends there and the run fails.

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
                 the first cycle after the reset. A transfer of ``rst_n`` alone
                 may be taken up to core edge 4 of the reset and must then
                 complete, and none may be taken after it until the
                 initialization has ended.
axi              Reset value of every register, read-only and unmapped addresses,
                 byte strobes including ``COMMIT``, a read and a write at one edge,
                 Q staged before bin 0 and R after it with the commit inside the
                 block, a commit swept from 12 cycles before to 19 cycles after
                 bin 0 (bin 0 skewed by one cycle per carrier) in blocks of 16
                 bins, each followed by a complete block so that no block
                 settles, W1C with zero data and empty strobes, and W1C of
                 ``ORDER`` swept against a new ``ORDER`` event.
late             Case ``workload`` with carrier 5 delayed by 9, 20 and 300 cycles.
                 One broadcast per block, carrier 5 filled in, its late reports
                 counted, ``LATE_MODEL`` for the 300-cycle delay, every tap
                 against the reference.
masking          Carrier 3 idle for three blocks, every carrier masked for two
                 (no round, model unchanged), then carrier 3 back with its own
                 settling block.
gap              Case ``workload`` with gaps of 40 and 20 cycles before blocks 2
                 and 4, then blocks 5 and 6. The taps must follow the model that
                 ``LATE_MODEL`` names, and the block after a late one settles.
pmd2             Case ``pmd2``. The steps r0 read back after every round must
                 add up to within 1 LSB of 0 about each axis.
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
                 BVALID and RVALID low from core edge 6 of the AXI reset and,
                 with both readies high, at every ``axi_clk`` edge for 192 cycles
                 after the release.
overlap_p0       ``KF_P0`` = 0xF0000 committed, the resets of ``overlap_response``,
                 then blocks 0 and 1 of case ``workload`` bit for bit, so every
                 bin starts from the reset p0.
power_random     Every flop from a random value (``+verilator+rand+reset+2``),
                 both resets from the first cycle for 8 cycles, BVALID and RVALID
                 low from core edge 9 until the initialization has ended, a read
                 from the first cycle after the resets with BREADY high, then
                 case ``workload``.
read_stream      400 reads of ``ID`` back to back with a write of ``KF_Q`` from 20
                 cycles after the first; the write is taken within 5 ``axi_clk``
                 edges of its valids, plus 2 for every edge of read latency
                 beyond 1. The bound follows from the handshake rule: a waiting
                 response, one read taken beside the write, its response, the
                 write readies rising and the write taken.
read_poll        As ``read_stream``, each read presented once the previous read
                 data is taken.
ready_core       ``rst_n`` alone at 16 points a quarter cycle apart during a held
                 read and a held write. The master takes a transfer where the
                 ready was high just before the core edge ahead of the
                 ``axi_clk`` edge. Every transfer it takes is answered, a write is
                 kept, none is taken after core edge 4 of the reset until the
                 initialization has ended, and the ready watch runs.
ready_axi        As ``ready_core`` with ``axi_rst_n`` alone. The master shares that
                 reset and takes nothing while it is low, so the edge-4 check
                 does not apply.
small_r          Case ``small_r``, as ``workload``.
rotation_step    Case ``rotation_step``, as ``workload``.
late_join        Case ``late_join``, as ``workload``. Carrier 3 sends nothing in
                 blocks 0 to 5, so it has missed rounds and settles in block 6.
late_join_mask3  Case ``late_join_mask3``, as ``late_join`` with carrier 3
                 masked.
init_axi_reset   ``KF_P0`` = 0x12345 committed, ``rst_n`` for 8 cycles, then
                 ``axi_rst_n`` for 8 cycles from cycle 41 after ``rst_n`` rises
                 and from the cycles in which rows 0, 64 and 127 are written
                 (cycles 6, 70 and 133). The settings read their reset values,
                 and a settling block and an updated block of case ``workload``
                 at the reset settings follow, every tap and the model against
                 the reference with P = 0x12345 I in every row.
both_overlap     ``KF_P0`` = 0x12345 committed, ``rst_n`` for 8 cycles with
                 ``axi_rst_n`` falling 0 to 8 cycles before it rises and held 8
                 cycles, on both phases of the divider, then a settling and an
                 updated block. With an overlap of 4 or more every row must hold
                 the reset ``p0``. With a shorter one every tap of a partition
                 must follow one ``p0``, the previous or the reset value.
response_reset   A read and a write with RREADY or BREADY low, taken before the
                 reset with the response waiting, or presented from 2 cycles
                 before to 3 cycles after the fall of ``axi_rst_n`` alone and
                 held up to core edge 4, each on both phases of the divider.
                 BVALID and RVALID low from core edge 6 for 67 cycles, then
                 ``KF_Q`` at its reset value. The edge watch runs throughout.
late_drop        Case ``workload``: the settling block and one block from the
                 file, then five pairs of blocks at the 48-cycle gap. In the
                 first block of a pair the slot of bin 248, 251, 255, 200 or 247
                 of carrier 2 carries the bin before it again, so that block is
                 dropped, and bin 0 of the second block comes 112, 88, 56, 496
                 or 120 cycles after the last accepted bin. Carrier 2 must take
                 the second block with all 256 taps and its report in the
                 round, count one drop and raise no ``SPACING``. Then an early
                 drop in blocks of three bins, in which carrier 2 repeats bin 1.
                 A lone bin 0 follows its bin 1 after 108 cycles and must be
                 refused as ``SPACING``, and a full block follows after 109
                 cycles. The other carriers are dropped by the lone bin 0 and
                 meet the full block 101 cycles after their bin 2, their own
                 restart distance. Every carrier must take that block in full.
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
Names given on the command line select runs. ``--rtl DIR`` and
``--build DIR`` build the bench on another copy of the RTL into another
folder, and ``BENCH_JOBS`` sets the build threads (4 by default).
``scripts/four_state.sh`` takes the same two options.

Verilator inlines every task at each call site, so the AXI transfer and the
block runner each execute in one process that the tasks call through a
request count. Without this the build took more than 20 minutes.

Results
=======

The results below are from one run of ``tests/run_bench.sh`` at commit
``00fae7a`` on the merged design, at ``ENGINES`` = 1. The table gives each
run's time, result and figures. ``loop`` gives the exact model loop, the
other runs an upper bound. Taps is the number of taps checked, Settled the
number of settling blocks after the first of each partition, and Held the
number of blocks with a held step, all summed over the partitions. Every
streaming run saw a tap latency of 43 cycles. The other figures give the
sum of the steps r0 about s1, s2 and s3, the write wait in ``axi_clk`` edges
with its bound, the transfers taken between a reset's fall and core edge 4
and after it, the ready changes away from an ``axi_clk`` edge, the
partitions that took the previous or the reset ``p0`` where both are
allowed, and the requests taken around an AXI reset with the ``axi_clk``
edges watched. The runs took 92 s in total, after a build of 27 minutes
with 2 threads.

================ ======== ====== ===== ====== ======= ==== ======================================
Run              Time (s) Result Loop  Taps   Settled Held Other figures
================ ======== ====== ===== ====== ======= ==== ======================================
workload         2.18     pass   42    10240  0       0
loop             5.65     pass   40    28672  24      0
resets           6.90     pass   43    27752  0       0    taken up to edge 4 7, after it 0
axi              4.24     pass   42    12948  18      41
late             5.20     pass   42    24576  0       0
masking          3.40     pass   42    13056  0       0
gap              2.94     pass   42    14336  8       0
pmd2             2.56     miss   42    12288  0       0    sum of steps -18, 0, 0
pmd2_mask3       2.65     miss   42    12288  0       0    sum of steps -41, 0, 0
burst            2.25     pass   43    8200   0       8
errors           2.30     pass   42    9629   0       3
p0               3.25     pass   42    14336  0       0
overlap_response 0.22     pass                             response faults 0
overlap_p0       1.03     pass         4096   0       0    tap faults 0, response faults 0
power_random     2.24     pass   42    10240  0       0    response faults 0
read_stream      0.38     pass                             write wait 4 (bound 5), read latency 1,
                                                           reads beside the write 1
read_poll        0.35     pass                             write wait 4 (bound 5), read latency 1,
                                                           reads beside the write 1
ready_core       0.96     pass                             taken up to edge 4 20, after it 0,
                                                           lost 0, ready changes 0
ready_axi        0.21     pass                             lost 0, ready changes 0
small_r          2.66     pass   42    12288  0       0
rotation_step    11.07    pass   42    55296  0       0
late_join        3.88     pass   42    18944  0       0
late_join_mask3  3.99     pass   42    18944  0       0
init_axi_reset   3.77     pass         16384  0       0    tap faults 0
both_overlap     17.02    pass         73728  0       0    previous p0 40, reset p0 24 partitions,
                                                           tap faults 0
response_reset   0.50     pass                             taken 18, at the closing edge 8,
                                                           response faults 0, axi_clk edges 1196,
                                                           edges one cycle after a change 0
================ ======== ====== ===== ====== ======= ==== ======================================

In every run that streams blocks, the taps and models of the design agree
bit for bit with the bench reference, and for blocks from a case file both
agree with the file. Both ``pmd2`` runs are listed misses, described below.
The other 24 runs pass.

The probes of ``loop`` were at gaps of 48, 27, 37, 42, 39 and 40 cycles. The
model was late at 27, 37 and 39, and each of those three late blocks was
followed by a settling block in all eight partitions (24 settling blocks).
With a loop of 40 cycles, the probe at 40 puts ``model_valid`` in the cycle
before bin 0, where R1 and R2 meet and the block takes the pending step plus
the new turn, and the probe at 39 puts it in the cycle of bin 0, where the
turn becomes the new pending step. Both agree with the reference. In ``gap``
the model was in time at 40 cycles and late at 20, and block 5 settled in
every partition. In ``axi`` the commit sweep met bin 0 from both sides, and
every complete block after a block of 16 bins took a held step. The settling
blocks of ``axi`` come from the ``ORDER`` sweep, whose blocks of one bin are
each dropped.

In ``read_stream`` and ``read_poll`` the write was taken 4 ``axi_clk`` edges
after its valids, within the bound of 5, with a read latency of 1 edge and
one read taken while the write waited. The worst case of the bound, a
response waiting at the first edge, did not occur. In ``resets`` and
``ready_core`` 7 and 20 transfers were taken between the fall of ``rst_n``
and core edge 4, and every one was answered. None was taken after that edge
before the initialization had ended. In ``ready_axi`` no transfer was lost.
In both ready sweeps no ready changed away from an ``axi_clk`` edge. The
overlapping resets and the power-up from a random state left no response
high where the specification requires it low.

In ``init_axi_reset`` every row of every partition kept P = 0x12345 I for
each of the four points of the AXI reset, and the settings read their reset
values. In ``both_overlap`` every partition took the reset ``p0`` from an
overlap of 3 cycles on phase 0 and of 2 cycles on phase 1, and the previous
``p0`` in every row for the shorter overlaps. In
``response_reset`` 18 of the 28 requests were taken, 8 of them at the
closing edge, every response was low from core edge 6, and none of the
1196 ``axi_clk`` edges came one core cycle after a change.

The three new runs and ``power_random`` were also built on a copy of the
RTL before the reset mends, with the state bank and the divider as they
were before commits ``b873b25`` and ``817f882``, and the current Kalman
engine. The table below compares the two.

================ ====================================== ==========================
Run              RTL before the mends                   Current RTL
================ ====================================== ==========================
init_axi_reset   fail, 4192 tap faults from bin 84 of   pass, 0 tap faults
                 the first point (row 42 on)
both_overlap     fail, 83 errors. The first 40 name 22  pass, one ``p0`` in every
                 partitions whose rows follow neither   partition
                 ``p0``, at overlaps of 0 to 2 cycles
                 on phase 0
response_reset   fail, 22 ``axi_clk`` edges one core    pass, 0
                 cycle after a change
power_random     pass                                   pass
================ ====================================== ==========================

``power_random`` and the four-state check pass on both, because the new
figures (responses low from edge 9) are later than the edges at which the
earlier divider cleared them.

Both ``pmd2`` runs fail only the check of the reference steps. r0 is the
step by which every partition turns Q, so the constant rotation that the
partitions hold is the sum of the steps broadcast since the reset, and
that sum is what the check compares with the channel's zero constant term.
The steps about s1 add up to -18 LSB in ``pmd2`` and -41 LSB in
``pmd2_mask3``, and those about s2 and s3 to 0. The design and the case
files give the same steps. Without noise, a residual rotation below
2^-8 rad (128 LSB of r0) gives a zero error word from the 10-bit
measurement (model test ``test_input_dead_zone``), so the closed loop stops
inside that dead zone, as the reference model document states under
Limits, and the 1 LSB check cannot be met with the specified input width.
The check is kept and listed as a miss. Because the sign-off coverage and
mutant checks need every run to pass, neither is judged.

Restart rule
------------

A bin 0 now waits ``117 - s j`` cycles after the last accepted bin j, where
it waited 115 cycles after the last accepted bin of any dropped block. The
comparison below was run with 115, before the gain's exponent added two
cycles to the gain latency.
``late_drop`` and the partition check were run with the bench of this change
on the RTL before the new rule (commit ``4ad307a``) and on the RTL with it
(``3f9592f``). The partition check took the earlier ``srt_meas_in`` ahead of
the current one (``--replace``). The table below compares the two.

================== ================================= =========================
Check              Earlier rule                      New rule
================== ================================= =========================
``late_drop``      fail, 23,345 errors, 25,800 of    pass, 28,616 taps
                   28,616 taps
Partition check,   fail, 8,687 errors, first a       pass, 6,070 taps,
``ENGINES`` = 1    ``SPACING`` for the bin 0 at the  24 reports, 15 events
                   restart distance after bin 5
Partition check,   not run                           pass at each
``ENGINES`` = 2-4
================== ================================= =========================

The 2,816 taps missing on the earlier rule are the size of 11 blocks, which
matches carrier 2's block after the drops at bins 248, 251 and 255 and the
block of every carrier after the early drop. The bench stops printing after
40 errors, so the blocks were not named one by one. The drops at bins 200 and
247 leave 496 and 120 cycles, so both rules take the next block there.

All 27 runs, ``late_drop`` included, were then run once on the RTL of
``3f9592f``. 25 pass and both ``pmd2`` runs miss on their step sums alone
(-17 and -41 LSB), as described above. The runs took 1,125 s in total.

Four-state check
================

``scripts/four_state.sh`` converts the RTL into a Verilog netlist with Yosys
and simulates it in Icarus from four power-up states: every register
unknown, a start with the core reset and the divider enable low and both AXI
responses high, and two random starts. Both resets are held from power-up
for 8 core cycles. ``BVALID`` and ``RVALID`` must be low from core edge 9 on,
the edge by which the AXI registers have taken their reset, and the three
readies from edge 9 until 128 cycles after the release, because the slave
takes no request during the state initialization. The control outputs must
be known for 400 cycles after the release. All four starts passed, in 28 s
of conversion and 38 s of simulation.

Limits
======

The points below are not checked, or not exactly.

* W1C against an event in the same cycle cannot be told apart from an event
  one cycle after the write, so the sweep checks that ``ORDER`` is cleared
  for every event before some offset and kept for every event after it.
* ``STATUS.INIT_BUSY`` cannot be read as 1, because the slave refuses every
  access during the initialization. It is checked to read 0. The cycles of
  ``sts_init_busy`` at the partition port are not seen by the bench. Its
  only timing check is that no access is taken within 128 cycles of the
  release of ``rst_n``.
* ``both_overlap`` accepts either ``p0`` for an overlap below 4 cycles,
  because the specification allows both there. It requires one ``p0`` per
  partition and does not require all partitions to agree.
* The first access after a reset is presented at once, and the master
  does not judge a handshake at the rising edge right after it. This is
  harmless while the slave is still closed, as in every run that uses it.
  ``response_reset`` reads ``KF_Q`` with an aligned read instead, because
  the slave is open by then.
* The drop counter after a stray bin outside a block, or after a bin 0
  refused outside a block, is not checked, because the specification does
  not say whether it counts.
* The ``late`` run assumes that a report 9 or more cycles after the first
  one arrives after the broadcast, as the allocation of 2 window cycles and
  3 fit cycles gives.
* The restart rule for a bin 0 is checked by the bench at ``ENGINES`` = 1
  only, where s = 8, at the distances of ``late_drop`` and of the ``ORDER``
  sweep in ``axi``. The partition check covers it at one to four engines,
  after bins 5 and 200.
