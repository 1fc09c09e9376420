top-47: credit lanes, station enable gates at their clock gates, and stage 5_6 as a full route
==============================================================================================

top-47 is top-46's flow with three changes (commits aa9214c to 5e68329),
run from top-46's floorplan on the bank of bank-18:

- Each bank credit to a port beyond the bank's own pair runs on a lane of
  its own (24 lanes, 116 repeaters), on the free M6 tracks nearest the pin
  row. On top-46 bank 0's credit to port 3 had 200 um between two repair
  repeaters (204 ps in one stage, -76.2 ps at SS).
- The gate that ORs a return station's four selects into its clock gate's
  enable joins the station's region. On top-46 an OR4x2 among the banks
  drove 123 um of wire to the gate (337 ps, the worst path at -86.1 ps).
- Stage 5_6 routes the whole design again after its repair (see below).

.. code-block:: text

                       top-46                      top-47
   3_place   setup     +90.9 ps                    +92.3 ps
   4_cts     setup     +34.4 ps, hold +10.0 ps     +6.2 ps, hold +9.9 ps
   5_1_grt   setup     -129.6 ps, TNS -8.93 ns     -135.6 ps, TNS -26.00 ns
   5_2_grt   setup     -9.7 ps                     -30.7 ps, TNS -0.09 ns
   5_3_grt   setup     -67.2 ps, TNS -0.33 ns      -32.9 ps, TNS -0.15 ns, overflow 5
   route     markers   21 (65 min)                 15 (51 min)

The credits left the list of failing paths at the last global route. The
five overflows lie at one spot of port 2's east station (x 564, y 132 um);
the route was started on them, as every other figure was within the 50 ps
rule.

Partial sign-off of the final stage taken from the threshold ECO
(``make top-gds top_eco_repair=0``; ``signoff run --only
slack,clocks,electrical``):

.. code-block:: text

   fail setup/func/SS: -0.080485 ns, u_bank7/rsp_valid to g_port_return[2].g_half[1].u_station.u_gate.u_icg/ENA; 33 of 16028 endpoints miss, by 0.428 ns in all
   fail hold/func/FF: -0.005488 ns, tile2_req_data[8] to u_port2/g_entry[0].stored[8]$_DFF_P_/D; 8 of 16029 endpoints miss
   electrical slew/func/SS fail 687 pins over; capacitance 1 pin over (_09628_/Y 26.66 fF)
   clocks: passed (clock slew 58.2 ps, port skew 16.6 ps)

.. code-block:: text

                          top-46 (whole)          top-47 (partial)
   setup at SS            -86.1 ps, 19 endpoints  -80.5 ps, 33 endpoints
   TNS                    -0.71 ns                -0.43 ns
   hold at FF             +1.0 ps                 -5.5 ps (8 tile 2 inputs)
   slew at SS             614 pins                687 pins

No credit path fails any more. The worst paths are now the station clock
gates' enables (-80.5, -50.9, -41.8 ps), the response data of bank 7 into
port 0's east station (-37.8 ps), and bank 6's conflict pulse to its
counter (-10.4 ps). With the enable gate beside its clock gate, its input
comes from the leaf of the select's buffer tree, which also drives the 136
data gates (fanout 40, 45 and 55 in turn); the enable should take the root of
that tree. The hold misses are tile port 2's data inputs into the entry
registers, whose gated clock arrives about 40 ps after the clock's mean
arrival that the input delay refers to.

Stage 5_6. On top-46's database, routed incrementally, the router stopped
with DRT-1231 at ``u_port1/bank_request[110]$_DFF_P_/SE`` three more times:
with the scan enable tree held out of the repair, with every cell's access
points found again (``pin_access``) first, and with the tree's buffers
held too. The stored access points of that pin were present, and its net
was not one of the changed ones. Reading the router shows that it stops
when a pin's shape reaches into a routing window while all its access
points lie outside. The stage now routes the whole design again from the
guides. On top-47 that route converged as the first one did (19,695 markers
after the first pass, 15 at the end, 52 minutes at eight threads), and slew
fell from 692 to 41 pins (235 cells added, 9 resized), but setup on the
flow's extraction fell from -80.5 to -105.9 ps (TNS -2.09 ns), because the
new routes lose what the clock trim and the threshold swaps were fitted to.
Stage 5_6 therefore stays out of the default build (``top_eco_repair=0``),
and its database was not signed off. The next form of it runs the clock
trim and the threshold swaps again after its route.

Not run on top-47: drc, lvs, routing, ir and the rest of the whole sign-off,
flat timing, targets and scan-sim.

Stage 5_6 with the ECO run again. The clock trim and the threshold swaps of
stage 5_5 (eco_swap.tcl and eco_apply.tcl as committed) were run once more
on the database that stage 5_6 had routed again, given to them in a folder
of its own as their routed input, followed by the final stage and
``signoff run --only slack,electrical``:

.. code-block:: text

   eco: spread 20.0 ps before, 18.8 ps after 7 swaps
   eco: start setup -99.2 ps, hold -40.7 ps
   eco: round 1, 155 swaps, 0 undone, setup -99.3 ps, hold -40.7 ps
   eco: hold round 1, 746 swaps, 0 undone, setup -99.3 ps, hold -37.4 ps
   fail setup/func/SS: -0.099336 ns, u_bank7/rsp_valid to g_port_return[2].g_half[1].u_station.u_gate.u_icg/ENA; 60 of 16028 endpoints miss, by 1.429 ns in all
   fail hold/func/FF: -0.006777 ns, tile2_req_data[8] to u_port2/g_entry[0].stored[8]$_DFF_P_/D; 3 of 16029 endpoints miss
   fail slew/func/SS: 37 pins over; worst place11557/A 0.4032 ns (at most 0.32)

.. code-block:: text

                          5_5 only (release 1.0)   5_6 and 5_5 again
   setup at SS            -80.5 ps, 33 endpoints   -99.3 ps, 60 endpoints
   TNS                    -0.43 ns                 -1.43 ns
   hold at FF             -5.5 ps, 8 endpoints     -6.8 ps, 3 endpoints
   slew at SS             687 pins                 37 pins
   capacitance            1 pin                    none

The trim had little left to do, and 157 swaps left the worst slack where
it was. Why the swaps found nothing on the failing paths was not read from
the paths. The setup that stage 5_6 loses is therefore not won back by
fitting the trim and the swaps to its new routes, and stage 5_6 stays
optional.
