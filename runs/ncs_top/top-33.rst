top-33: a wider supply mesh with smaller stacks, and the threshold ECO
======================================================================

top-33 is the flow of commit 138229a from the floorplan to GDS: top-31's
flow with the new supply grid (commit 138229a) and the threshold ECO stage
5_5 (commits e906f5b and 9072f9b). The shift SDC changed during the run
(commit 3f6c545); the flow reads only the functional SDC, so the layout does
not depend on it. Threads: 4, and 8 for the detailed router.

Cause
-----

A drop analysis of top-31's routed layout, with sign-off's instance powers
and feed points, put the drop in three places:

.. code-block:: text

   band, top rows (over the tile ports)      17 mV   bump to the band's one M8 pair
   band, y 129 to 141 um                     up to 39 mV   down the band's M5 straps
   band, lowest row (y 127.71 um)            43.8 mV   no via from its VDD rail to M5

The band's only M8 pair stood in its top rows, 7 um above the top of its
bump sites, so the band's current climbed one 1.6 um M9 strap to reach it
and then ran down 0.216 um M5 straps for up to 18 um. The banks' PDN halo
stopped the band's M5 straps one row short of its lowest VDD rail. Each
bank draws 21.5 mW, 172 of the store's 215 mW, through M5 pins that meet
the mesh only under the M8 pairs over it, which were 20 um apart.

The M6 pads of the M5-to-M8 stacks were as tall as the M8 strap above them,
less 26 nm: 1.574 um under the band's straps and 0.774 um under those over
the banks, both over the deck's 640 nm (M6.W.2).

Fix
---

Commit 138229a: M8 and M9 straps 1.9 um wide (the layers allow 2 um), M9
pairs and the M8 pairs over the banks every 10 um, a second band pair over
the band's row of bump sites, no PDN halo on the banks' north side, and at
most six rows of cuts in each M5-to-M8 stack. The stacks' M6 pads are then
0.454 and 0.432 um tall. Bump sites are unchanged (scripts/bumps.py now
takes every fourth M9 pair). The same analysis on variants of the grid over
top-31's layout:

.. code-block:: text

   grid                                                      drop VDD
   top-31 as routed                                          6.26%
   six rows of cuts only                                     6.37%
   band pair moved over the bump row                         5.47%
   2.0 um M8/M9, two band pairs                              5.12%
   + M9 every 10 um                                          4.59%
   + bank M8 pairs every 10 um (eleven)                      3.58%
   + no halo on the banks' north side                        3.48%

