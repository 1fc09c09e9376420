top-62: the top's route on a machine with 24 GB
===============================================

The run is ``make bank-gds THREADS=8``, ``make bank-views THREADS=8`` and
``make top-gds THREADS=8`` on a clean clone of 0d7f0ee, on a machine with 8
cores, 24 GB of memory and no swap. The bank finished (its route in 23
minutes), and the top repeated top-61 through the third global route
(+8.0 ps, TNS 0, no overflow). The detailed route, at its pinned 8
threads, repeated top-61's markers through iteration 7 (18,995, 4,593,
4,005, 378, 62, 21, 19, 19), with the router's peak at 20,903 MB. In
iteration 8, the first pass on larger tiles, the kernel stopped it:

.. code-block:: text

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
       Completing 50% with 19 violations.
       elapsed time = 00:03:40, memory = 19953.75 (MB).
       Completing 60% with 19 violations.
       elapsed time = 00:04:08, memory = 21759.34 (MB).
   Out of memory: Killed process 11820 (openroad.bin) total-vm:25306176kB, anon-rss:24364728kB
   5_route: failed after 4350 s

Run again with ``top_route_threads=4``, the route gave the same markers
through iteration 7 (peak 21,023 MB) and was stopped at the same point
(20,226 MB at 60% of iteration 8, anon-rss 24,376,144 kB). Fewer threads do
not bring the route under 24 GB.

The finished route of top-61 (same flow, 8 threads, a machine of 48 GB)
gives the router's own figures, from its DRT-0267 lines:

.. code-block:: text

   iteration        0       1       5       8       16 (last)
   peak (MB)        19,139  19,993  20,676  26,322  26,322

With the earlier bound of 7 iterations the route ended before iteration 8,
at a peak near 21 GB. The bank's route of bank-22 peaks at 11,594 MB. The
README's Tools section states the memory that the build needs from these
figures. No flow setting was changed.
