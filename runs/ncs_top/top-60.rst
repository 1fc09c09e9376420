top-60: useful skew of 80 ps at all eight return stations
=========================================================

Read on top-59's third global route at SS with the flow's constraints, the
paths out of every return station's payload registers had +171.9 ps (port 3
west) to +589.9 ps, and the stations without skew were now the worst
(port 3 west +8.3 ps in, port 0 west +12.7 ps). top-60 is top-59's flow
with 80 ps at all eight station clock gates, run from top-53's placement to
the third global route.

.. code-block:: text

                          top-59 (three gates)     top-60 (eight gates)
   4_cts    setup         +6.2 ps                  +6.2 ps
            delay buffers 303                      323
   5_1_grt  setup         -173.2 ps, TNS -24.8 ns  -210.2 ps, TNS -19.9 ns
            hold          +1.0 ps                  -30.4 ps
   5_2_grt  setup         -15.1 ps                 -39.8 ps
   5_3_grt  setup         +8.0 ps, TNS 0           -80.4 ps, TNS -1.35 ns
            overflow      0                        5,782
            slew pins     204                      288

On the second global route the worst path was port 2's request valid into
bank 0 (-39.8 ps, 773 um of wire). The third lost 41 ps on bank 4's response
into port 0's east station data (-80.4 ps), a station with 80 ps of skew in
both runs, and left bank 7's conflict stage into its counter at the west end
at -51.7 ps. The third global route moves the worst path by tens of
picoseconds between runs that differ only in clock offsets, so one run at a
global route does not rank two skews. Not routed.
