top-49: each station enable gate moved to its clock gate with its buffers
=========================================================================

top-49 is the part of top-48 that moves each return station's enable gate,
and any buffer between it and its clock gate, into the station's region at
the clock gate. There are no select copies and no extra input hold margin.
It ran from top-47's floorplan on the bank of bank-18 and was judged at the
global routes. The placement now reports all eight gates at their clock
gates (top-47: three of eight).

.. code-block:: text

                          top-47                  top-49
   3_place   setup        +92.3 ps                +92.3 ps
   4_cts     hold         +9.9 ps                 +9.9 ps
   5_1_grt   setup        -135.6 ps               -210.3 ps
   5_2_grt   setup        -30.7 ps, TNS -0.09 ns  -11.7 ps, TNS -0.02 ns
   5_3_grt   setup        -32.9 ps, TNS -0.15 ns  -71.3 ps, TNS -0.51 ns
   5_3_grt   overflow     5                       2
   hold buffers 5_2/5_3   387 / 129               208 / 217

At the second global route no station enable was left among the failing
paths, and the worst path was the request hop from port 2 to bank 0
(-11.7 ps). The third global route, which routes again after the hold
repair, then lost 60 ps on paths that the change does not touch:

.. code-block:: text

   -71.3  u_bank1/rsp_valid to g_port_return[2].g_half[0].u_station.station_data[105]
          _07781_/Y (AO221x1_ASAP7_75t_SL) 34.0 fF, slew 385.3 ps, 136.7 ps, then 71.0 ps of wire
   -49.8  u_port0/bank_request[155] to u_bank7/req0_data[155] (787.5 um; +33.8 ps in top-47)

The first is a collection gate left driving a long wire with no repeater:
the slew repair on the global routes is out of the flow since top-42, so a
wire that the third route makes longer keeps the placement's drive. The
request hop has the same length as in top-47 and lost 84 ps, so the cause
lies in the route's detours.

The run was not routed, since it missed the 50 ps rule at the last global
route. The move of the enable gates is kept in the flow, because it does
what top-47's change meant to do and took every enable path off the list at
the second global route.