On top-33's own database after stage 5_3, with top-32's sign-off powers,
the same analysis gave 3.49% (top-32's database after stage 5_3: 6.52%).
What is left is the banks' own pin nodes (24.4 mV) and repeaters in the
top rows of the channels between the banks (22.7 mV at x 560 um), where
the channel's one M5 strap reaches the last M8 pair 14 um below.

Figures
-------

.. code-block:: text

                           top-31                 top-33
   5_1_grt   overflow      635 (M6 233)           399 (M6 77, M7 166)
             setup         -685.8 ps              -748.5 ps
   5_2       setup/hold    -336.0 / -3.0 ps       -325.6 / -11.0 ps
   5_3_grt   overflow      691 (M6 206)           465
             setup/hold    -430.0 / -14.7 ps      -445.3 / -47.6 ps
   5_route   markers, iteration 0 / 7   24,335 / 323      22,456 / 335
             time          5,658 s                3,783 s
             setup/hold    -557.8 / -12.7 ps      -518.0 / -51.9 ps
   5_5_eco   swaps         6,383 (top-32)         6,472
             setup/hold    -371.6 / -12.7 (top-32)   -367.4 / -44.6 ps
   6_final   cells, area   39,344, 6,127.7 um2    38,175, 6,049.1 um2
             SLVT          20.6% (top-32)         20.8%

Placement and the clock tree are those of top-31 to the picosecond; the
grid changes the routes only. The router's markers per iteration were
22,456, 4,494, 3,521, 851, 422, 396, 370 and 335.

Hold got worse, in the second global route. After it 434 endpoints miss
hold at FF in the flow's timing (scan_en free), 364 of them the tile ports'
skid registers (``g_entry[].stored``) behind the tile request inputs, whose
minimum input delay is 0 ps from the clock's mean arrival, and 42 the
request station registers. The skid registers are clocked up to 66 ps after
the mean (sign-off's port skew on top-32), and the input paths are short.
Stage 5_2 repairs hold on the first global routes (-11.0 ps after it), and
the second global route changes the clock and input nets again; on top-31
it left -14.7 ps, here -47.6 ps.

The worst path after the ECO (-44.6 ps) is a scan shift step from a return
station register to the tile-edge unit, between two gated branches whose
clocks arrive 138 ps apart. Its launching register was made SLVT by the
repair before routing, not by the ECO. The ECO's hold swaps (303 cells) took the worst from -51.9 to
-44.6 ps. Its check on setup swaps only keeps the worst hold slack from
falling below its value before the swaps, so a swap could make another hold
path worse down to that value. A probe with a stricter rule (a swap goes
back when any hold miss on its path gets worse or is new) undid 109 swaps
and gave the same setup and hold figures (-367.4 and -44.6 ps); it was not
taken into the flow.

The clock's spread grew although the tree is top-31's. The routed lengths
of its trunk nets changed with the routes around them (top-32 -> top-33):
``clk_trunk_3_5_net`` 309.5 -> 392.9 um, ``clk_trunk_1_0_half_net`` 192.8
-> 224.8 um, ``clk_trunk_root_net`` 270.9 -> 283.8 um, and some leaf nets
by 20 to 35 um, while the clock's wire in all stayed at 20.9 mm. The tree
is balanced on estimated wires at the clock stage, so every detour of a
trunk branch in routing becomes skew. The trunk needs routes of its own
before the signal nets, or a balance step after the global route.

Sign-off
--------

``signoff run signoff/ncs_top.toml -j 12 --record`` ran whole on top-33,
every check in both modes at every corner in one run (1,411 s for drc):

.. code-block:: text

   SIGNOFF FAIL ncs_top (not signed off): 22 passed; failed: record; open:
   routing, ir, drc, lvs, slack, clocks, electrical

record failed only because its pending row was still listed; the run wrote
the top's 18 figures to runs/signoff.csv, and the row was removed.

.. code-block:: text

                             top-32 (old grid)         top-33
   setup SS (func)           -0.372 ns, 1,145 ends     -0.367 ns, 1,202 ends
   setup TT / FF (func)      -0.190 / -0.074 ns        -0.181 / -0.080 ns
   hold FF                   -0.013 ns, 12 ends        -0.045 ns, 405 ends
   output hold FF            met                       -0.002 ns, 14 outputs
   shift mode                old shift SDC             setup met, hold as func
   slew over 0.32 ns, SS     1,452 pins                1,365 pins
   port skew, SS             0.066 ns                  0.089 ns
   clock slew, TT            125.6 ps, 38 pins         123.0 ps, 62 pins
   IR drop VDD / VSS         6.48% / 5.52%             3.52% / 3.17%
   power                     216.7 mW                  216.6 mW
   lvs shorts                71                        69
   router markers            323                       335
   drc rules failing         5 (M6.W.2 293)            6 (M7.W.3 552)

The grid took the drop from 6.48% to 3.52%, as the analysis above
predicted, with the worst now at the channels' top rows (559.8, 126.6 um).
M6.W.2 is gone, and a new rule fails instead (M7.W.3): the stacks' M7 pads
are 192 nm wide, an even multiple of M7's 32 nm minimum, and now that they
are shorter than 641 nm the deck measures that width. The pads were
192 nm wide in top-31 too, but 1.55 um tall. Limiting the rows alone leaves
them 192 nm wide (floorplan probe). With 0.312 um M5 straps instead of
0.216 um the floorplan probe gave 272 nm M7 pads, which the rule allows, and
M6 pads of the same 0.432 and 0.454 um; run top-34 took that change to the
second global route.

Flat timing (``make flat-timing`` on top-33): functional setup -380.9 ps at
SS and -107.5 ps at FF, hold -51.9 ps at FF (680 endpoints), shift-mode
setup met and hold -48.8 ps at FF, 3,470 bank port bits over budget. The
banks' clock pins arrive at 383 to 452 ps at SS and the top's own registers
spread over 177 ps (top-32: 387 to 430 ps and 124 ps).

``make scan-sim`` passed (8 chains, 44,806 flops, 153 s) and ``make
targets`` passed 13 of 13 (SLVT 20.8% of the top's cells, 23.9% of the
store's). The top's hand-off views were built from top-33 with ``make
handoff-top`` (build/handoff/ncs_top).
