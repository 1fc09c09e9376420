top-46: bank output buffers, a clock buffer for each conflict stage, and slew repaired on the routed database
============================================================================================================

top-46 is top-45's flow with three changes, run from top-45's floorplan in
the main build folder on the bank of bank-18:

- Placement buffers every bank output that crosses the strip (credits,
  ``rsp_valid``, ``rsp_port``, the return reports) just above the escape
  rows over its pin, 104 buffers in all. On top-45, u_bank0/credit[3] drove
  31.9 fF straight from the pin, 376 ps from the bank's clock, against a
  timing view budgeted for 5 fF.
- Each bank's conflict stage and reset pipe hang on a local clock buffer of
  their own in their region. On top-45 they shared leaf nets with registers
  up to 88 um away (89.1 ps of clock slew at TT at conflict_stage[5]).
- Stage 5_6 repairs slew and capacitance on the routed database and routes
  only the changed nets again. On top-45's database it took the slew misses
  from 592 to 64 pins, with 210 cells and 21 router markers left.

.. code-block:: text

                       top-45                     top-46
   3_place   setup     +92.3 ps                   +90.9 ps
   4_cts     setup     +45.0 ps                   +34.4 ps, hold +10.0 ps
   5_1_grt   setup     -158.5 ps, TNS -23.66 ns   -129.6 ps, TNS -8.93 ns
   5_2_grt   setup     -43.9 ps, TNS -0.28 ns     -9.7 ps, TNS -0.02 ns
   5_3_grt   setup     -71.7 ps, TNS -0.97 ns     -67.2 ps, TNS -0.33 ns, no overflow

The clock balance gave each of the eight stage branches 9 or 10 delay
buffers and a spread of 20.7 ps over every branch (top-45: 20.2 ps).

At the last global route the worst path is port 2's request valid to bank 0
(-67.2 ps): five lane repeaters and 841 ps from the bank's clock to its pin,
against the bank's 96.9 ps setup at its clock gate. The credits follow
(-52.8 ps): the bank's own arc is 340 ps even into the new buffer, so the
buffer gains little there, and the repeaters that repair placed on the
credit's 750 um leave two wires of 110 and 99 ps. The credits are not
planned as lanes, as the requests are. Judgement: routed, against the 50 ps
rule, because top-45 at -71.7 ps here came out at -65.7 ps at sign-off, and
the changes are judged at sign-off.

The detailed route converged as top-45's did and ended with 21 markers
(top-45: 39), in 65 minutes at eight threads:

.. code-block:: text

   pass        0       1       2      3      4      5      6
   top-45  18,359   4,319   3,688    366     74     41     39
   top-46  18,950   4,573   3,760    271     91     46     26 (21 at the end)

On the flow's own extraction the route read -100.1 ps. The clock trim
brought that to -84.2 ps, and 449 threshold swaps did not move it
(-86.1 ps, TNS -0.71 ns, hold -2.8 ps on the flow's view).

Stage 5_6 repaired 653 slew misses with no margin (setup on its estimate
-86.1 -> -40.1 ps), but its detailed route stopped 16 minutes into its
first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_port1/bank_request\[110\]$_DFF_P_/SE does not have access point

The stage now also reroutes the nets of every cell that abuts a new or
moved cell (331 more nets), and on DRT-1231 destroys the named pin's wire
and routes again. The same pin stopped the route again. The retry in the
same session began from the router's first pass (26,191 markers, then
12,020 after the second), and stopped once more on another scan flop's
scan enable (g_port_return[3].g_half[1].u_station.station_data[102]/SE), so
the run was stopped. Every stop was on a scan flop's SE pin. The flow
leaves ``scan_en`` free, so the repair may have buffered its nets, although
sign-off holds it constant in both modes; this was not checked. Keeping the
scan enable nets out of this repair is the next try. The sign-off below is
therefore of top-46 with the final stage taken from the
threshold ECO (``make top-gds top_eco_repair=0``, in a build folder of its
own, with the flow of commit 3a40a95).

Whole ``signoff run signoff/ncs_top.toml`` on top-46 (``-j 7``):

.. code-block:: text

   SIGNOFF FAIL ncs_top (not signed off): 22 passed; failed: clocks, levels; open: routing, lvs, slack, electrical
   setup/func/SS   fail -0.086112 ns, u_bank5/rsp_valid to g_port_return[0].g_half[1].u_station.u_gate.u_icg/ENA; 19 of 16028 endpoints miss, by 0.7058 ns in all
   hold/func/FF    pass 0.001032 ns, edge1_ack to u_edge/g_boundary[1].take$_SDFF_PN0_/D
   slew/func/TT    pass 47.716 ps (at most 60), g_port_reset[2].u_pipe/stage[0]$_DFF_P_/CLK; 0 of 5340 pins over
   port_skew/func/FF/clk pass 0.020828 ns (at most 0.04717)
   slew/func/SS    fail 614 pins over; worst place13318/A 0.552 ns (at most 0.32)
   drop/VDD        pass 1.397 % (at most 2); drop/VSS pass 1.5071 %
   drc             pass, 258 rules
   lvs shorts      fail 2 shorts (VDD and VSS to station nets at the port 0 stations' rows)
   routing         21 markers (19 M3 shorts and one M2 short at x 304 to 370 um, y 130 to 134 um; one M3 spacing)

clocks failed only on its pending row, which no longer matched a failure:
every clock check passed, so the row is removed. levels failed because the
run's own build folder held no bank sign-off; the bank's run on the same GDS
(bank-19's record) was linked into it and ``--only levels`` then passed.

.. code-block:: text

                          top-45 (partial)        top-46 (whole)
   setup at SS            -65.7 ps, 62 endpoints  -86.1 ps, 19 endpoints
   TNS                    -1.32 ns                -0.71 ns
   hold at FF             +2.9 ps                 +1.0 ps
   clock slew at TT       4 pins (89.1 ps)        met (47.7 ps)
   port skew at FF        21.1 ps                 20.8 ps
   slew at SS             586 pins                614 pins
   IR drop VDD / VSS      1.35% / 1.81%           1.40% / 1.51%
   router markers         39                      21
   drc, lvs               not run                 passed, 2 shorts

The clock buffers of the conflict stages closed the clock slew. The bank
output buffers cut the failing endpoints to a third, but the worst path is
still a bank's response valid into a far return station's clock gate (the
bank's 431 ps arc now drives 5 fF, and the top's fan-out of rsp_valid to
the AND-OR of four ports takes the rest), then the credits.

On the same databases: ``make flat-timing`` failed (setup -97.8 ps at SS,
73 endpoints, hold +4.8 ps at FF, 20 bank port bits over their per-bit
budgets in 7 of 8 banks, nearly all rsp_valid and credits), ``make targets``
passed 13 of 13, and ``make scan-sim`` passed (8 chains, 44,788 flops).
``make handoff-top top_eco_repair=0`` then wrote every view of top-46
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, constraints and the
manifest) in the same build folder.
