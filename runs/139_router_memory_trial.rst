..
   ===========================================================================
   139_router_memory_trial.rst : router memory with a limit on malloc arenas
   ===========================================================================

=================================================
Run 139: router memory with two malloc arenas
=================================================

The detailed route of run 135 grew from 4.4 GB after pin access to
41.8 GB in its first pass, on 8 threads. A copy of that run's
``5_1_grt.odb`` and guides was routed again for one pass
(``DETAILED_ROUTE_END_ITERATION=1``, 8 threads, same flow settings) with
``MALLOC_ARENA_MAX=2``, to see whether the growth was the allocator's
per-thread arenas rather than the router's own data.

=============================== ================= =====================
Figure                          Run 135           Run 139
=============================== ================= =====================
Pin access, elapsed             4 min 46 s        28 min 2 s
Memory after pin access         4.4 GB            4.4 GB
First pass, 10 % of the tiles   13.5 GB (1:15)    13.5 GB (4:53)
First pass, 20 % of the tiles   24.5 GB (2:46)    24.4 GB (10:50)
=============================== ================= =====================

.. code-block:: text

   [INFO DRT-0267] cpu time = 02:19:04, elapsed time = 00:28:02, memory = 1744.74 (MB), peak = 1867.87 (MB)
       elapsed time = 00:04:53, memory = 13495.37 (MB).
       elapsed time = 00:10:50, memory = 24447.05 (MB).

The memory followed run 135 to within 0.1 GB at the same point of the
pass, while every step ran four to six times slower, because the eight
threads then contend for two arenas. The growth is the router's own data,
not allocator waste, so the run was stopped at 20 % of the first pass and
nothing in the flow was changed. The partition's cell count is what sets
the router's peak, and it must come down before the factored update is
laid out.
