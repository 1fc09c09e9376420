top-57: a fanout limit for the stations' select nets, routed
============================================================

On top-53's last global route 244 of the 303 slew pins lie on four select
nets of the return stations, each driving 32 to 92 collection gates
(top-54). top-57 is top-56's flow with a fanout limit of 24 in the flow's
slew repairs (placement and the second global route), set in the flow
only and not in the sign-off constraints. It ran from top-55's floorplan
through GDS, with the flow of the commit that adds this record.

.. code-block:: text

                          top-53                   top-57
   3_place  repair        338 buffers              1,173 buffers in 333 nets (175 fanout misses)
            setup         +92.3 ps                 +85.8 ps
   4_cts    setup         +6.2 ps                  +16.0 ps
   5_1_grt  setup         -210.3 ps, TNS -37.4 ns  -82.8 ps, TNS -10.2 ns, slew pins 452 (1,392)
   5_2_grt  setup         -11.7 ps                 -16.5 ps
   5_3_grt  setup         -40.8 ps, TNS -0.58 ns   -44.6 ps, TNS -0.09 ns
            overflow      6,383                    0
            slew pins     303                      110
   route    markers       19 (70 min)              23 (72 min)
            setup         -60.9 ps                 -88.9 ps
   5_5_eco  setup         -38.2 ps                 -79.6 ps, TNS -1.65 ns

Every global route was the best of any run, and the route was started
within the 50 ps rule. The detailed route then lost 44 ps on bank 7's
response into the east stations of ports 0 and 1, whose wires run 600 to
690 um for a straight span of about 415 um. The worst path:

.. code-block:: text

   u_bank7/rsp_valid        852.5
   place13976/Y BUFx6f      906.2    fanout 4
   _08033_/Y AND3x4        1099.1    181 um of wire before it, 104 ps, slew 316 ps at its input
   fanout15138 ... fanout14979    1319.2    five buffers of the select tree
   _08304_/Y AO221x1       1462.1    35.5 fF, slew 303 ps
   station_data[28]/D      1579.1    required 1499.5, slack -79.6 ps

On top-53 the same decode-to-gate stretch took 221 ps (with a chain of six
single-fanout buffers from the setup repair), here 232 ps. The fanout limit
made the tree deeper without making it faster, and the decode gate stands
181 um from the bank's output buffer.

Whole ``signoff run signoff/ncs_top.toml`` of the final stage:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 342 pins over; worst g_port_return[2].g_half[0].u_station.station_data[15]$_DFF_P_/D 0.508 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.079605 ns, u_bank7/rsp_valid to g_port_return[1].g_half[1].u_station.station_data[28]$_DFF_P_/D; 85 of 16028 endpoints miss, by 1.648 ns in all
                      hold/func/FF: -0.000343 ns, u_edge/g_boundary[2].b_data[79]$_DFF_P_/QN to u_edge/data[355]$_DFF_P_/SI; 1 of 16029 endpoints miss
   OPEN  lvs          2 shorts: VDD to net12645 to net15017 to net15952, VSS to _00725_ to _04483_ to net14261
   FAIL  clocks       slew/func/TT: 78.424 ps (at most 60), g_port_return[1].g_half[0].u_station.station_valid$_SDFF_PN0_/CLK; 2 of 5340 pins over
   PASS  ir           drop/VDD 1.5943 %, drop/VSS 1.6861 % (at most 2)
   OPEN  routing      23 markers: 15 M3 shorts and 6 M3 spacings with the supply nets, 1 M6 short and 1 M6 spacing
   PASS  drc, levels, goals
   FAIL  record       cell_area_um2: 5301.7, recorded as 5152.4 (within 103)
   SIGNOFF FAIL ncs_top (not signed off): 24 passed; failed: clocks, record; open: routing, lvs, slack, electrical

.. code-block:: text

                          top-53                   top-57
   setup at SS            -38.2 ps, 21 endpoints   -79.6 ps, 85 endpoints
   TNS                    -0.33 ns                 -1.65 ns
   hold at FF             +1.6 ps                  -0.3 ps, 1 endpoint (a scan shift path)
   slew at SS             735 pins, 562 ps         342 pins, 508 ps
   clock slew at TT       57.2 ps                  78.4 ps, 2 pins
   lvs shorts             2                        2
   router markers         19                       23
   IR drop VDD / VSS      1.85% / 1.63%            1.59% / 1.69%

The fanout limit halves the slew pins and the far stations' move
shortens the straight hop, but neither shortens the select trees, and the
detailed route lengthened bank 7's collection more than the global route
had. A station's valid register now hangs on a clock net with 78 ps of
slew at TT. The shorts and markers moved but did not go away, so the
select nets were not their only cause. top-57 is not taken: main keeps
top-53's flow. Flat timing, targets and the scan simulation were not run
on top-57.
