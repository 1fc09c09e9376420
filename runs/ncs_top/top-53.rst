top-53: make signoff of main at 4525a9c, top-52's flow
======================================================

``make signoff THREADS=8`` ran on a fresh clone of commit 4525a9c with an
empty build folder, on a new machine. Its runs are bank-21 and top-53.
The bank flow took 35.0 minutes and the top flow 127.6 (release 1.0: 22.2
and 101.5 on the previous machine). The bank gave bank-18's figures again
and SIGNOFF PASS, and the top gave top-52's figures at every stage (-40.8
ps at the third global route, 19 router markers, -38.2 ps after the
threshold ECO), so both flows repeat at their pinned thread counts on this
machine too. This is the first whole sign-off of top-52's layout.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 735 pins over; worst place12718/A 0.5624 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.038185 ns, u_bank7/rsp_valid to g_port_return[0].g_half[1].u_station.station_data[54]$_DFF_P_/D; 21 of 16028 endpoints miss, by 0.3302 ns in all
   OPEN  lvs          6 of 7 items passed
         fail shorts: 2 shorts: VDD to _04478_ to g_port_return[0].g_half[0].u_station.rsp_data[303] to ..., VSS to _01529_ to _03612_ to net12031
   PASS  ir           drop/VDD 1.8483 % (at most 2), drop/VSS 1.6311 %
   PASS  clocks       port skew 0.0209 ns at FF (at most 0.04717); clock slew 57.2 ps at TT (at most 60)
   OPEN  routing      4 of 10 items passed: 19 markers, 11 of them M3 shorts with the supply nets
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       19 of 20 items passed
         fail setup_slack_ns: -0.038185, recorded as -0.080485 (within 0.0189)
   SIGNOFF FAIL ncs_top (not signed off): 25 passed; failed: record; open: routing, lvs, slack, electrical

.. code-block:: text

                          release 1.0 (top-47)     top-53 (top-52's layout)
   setup at SS            -80.5 ps, 33 endpoints   -38.2 ps, 21 endpoints
   TNS                    -0.43 ns                 -0.33 ns
   hold at FF             -5.5 ps, 8 endpoints     met (+1.6 ps)
   slew at SS             687 pins                 735 pins
   capacitance            1 pin                    none
   lvs shorts             2                        2
   router markers         13                       19
   IR drop VDD / VSS      1.77% / 1.63%            1.85% / 1.63%
   flat timing, setup SS  -92.2 ps                 -49.9 ps, 71 endpoints, TNS -0.83 ns
   flat timing, hold FF   -3.8 ps                  met (+4.8 ps)
   bank port bits over    17                       10, in 5 of 8 banks

Record failed only because setup improved on the recorded figure. The
markers stand in the station rows (y 130 to 134 um) at port 0's own
station (x 132 um), at port 1's (x 305 to 348 um) and east of port 2's
(x 597 to 650 um), and one at x 456 um, y 139 um. The nets ``_03612_`` and ``net12031`` of the second short are
among the stations' select nets with 32 to 92 collection gates each
(top-54). ``make scan-sim``, ``make reset-sim`` and ``make targets`` (13 of
13, SLVT 5.3% of the top's cells) pass. ``make handoff`` was the last step
of the run.
