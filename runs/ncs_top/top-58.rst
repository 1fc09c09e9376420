top-58: useful skew of 50 ps at three return stations
=====================================================

On top-53 every failing path ended at the payload registers of three return
stations (port 0 east, port 1 east, port 2 west), while the paths out of
those registers into the ports' response registers had +167.9, +334.7 and
+171.4 ps at SS. top-58 clocks those registers later: the clock stage brings
each of the three station clock gates to the slowest branch plus 50 ps, and
the clock trim of the threshold ECO keeps that offset instead of bringing
the branches to the median (setup.tcl, ``clock_skew``). The station's valid
register stays on the tree. The ECO and final stages also read their
constraints after the parasitics (from top-54's flow). It ran from top-53's
placement, which the build repeated to the last digit (+92.3 ps), to the
third global route.

.. code-block:: text

                          top-53                   top-58
   4_cts    setup         +6.2 ps                  +6.2 ps
            skew at SS    none                     +34.8 to +44.9 ps over the slowest other branch
   5_1_grt  setup         -210.3 ps, TNS -37.4 ns  -216.1 ps, TNS -35.5 ns
   5_2_grt  setup         -11.7 ps                 -63.7 ps, TNS -0.22 ns
   5_3_grt  setup         -40.8 ps, TNS -0.58 ns   -94.7 ps, TNS -3.37 ns
            hold          +9.3 ps                  +9.1 ps
            overflow      6,383                    0
            slew pins     303                      209

The skewed stations left the worst paths. On the second global route the
worst path was bank 7's response into the enable of port 2's east station
gate (-63.7 ps), and on the third bank 0's response into port 3's west
station (-94.7 ps, its enable and data) and the return arbiter's grants
(-73.9 ps). None of these has skew, and none failed on top-53 by as much:
the repairs of the global routes found other solutions for these stations.
Not routed: top-59, the same flow with 80 ps, was better at every global
route.
