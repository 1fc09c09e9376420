top-31: M8 straps over the banks 0.8 um wide
============================================

top-31 is top-30's flow with one change, the width of the M8 straps over
the banks (commit d5cc7b4): 0.8 um instead of 1.6 um, at the same 20 um
pitch and the same six pairs. It is the flow of commit 1a49cfd as committed,
floorplan to GDS. Threads: 8 for detailed routing, 4 elsewhere. It ran in a
build folder of its own, beside top-30.

Cause
-----

top-30's global route had 811 of its 1,169 overflows on M6. By the
router's congestion report, 940 lay between x 400 and 600 um, in the middle
of the strip where every bus passes, and 818 between y 80 and 130 um, over
the banks' upper rows. Over a bank, M1
to M5 are the bank's, so the buses have M6 (east-west) and M7. Every M8
strap over a bank meets the bank's M5 straps every 5.4 um, and each meeting
is a stack of vias through M6 and M7 as wide as the M8 strap. With twelve
1.6 um straps, 12 x 25 = 300 of the 1,800 M6 tracks over a bank are cut every
5.4 um. M8 straps only carry current to the next M9 strap, at most 10 um
away, so their width matters little to the drop.

Figures
-------

.. code-block:: text

                         top-30 (1.6 um)          top-31 (0.8 um)
   5_1_grt   overflow    1,169 (M6 811)           635 (M6 233)
             setup       -726.0 ps                -685.8 ps
             hold        -95.6 ps                 -203.1 ps
   5_2       setup       -340.5 ps                -336.0 ps
             hold        -6.1 ps                  -3.0 ps
   5_3_grt   overflow    1,029 (M6 562)           691 (M6 206)
             setup       -652.6 ps                -430.0 ps
             hold        -45.3 ps                 -14.7 ps
             cell area   6,026.1 um2              6,127.7 um2

The stage 5_2 log of top-31 is incomplete: its make was stopped by mistake
during stage 5_2 (a command meant for top-30's make matched it too). The
three sessions of the stage ran to their ends and wrote their databases and
reports, which the figures above come from. The stage's stamp was then
written from the same inputs, so that make went on from stage 5_3.

A probe with the router's capacity cut to 30% on M2 to M5 in the south
margin and the channels, so that the buses would not detour through them,
went the wrong way: the region adjustments left M3 and M5 with about 90
million resources in the router's report (against 1.2 and 0.9 million) and
1,227 overflows. It was not taken further.

Detailed route
--------------

The router read stage 5_3's guides (the whole design routed again after the
repair stage). Iteration 0 took 26 minutes and ended as top-26's did, far
below top-29's, which routed the repair stage's incremental guides:

.. code-block:: text

   after iteration 0     top-26     top-29     top-31
   markers (100%)        22,830     92,749     24,335
   shorts on M2               -     13,223      1,195
   shorts on M4               -     14,253      1,173
   shorts on M6               -      6,999      2,169
