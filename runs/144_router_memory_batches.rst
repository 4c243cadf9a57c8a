..
   ===========================================================================
   144_router_memory_batches.rst : where the detailed router's memory goes
   ===========================================================================

============================================
Run 144: detailed router memory by batch
============================================

The detailed route of run 135 (146,340 cells, die 231.984 x 177.390 um)
peaked at 45.3 GB on a 47 GB machine, and run 139 showed that the growth
was not the allocator's arenas. This run found what holds the memory, on
a copy of run 135's ``5_1_grt.odb`` with its guides, routed for one pass
(8 threads, commit ``6ca7841``'s flow settings).

Trials
======

The table below gives the router's own memory figure at the same points
of the first pass.

=============================== =========== =========== =====================
Point of the first pass         glibc       jemalloc    Note
                                (run 135)   (this run)
=============================== =========== =========== =====================
After track assignment          4.1 GB      2.8 GB
10% of the tiles                13.5 GB     12.7 GB
20% of the tiles                24.5 GB                 stopped here
30% to 40% (run 135)            30.4 GB                 first violations
                                                        reported at 30%
End of the pass (run 135)       40.9 GB
=============================== =========== =========== =====================

With jemalloc preloaded the router held the same data, so the memory is
live, as with two glibc arenas in run 139. A third trial asked the
router for ``-top_routing_layer M5``, which this OpenROAD refuses
(``DRT-0509``: the layers come from ``set_routing_layers``); the database
already holds M2 to M5 as its routing layers.

Allocation profile
==================

heaptrack was attached to a plain run (``heaptrack -p``) once the first
pass had begun, for 515 s, and the router was then stopped. Everything
allocated in that window was still held at the end of it:

.. code-block:: text

   1.35G peak memory consumed over 120 calls from
   drt::FlexGridGraph::initGrids(...)
     drt::FlexGridGraph::init(...)  drt::FlexDRWorker::initGridGraph(...)
     drt::FlexDRWorker::init(...)   drt::FlexDRWorker::main(...)
   172.84M ... drt::FlexGCWorker::Impl::initNet_pins_polygonEdges_helper_outer(...)
   peak heap memory consumption: 2.22G
   total memory leaked: 2.22G

Each worker (one routing tile of 7 x 7 gcells of 0.57 um) allocates a
grid graph of about 11 MB and its own DRC engine data, and keeps both
until the whole batch that it belongs to has been routed. A batch holds
every fourth tile of the die (tiles are split by the parity of their row
and column), so the first quarter of the pass retains about 650 workers
at once. That matches run 135: 4.1 GB after track assignment, 30.4 GB
once the first batch had ended (the first new violations are reported at
30%), and little growth after, since later batches reuse the freed
memory. The peak is therefore set by the number of tiles in a batch,
that is by the die area at a given cell density, and not by the thread
count or the allocator.

Consequence for the present partition
=====================================

The outline of run 140 (333.504 x 255.150 um, 53%) has 2.07 times the
area of run 135's die and about 1,340 tiles a batch. The same one-pass
route was then started on the present partition: run 142's tree
(before its repair, ``4_1_cts.odb``), globally routed without repair
(0 overflow, 32.30% of resources, 2,300,773 um), on 6 threads, beside
run 143's clock stage (about 7 GB). A watch stopped the router when the
machine had less than 7 GB free.

=============================== =========== ===============
Point                           Run 135     Present RTL
=============================== =========== ===============
Cells                           146,340     339,284
Pin access, elapsed             4 min 46 s  13 min 28 s
                                (8 threads) (6 threads)
After track assignment          4.1 GB      7.5 GB
10% of the tiles                13.5 GB     27.1 GB
Stopped                                     33 GB resident at
                                            about 13%, no batch
                                            ended yet
=============================== =========== ===============

At about 2 GB for each 1% of the tiles, the first batch alone would need
about 45 GB if the router caps a batch at 1,024 workers, and about 57 GB
if it does not, on top of everything else on the machine. The present
partition therefore cannot be routed by the stock router on this 47 GB
machine. A machine with 64 GB or more should serve. Swap space would
hold the workers that wait for their batch to end, which are not touched
again until it ends; that was not tried.

Not done
========

The router's per-iteration schedule can be run step by step
(``detailed_route -single_step_dr`` and ``drt::step_dr``) with a
smaller tile, which would shrink each worker. The stock schedule's
parameters are not documented in the installed tools, so that was not
tried. heaptrack from the start of the run was too slow to reach the
routing passes (over 15 minutes in pin access), and was stopped.
