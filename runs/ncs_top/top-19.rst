top-19 to top-21: global routing of the top
=============================================

The first global route of the clocked top (top-18's database) used the
stock number of rip-up rounds with the router's double spacing on the
tree's 903 nets. Each round took over a minute, and the router dropped the
double spacing net by net under congestion (GRT-0273), starting its rounds
again each time. The spacing is now dropped before routing.

A probe with two rounds showed where the wires go:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              596167        346874           58.18%            10 /  1 / 107430
   M4              795077        554718           69.77%            10 /  1 / 213717
   M6             1628504        942032           57.85%            23 /  1 / 351040
   Total          7850138       2641428           33.65%            50 / 20 / 684768

Of the horizontal overflow over the banks, 60,515 of 70,106 lay between
y = 80 and 127 um, the upper third of the banks, next to the pins and the
band where every bus starts and ends. The router gives M6 about 5.2 tracks a
cell of its grid where the track grid has 8.9 (0.57 um over a 0.064 um
pitch), and about 3 over the banks. Neither the banks' M5 obstruction nor
the supply wires explain it: with either taken out of a copy of the
database, M6's resources stayed at 2.0 million. The cause was not found.

The route then ran with overflow allowed. Eight rounds at the first
adjustments (M6 and M7 at 0.05, M2 0.5, M4 0.3) left 190,246. The second
run takes nothing off M6 and M7 and less off M2 and M4 (0.4 and 0.2), and
ran 15 rounds in 54 minutes:

.. list-table::
   :header-rows: 1

   * - layer
     - 8 rounds, first adjustments
     - 15 rounds, second adjustments
   * - M2
     - 23,298
     - 1,458
   * - M4
     - 23,663
     - 1,546
   * - M6
     - 140,566
     - 15,134
   * - M7
     - 2,068
     - 445
   * - total
     - 190,246
     - 18,728
   * - wire length
     - 2.29 m
     - 2.41 m

The first run also stopped after routing: repair_antennas, which has no
rules to work from on ASAP7, dropped the global routes, and the next
estimate_parasitics stopped with EST-0005. It is gone from the flow.

That run then stopped in repair_design. Each repeater that it tried made the
router route the whole design again (FastRouteCore::run under
updateDirtyRoutes, seen in a stack trace), and after 20 minutes it had not
finished its first group of nets. Repair at global routing is gone. The
tree's repair (setup +0.8 ps, hold +10.0 ps on estimated wires) stands, and
what routing takes from it is left to an ECO on the routed database. The
route now runs 10 rounds, since the router's own model of M6 is short of the
real tracks and the detailed router works on the tracks themselves.

top-19 itself, 10 rounds without repair, finished in 25 minutes:

.. code-block:: text

   M2              698111        381854           54.70%             5 /  1 / 4308
   M4              898019        522607           58.20%             4 /  0 / 3572
   M6             2005419       1033522           51.54%             7 /  0 / 35421
   Total          8813859       3639383           41.29%            21 /  8 / 44185

   stage global_route
   func setup wns -2201.3 tns -2182107.5 ps
   func hold  wns  -302.3 tns -246029.5 ps

Timing on the routes is far from the tree's +0.8 ps. The worst path runs
from port 0's request station to bank 7 through four repeaters, and each
stage's wire takes 320 to 580 ps with edges of 1.0 to 1.7 ns, where the
placement's estimate gave a fraction of that. The routes detour (2.41 m of
wire) and ride M2 and M4 in the band for long stretches. The clock trunk
suffers the same way: 501 ps of wire from the root to the first branch,
against about 60 ps in the tree's estimate.

top-20, the detailed route of top-19 at 8 threads, was stopped in its second
iteration. Its first iteration took 30 minutes and left 61,156 markers, so
20 iterations could not end in this session, and its timing would have been
that of top-19.

top-21: the router's model of M6 over the banks
-----------------------------------------------

Probes on copies of top-18's database, each with a global route of no
rounds, gave M6's resources as the router counts them:

.. list-table::
   :header-rows: 1

   * - copy
     - M6 resources
   * - as built
     - 2,005,419
   * - banks' M5 obstruction removed
     - 2,005,419
   * - banks' pin shapes removed
     - 2,005,419
   * - supply wires removed
     - 2,039,517
   * - banks removed
     - 3,366,437
   * - banks' master typed CORE instead of BLOCK
     - 3,366,437

So the router takes about 60% of M6 over any BLOCK instance, whatever its
geometry, and the placement's 9 M6 tracks a cell of its grid become about 3
over a bank. The banks' obstructions on M1 to M5 are honoured either way.
With the master typed CORE during the route only, 10 rounds at the second
adjustments left 3,280 overflow (M6 2,406) where top-19 left 44,185, on less
wire. Setup on the routes was still -1710.3 ps (TNS -1054.7 ns), hold
-153.7 ps, because the long hops were buffered on the placement's estimate
and never again.

A further probe ran repair_design on top-21's routes. It stopped in the same
place as top-19's repair: each repeater that it tried made the router route
again (Graph2D::updateCongestionHistory under updateDirtyRoutes), and after
eight minutes it had not finished its first group of nets. With overflow
left, every incremental route runs the rip-up rounds again, so repair on the
global routes needs a route with no overflow first.

The global route stage now types the banks CORE for the route and BLOCK
again before the database is written. What is left for the next pass:

- a global route with no overflow, and then repair on its routes
  (repair_design and repair_timing with incremental routing),
- the clock trunk on M6 and M7 with a non-default rule, and repeaters on its
  longest branches,
- the detailed route, final stage, GDS and a whole sign-off run.
