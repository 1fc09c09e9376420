top-56: far stations moved and slew repaired for the average wire
=================================================================

top-56 is top-55's floorplan with top-54's slew repair at placement and the
credit lanes' last nets left free, run from its floorplan to the third
global route.

.. code-block:: text

                          top-53                   top-56
   4_cts    setup         +6.2 ps                  +22.9 ps
   5_1_grt  setup         -210.3 ps, TNS -37.4 ns  -183.5 ps, TNS -18.4 ns
   5_2_grt  setup         -11.7 ps                 -5.3 ps
   5_3_grt  setup         -40.8 ps, TNS -0.58 ns   -48.5 ps, TNS -1.52 ns
            hold          +9.3 ps                  -0.3 ps
            overflow      6,383                    0
            slew pins     303                      143

The second global route was the best of any run, and the third route's
overflow went to zero, but the third lost 43 ps and left 59 endpoints
failing. Nearly all are bank 6's conflict stage into its counter in the
register block at the west end (about 720 to 750 um of wire, 12 stages,
-48.5 ps), a path that the change does not touch and that top-53 met.
Not routed: top-57 adds a fanout limit to the same flow and was better at
every global route.
