top-54: slew repair at placement for the average signal wire
============================================================

top-52 ended with 735 pins over the slew limit at SS, most of them the
inputs of repeaters that placement had spaced. Placement repairs slew with
the wire of M4 to M7 that its timing assumes, about half the resistance of
the platform's average signal wire, while the repaired nets are routed on
M2 to M7 and longer than their straight trees. top-54 is top-52's flow
(main at 4525a9c) with slew repaired at placement for the platform's
average signal wire and a 10% slew margin, the timing repair keeping the
M4 to M7 wire. It ran from top-53's floorplan to the third global route.

.. code-block:: text

                          top-53 (top-52's flow)   top-54
   3_place  repair        338 buffers, 134 nets    483 buffers, 191 nets
            setup         +92.3 ps                 +85.1 ps
   5_1_grt  setup         -210.3 ps                -242.6 ps
   5_2_grt  setup         -11.7 ps                 -89.7 ps, TNS -0.48 ns
   5_3_grt  setup         -40.8 ps, TNS -0.58 ns   -44.3 ps, TNS -0.33 ns
            overflow      6,383                    6,076
            slew pins     303                      179

The slew misses on the last global route fell by 41%, and the worst path
moved to tile port 2's valid into its entry clock gate (-44.3 ps). Read
on top-53's last global route, 244 of its 303 slew pins lie on four nets,
the selects of the return stations at ports 1 and 2, each a buffer or an
AND3x4 driving 32 to 92 collection gates:

.. code-block:: text

   place12026/Y BUFx6f   fanout 92, x 315 to 369 um, worst 394 ps
   place14024/Y BUFx10   fanout 85, x 557 to 585 um (net14024 of release 1.0's lvs short)
   _08371_/Y    AND3x4   fanout 35
   _07695_/Y    AND3x4   fanout 32

top-54 still had the fanout-90 select. The change is kept in top-57,
which adds a fanout limit for those nets. top-54 was not routed.
