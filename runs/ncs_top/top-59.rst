top-59: useful skew of 80 ps at three return stations
=====================================================

top-58's flow with 80 ps instead of 50 at the clock gates of port 0's and
port 1's east stations and port 2's west station. The paths out of their
payload registers had at least +167.9 ps on top-53, so 80 ps leaves them
about 88 ps. It ran from top-53's placement, with the flow of the commit
that adds this record (setup.tcl, ``clock_skew``).

.. code-block:: text

                          top-53                   top-59
   4_cts    setup         +6.2 ps                  +6.2 ps
            skew at SS    none                     +61.5 to +76.6 ps over the slowest other branch
   5_1_grt  setup         -210.3 ps, TNS -37.4 ns  -173.2 ps, TNS -24.8 ns
   5_2_grt  setup         -11.7 ps                 -15.1 ps, TNS -0.06 ns
   5_3_grt  setup         -40.8 ps, TNS -0.58 ns   +8.0 ps, TNS 0
            hold          +9.3 ps                  +9.8 ps
            overflow      6,383                    0
            slew pins     303                      204
   route    markers       19                       19 (143 min on this machine, 8 threads)
            setup         -60.9 ps                 -48.3 ps
   5_5_eco  setup         -38.2 ps                 -31.3 ps, after 265 threshold swaps
   6_final  setup         -38.2 ps (sign-off: 21)  -31.3 ps, TNS -0.031 ns: one endpoint
            hold          +1.6 ps (sign-off, FF)   +3.6 ps (flow view)
            slew lines    (735 pins at sign-off)   627 in the final stage's report

The third global route met setup for the first time in any run. Its worst
paths are tile port 2's request valid into an entry gate (+8.0 ps), bank
1's response into port 3's west station (+8.3 ps) and bank 7's into the
return arbiter's priority masks (+11.7 ps). Read on this database at SS with
the flow's constraints (a script of this run, not committed), each
station's worst slack in, at its gate's enable and out, and its gated
clock's arrival:

.. code-block:: text

   station        in       enable   out      gated clock
   port 0 west    +12.7    +44.5    +589.9   541.7 ps
   port 0 east    +38.1    +96.4    +285.9   660.5 ps   skew
   port 1 west    +147.3   +85.3    +517.2   575.2 ps
   port 1 east    +42.5    +68.8    +576.6   650.6 ps   skew
   port 2 west    +27.6    +24.9    +355.2   607.9 ps   skew
   port 2 east    +87.4    +87.5    +511.8   557.2 ps
   port 3 west    +8.3     +18.0    +171.9   539.8 ps
   port 3 east    +54.8    +96.2    +522.9   533.8 ps

At the clock stage the delay buffers, counted down to whole buffers of
21 ps, gave 61.5 to 76.6 ps over the slowest branch without skew. On these
routes the skewed gated clocks arrive 75 to 127 ps after the other
stations', because each delay buffer's routed wire adds to its estimate.

The detailed route left 19 markers, as on top-53: 11 shorts, 7 metal
spacings and one end-of-line keep-out, all but one on M3 against the supply
nets, in the station rows (x 78 to 650 um, y 125 to 146 um) and one at x 197
um, y 7 um. Its iterations left 18,995, 4,593, 4,005, 378, 62, 21, 19 and 19
violations. On the final stage (flow view at SS) one endpoint fails: bank
1's response into the enable of port 2's west station gate, -31.3 ps,
a station with skew. The next worst are +0.4 ps (the configuration valid
into port 3's ready) and +2.1 ps (bank 0 into port 3's west station data).

Not run on top-59: the sign-off, flat timing, scan-sim, reset-sim, targets
and the hand-off views. The session ended after the final stage, so every
figure after the third global route is the flow's own, not sign-off's.
