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

The seven iterations after the first took the markers down to 323 (top-26:
1,495 after five). The whole detailed route took 5,658 s.

.. code-block:: text

   markers after each iteration   30,703  5,137  4,368  1,022  515  361  345  323

   left at the end     M2   M3   V3   M4   M5   M6   V6   M7
   shorts               5    0    0    3    3   29    6   87
   cut spacing          0    0    1    0    0    0   49    0
   end of line, spacing and keep-out: 151, mostly on M6 and M7

Final stage and GDS
-------------------

.. code-block:: text

   6_final   func setup wns -557.8 ps, tns -266.7 ns (extracted, SS)
             func hold  wns  -12.7 ps, tns   -0.1 ns (FF)
             cell area 6,127.7 um2, 49,346 instances besides the banks
   6_gds     33 s

Against top-26 (the last routed top): setup -1,086.7 ps, hold -270.3 ps,
1,495 markers. Setup came out 128 ps worse than on the stage 5_3 routes
(-430.0 ps): the global router's estimate of the bus routes is still short
of the detailed routes.

Flat timing of both levels
--------------------------

``make flat-timing`` on top-31's final database and extraction and the
bank's (bank-16):

.. code-block:: text

   mode   corner check      worst      total endpoints      top-26 worst
   func   FF     setup     -168.9     -11528.6       317        -1024.0
   func   FF     hold       -13.0       -109.1        45         -227.2
   func   SS     setup     -590.2   -1337033.5      8517        -1364.8
   func   SS     hold        15.6          0.0         0         -193.5
   shift  FF     setup     -191.0      -1199.0        11              -
   shift  FF     hold      -109.6       -120.0         3         -294.4
   shift  SS     setup     -580.6      -6650.0        17         -949.2
   shift  SS     hold       -54.5        -54.5         1              -
   3,693 bank port bits over their budgets (top-26: 3,619; a dash: no row in top-26's table)
   FLAT TIMING FAIL

The clock now holds up after routing. At SS the banks' clock pins arrive
between 408 and 430 ps for banks 0 to 5 (top-26: 539 to 757 ps), and each
bank's registers' mean lies within 24 ps of the top's own registers' mean
(615.5 ps); the top's registers spread over 124 ps. Most budget misses are
the request inputs' late arrivals (up to 1,190 ps against a 578 ps budget),
the buses that also miss setup.

``make targets`` passed 13 of 13 (SLVT 6.9% of the top's cells, 20.3% of the
store's), and ``make scan-sim`` passed on the routed top (8 chains).

Sign-off
--------

``signoff run signoff/ncs_top.toml`` on top-31, every check but mutants (the
RTL is frozen and CI runs mutants), in two runs with their own output
folders: drc alone (4 cores) and the rest (8 cores, 24 minutes).

.. code-block:: text

   SIGNOFF FAIL ncs_top (not signed off): 20 passed; failed: constrained;
   open: routing, ir, lvs, slack, clocks, electrical, record

   slack        setup -0.558 ns at SS, 1,929 of 16,064 endpoints
                (u_port0/bank_request[110] to u_bank7/req0_data[110])
                hold -0.013 ns at FF, 16 endpoints
                shift: setup -0.589 ns from rst_n to bank 7's reset pipe,
                output hold -0.061 ns at scan_out[0]
   electrical   slew over 0.32 ns on 1,651 pins at SS, worst 1.293 ns
   clocks       port skew 0.065 ns (limit 0.047), clock slew 125.6 ps at TT
   ir           VDD 6.26%, VSS 5.23% (limit 2%)
   lvs          71 shorts in the traced GDS
   routing      324 markers, 308 of them at y 120 to 130 um
   power        214.8 mW (pass)
   drc          5 rules fail on 264 of 1,320 windows: M6.W.2 293, V6.S.1-2-3 49,
                M6.S.2 28, M7.S.2 20, M4.S.2 2 (run of its own, 1,400 s on 14 cores)

constrained failed only because its pending row had nothing left under it:
the clk to reg_clk scan step, bounded by set_max_delay in the functional SDC
since commit dc0169a, now passes. The row was removed.

Against top-26's whole run: setup -1.087 -> -0.558 ns, hold -0.221 ->
-0.013 ns, slew 3,786 -> 1,651 pins, port skew 0.225 -> 0.065 ns, drop
11.4% -> 6.26%, markers 1,495 -> 324, shorts 46 -> 71, drc rules 10 -> 5.
The V6 spacing markers of the grid's stacks (28,986 on top-26) are gone with
the 0.08 um cut pitch. The M6.W.2 markers lie at y 142.8 and 146.0 um, the
centres of the band's two 1.6 um M8 straps: each M5-to-M8 stack there has an
M6 pad as tall as the strap, and M6 may be at most 640 nm wide across its
direction. No marker of this rule lies over the banks, where the straps are
0.8 um wide, in the windows that the deck ran on; why those stacks pass was
not examined. Narrower band straps, or several narrow pads in each stack,
are the fix to try.

Probe: repair after the second global route
-------------------------------------------

On top-31's stage 5_3 database, outside the flow: setup repair with sizing,
threshold swaps and pin swaps only, so that no net is added and the guides
stay valid, then hold repair.

.. code-block:: text

   setup repair, no buffers   6,774 cells resized (3,567 to SLVT), 279 s   setup -430.0 -> -255.9 ps
   hold repair                357 buffers, 115 s                          hold  -14.7 ->   +5.1 ps
   after the incremental route of the hold buffers                        setup -302.4 ps

The hold buffers cost 46 ps of setup, on paths where both bind. This is the
next stage of the flow to try, judged again on the router's first pass.
