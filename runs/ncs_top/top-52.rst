top-52: the lanes on the clock layers in the third global route
===============================================================

top-51 lost 110 ps on bank 7's credit to port 0 between the second global
route (+39.3 ps) and the third (-71.0 ps) with the same 728.7 um of wire.
The third route routes every net again, and its guides put the lane
segment from x 227 to x 121 um on 112 um of M2 instead of M6:

.. code-block:: text

   net of lane_u_bank7_credit0_c1   5_2: M3 8  M6 109 M7 6 um    5_3: M2 112  M3 20 um

top-52 is top-51 with the lane nets (the do-not-touch signal nets, 6,176 of
them) routed as clock nets in that route only, so that they keep to M4 to
M7, and typed as signal nets again after it. It ran from top-51's second
global route and went through to GDS.

.. code-block:: text

   net of lane_u_bank7_credit0_c1   5_3: M5 8  M6 110  M7 6 um

   5_3_grt   setup     -40.8 ps, TNS -0.58 ns (top-51: -71.0 ps; top-47: -32.9 ps)
   route     markers   19 after 7 iterations, 65 min at 8 threads (top-47: 15, 51 min)
   5_5_eco   eco: spread 56.1 ps before, 10.9 ps after 77 swaps
             eco: start setup -60.9 ps, hold 7.1 ps
             eco: round 1, 268 swaps, 0 undone, setup -38.2 ps, hold 7.1 ps

The global router's final report of that route gives a total overflow of
6,383, mostly on M5 and M7 (3,302 and 2,544), against 4 in top-51, while
its congestion report lists two spots. The detailed route converged as
before. Why the two figures differ was not read.

Partial sign-off of the final stage (``signoff run --only
slack,clocks,electrical``):

.. code-block:: text

   fail setup/func/SS: -0.038185 ns, u_bank7/rsp_valid to g_port_return[0].g_half[1].u_station.station_data[54]$_DFF_P_/D; 21 of 16028 endpoints miss, by 0.3302 ns in all
   hold: met at every corner in both modes (hold_slack_ns=0.001573)
   PASS  clocks       16 of 16 items passed
   fail slew/func/SS: 735 pins over; worst place12718/A 0.5624 ns (at most 0.32)

.. code-block:: text

                          release 1.0 (top-47)    top-52
   setup at SS            -80.5 ps, 33 endpoints  -38.2 ps, 21 endpoints
   TNS                    -0.43 ns                -0.33 ns
   hold at FF             -5.5 ps, 8 endpoints    +1.6 ps
   clocks                 met                     met
   slew at SS             687 pins                735 pins
   capacitance            1 pin                   none

The station enable gates, the credits and the tile port 2 hold misses are
gone. The worst paths are now bank 7's response into port 0's east station
data. Not run on top-52: drc, lvs, routing, ir and the rest of the whole
sign-off, flat timing, targets and scan-sim.
