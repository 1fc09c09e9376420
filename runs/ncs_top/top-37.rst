top-37: request lanes, to the second global route
=================================================

top-37 is top-36 with the request repeaters placed by plan (commit
b503790, on bank-18's views rebuilt from an empty build folder). Every
request net has an M6 track of its own between the M8 supply pairs and one
BUFx6f in each channel that it crosses, at the lane's height, FIRM and
do-not-touch (flow/ncs_top/lanes.tcl, reports/3_place.lanes):

.. code-block:: text

   688 request nets on 688 of 1004 clear M6 tracks, y 12.880 to 123.152 um
   5348 repeaters (BUFx6f_ASAP7_75t_L)

Two starts failed and were fixed before this run: the placer's own timing
repair stopped on scan_en's net (RSZ-2008, wire step options empty), and the
repeaters' supply pins stayed open because global_connect passes over
do-not-touch cells (10,696 open pins at the tree stage).

.. code-block:: text

                       top-36                  top-37
   3_place  setup      +86.8 ps                +86.5 ps, hold +3.4 ps
            request    +169.3 ps (repaired)    +105.4 ps (port 2 to bank 0, lanes)
   4_cts    setup      +56.1 ps                +33.6 ps, hold +10.0 ps
   5_1_grt  overflow   86                      0
            setup/hold -680.9 / -154.1 ps      -76.8 / -37.2 ps
   5_2      setup/hold -274.4 / +10.0 ps       -103.6 / +10.0 ps
   5_3_grt  overflow   119                     0
            setup/hold -330.5 / -10.5 ps       -22.6 / +5.0 ps, TNS -156.1 ps

The worst path after stage 5_3 is no longer a request hop::

    -22.6  1352.9  9  571.9  180.4  u_bank1/clk (174 127)  u_port3/g_credit[1].credits[2]

The run meets the rule for a detailed route (no overflow, setup within
about 50 ps). The stage times were 651, 343, 414, 375 and 503 s.

Rebuilt and routed
------------------

The machine was replaced before the detailed route, so top-37 was built
again from an empty build folder on the same commit, after the bank
(`make handoff-bank THREADS=8`, the same figures as bank-18, and SIGNOFF
PASS again). Every stage to 5_3 gave the same figures as above (stage
times 730, 483, 464, 427 and 616 s, beside the bank's sign-off).

.. code-block:: text

   5_route  markers      17,534 after the first pass, 11 after the seventh (3,832 s)
   5_5_eco  clock trim   branches 52.5 -> 31.6 ps apart, 30 swaps (reports/5_5_clock.trim)
            swaps        311 for setup, 194 for hold, 535 in all
            setup/hold   -93.4 / -10.6 ps -> -93.4 / -7.8 ps (the stage's own timing)
   6_final  setup        -93.4 ps, TNS -2,785.4 ps (59 endpoints), hold +2.7 ps
            cells        33,431 (10,000 taps and end caps besides), area 5,334.6 um2,
                         SLVT 4.7%

top-36 for comparison: 1,612 markers, -304.6 ps, TNS -63.6 ns, hold -15.5 ps.

The ECO and the final stage are those of commit 823af9f. Three faults
showed on the way and were fixed in the flow before the figures above:

- The ECO's swap list kept the clock gates' escaped names, and the applying
  session read each line as a Tcl list, so it could not find them (fixed in
  a151b88).
- The lane nets had their repeaters' names, and the SPEF reader then left
  every lane repeater's input without parasitics (5,348 partially
  unannotated drivers). Annotated, the first final had the request hops at
  -30.3 ps (port 3 to bank 0) and -25.1 ps (port 0 to bank 7). The ECO now
  renames such nets before extraction (8c7e2ab); the lanes name their nets
  apart from the start (88da2a8, from top-38).
- replace_cell refuses a do-not-touch cell, so the ECO lifts a lane
  repeater's mark for its swap only (823af9f). The swaps then took 120 lane
  repeaters to SLVT, and the request hops are met.

The setup misses left at the final stage, grouped by start and end:

.. code-block:: text

   endpoints   worst   from -> to
       32     -93.4   u_bank7/conflict -> u_reg_core.conflict_count[7]
       24     -14.4   u_bank6/conflict -> u_reg_core.conflict_count[6]
        1     -10.7   u_bank0/rsp_valid -> port 3 west station's clock gate enable
        1      -2.9   u_bank7/ret_valid -> u_return_arbiter port 0 priority mask
        1      -0.7   u_bank6/credit -> u_port0 credit counter

The conflict counters sit in the register core at the west end, and bank
7's pulse leaves the bank 426 ps after its clock, so the cells on that path
were already SLVT and no swap could help. Top-38 places each bank's counter
over its bank (9807b4a).

The report of cells by kind counts the 5,348 lane repeaters with the
synthesized cells (23,692 against 18,756 synthesized), since it knows no
prefix for them; the other kinds: clock tree 1,164, hold 3,355, setup 116,
slew and long wires 3,441, port buffers 1,665.

Whole sign-off
--------------

`signoff run signoff/ncs_top.toml -j 11 --record` on this final database
(the first start, on the database whose lane inputs had no parasitics, was
stopped). 22 checks passed; the verdict was SIGNOFF FAIL only because the
pending row of drc had nothing left to fail (removed since). Figures in
runs/signoff.csv, open rows in signoff/pending.

.. code-block:: text

   slack       setup -93.4 ps at SS (59 endpoints, the conflict counters), hold met at
               every corner (+2.9 ps)                      top-33: -367 / -44.6 ps
   clocks      port-register skew 0.0479 ns against 0.0472 at FF (5 of 2,261), met
               at SS and TT; clock slew over 60 ps at TT on 37 pins, 167.6 ps at worst
                                                           top-33: 0.089 ns, 62 pins
   electrical  795 pins over the slew limit at SS, 0.545 ns at worst   top-33: 1,365
   ir          3.47% on VDD against 2%                     top-33: 3.52%
   lvs         4 shorts                                    top-33: 69
   routing     11 markers                                  top-33: 335
   drc         passed (the deck's windows); M7.W.3 and the V6 markers of top-33 gone

The port-register skew and most of the clock slew come from leaf nets of the
band's tree that also reach registers low in the channels (one 129 um tall,
at u_edge_reset), and from the tap's net reaching 135 um down to the south
local buffer. The slew misses are the first lane repeaters of ports 1 and 2,
driven by the station's flop down the channel, and the collection's AND-OR
inputs. Runs top-38 (counters, clock) and top-39 (with drop repeaters)
take these up.

Checks of the project on the same databases: `make targets` 13 of 13,
`make scan-sim` PASS (eight chains, 5,301 to 5,883 flops), `make flat-timing`
FAIL: setup -103.8 ps at SS on the same conflict path (170 endpoints), hold
met, 1,403 bank port bits over their budgets, nearly all request inputs of
the far banks.
