top-30: slew limit on the bank pins, setup repair in its own session, the design routed again
=============================================================================================

top-30 is the top's flow from the floorplan on, with the changes of commits
0f596dc and b37e590, and stage 5_3 of commit 1a49cfd. The bank and its views
are those of bank-16. Threads: 8 for detailed routing, 4 elsewhere.

What changed, and why
---------------------

- **Slew limit on every pin.** On top-29's routes the worst request path
  ended in one BUFx12f at the port driving a net into four banks, with a
  2.4 ns slew and an 804 ps wire stage at the far bank:

  .. code-block:: text

     4  156.4   37.7   34.3 1002.3 ^ place16241/Y (BUFx12f_ASAP7_75t_SL)
              2417.3  803.7 1805.9 ^ u_bank0/req3_data[69] (ncs_bank)

  The bank's timing view has scalar setup and hold checks and no slew limit
  on its pins, so repair never saw a violation there. The top SDCs now set
  the cells' 320 ps limit on the design.

- **Band supply straps.** The two M8 pairs that top-29 added in the band's
  middle rows are gone. Every M5-to-M8 stack blocks the M6 tracks under its
  1.6 um strap, and the band is where the buses run on M4 and M6. The band
  keeps one pair in its top rows (as top-26), and its M5 straps are 0.216 um
  wide instead of 0.12 um for the drop. Over the banks six pairs end 14 um
  short of their north edge, as in top-29.

- **Setup repair on the global routes** runs in a session of its own
  (flow/ncs_top/grt_setup.tcl), between repair_design and hold repair. On
  top-29's routes it took 101 s from -814.4 ps to -450.1 ps working on the
  worst endpoint only, and 883 s to -374.2 ps over every failing endpoint.
  The flow uses the second form.

Through the global route
------------------------

.. code-block:: text

   3_place   repair_design: 98 slew violations, 168 buffers; setup +25.8 ps (estimate)
   4_cts     setup wns 0.6 ps, hold wns 10.0 ps
   5_1_grt   overflow 1,169 (M6 811), 1,516 s
             func setup wns -726.0 ps, hold wns -95.6 ps

Against top-29's global route: overflow 1,097, setup -898.5 ps, hold
-147.9 ps. Placement still buffers the buses for its own estimate, so the
slew limit finds only 98 nets there. On the routes the same repeaters drive
long detours, for example a BUFx24 at x 335 um whose net to the next
repeater, 221 um east, took 537 ps with a 1.6 ns slew.

Repair on the global routes (stage 5_2)
---------------------------------------

.. code-block:: text

   repair_design   1,404 slew violations, 2,391 buffers     setup -726.0 -> -630.4 ps
   setup repair    5,635 cells resized (3,301 to SLVT),
                   661 buffers, 10 clones                  setup -630.4 -> -321.2 ps
   hold repair     2,943 buffers                           hold  -72.2 ->  +10.0 ps
   after the stage  func setup wns -340.5 ps, tns -124.6 ns, hold wns -6.1 ps
                    cell area 6,026.1 um2, SLVT 7.0% of the top's cells, 2,086 s

Setup on the routes is at -340.5 ps against top-29's -794.0 ps. The worst
paths are still the request buses to the far banks. Their repeaters now
stand every 50 to 150 um, but several of them stand in the south margin
(y 3 um) or low in a channel (y 50 to 90 um), because the incremental
routes of the repair's nets ran through the south margin, and the buffers
inserted along those routes were legalised there. Several of those nets
were routed with long stretches on M2 and M3.

Detailed route on the repair stage's routes
-------------------------------------------

The detailed router started on 5_2's database, whose guides for the
repaired nets came from incremental routes with one round of rip-up each.
It was stopped in iteration 0:

.. code-block:: text

   progress of iteration 0          10%      20%      30%
   top-30, 5_2's incremental routes    0   36,642   91,181   (stopped)
   top-30, routed again (5_3)          0    2,675    7,222
   top-29                              -        -        -   (40%: 53,791, 100%: 92,749)
   top-26                              -    2,756        -   (100%: 22,830)

top-30 has top-26's band supply arrangement back, so the markers of top-29
did not come from the band's M8 pairs. Both top-29 and top-30 route the
repair stage's guides, and top-26 had no repair stage; top-29's table of
markers at the end of iteration 0 was mostly shorts on M2 (13,223) and M4
(14,253). Stage 5_3 (commit 1a49cfd) therefore routes every net again over
the repaired netlist with the full rounds of rip-up before detailed routing.

The global route again
----------------------

.. code-block:: text

   5_3_grt   overflow 1,029 (M6 562), 1,378 s
             func setup wns -652.6 ps, tns -207.6 ns, hold wns -45.3 ps

The detailed router's first pass on these guides went as top-26's did (see
the table above), so the repair stage's incremental routes were the cause of
the markers of top-29 and of the first try of top-30. The price is timing:
the repairs of stage 5_2 were made for the incremental routes, and on the new
routes setup falls back from -340.5 ps to -652.6 ps and hold from -6.1 ps to
-45.3 ps. Keeping the 10% of nets with the least slack in place did not hold
their routes.

The detailed route on 5_3's guides was stopped at 80% of its first pass
(21,151 markers), because top-31, with thinner M8 straps over the banks,
had done better through the same stages (runs/ncs_top/top-31.rst) and took
its threads. top-30 ends there.
