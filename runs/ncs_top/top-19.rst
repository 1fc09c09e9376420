top-19: global routing of the top
=================================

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
