top-32: resizing after the second global route, and a threshold ECO
===================================================================

top-32 started from top-31's database after stage 5_3 (the second global
route) and tried two ways to win back the setup slack that the second
global route and the detailed routes lose. Threads: 4, and 8 for the
detailed router. Both parts ran in a build folder of their own.

Resizing on the second global routes
------------------------------------

Stage 5_4 (commit 596d57e) resized cells and swapped thresholds inside an
incremental route of stage 5_3's guides, with no new repeaters, then
repaired hold:

.. code-block:: text

   worst slack max -430.0
   [INFO RSZ-0051] Resized 6774 instances: 3203 up, 4 up match, 0 down, 3567 VT
   [INFO RSZ-0043] Swapped pins on 93 instances.
   worst slack max -255.9
   [INFO RSZ-0032] Inserted 357 hold buffers.
   flow setup wns  -302.4 tns  -34996.7 ps
   flow hold  wns     5.1 tns       0.0 ps

The detailed router's first pass on these guides went the way of top-29's,
whose guides also came from incremental routes:

.. code-block:: text

                      top-31 (stage 5_3)    top-32 (stage 5_4)
   Completing 30%     6,270                 34,612
   Completing 40%     10,897                44,557
   Completing 50%     17,617                64,122
   Completing 60%     17,621                64,126

Resizing moves cells and changes pins, and every net that touches them is
routed again in the incremental route with one round of rip-up. The run was
stopped at 60% of the first pass, and stage 5_4 was taken out of the flow
again (commit faa5c82). Setup slack won before the second global route is
given back by it, and slack won after it costs the router more than it
gains. What is left is an ECO that needs no new routes.

Threshold ECO on the routed database
------------------------------------

ASAP7's cells of the three thresholds have the same outline and pins, so a
swap changes no route. Stage 5_5 (commits e906f5b and 9072f9b) extracts the
routed database, swaps the cells of every failing setup path one threshold
faster, in rounds, and then swaps cells on failing hold paths one threshold
slower where no setup path with less than 60 ps of slack passes through
them. repair_timing with only threshold moves crashed on the extracted
parasitics (signal 11 in its first pass), and the pin property
``slack_max`` crashed the session on hold paths, so both are done by the
stage's own loop. The swaps are written to a list and applied in a second
session to the routed database as the router left it, because extraction
changes the database.

.. code-block:: text

   eco: start setup -557.8 ps, hold -12.7 ps
   eco: round 1, 6027 swaps, 0 undone, setup -416.5 ps, hold -12.7 ps
   eco: round 2, 1966 swaps, 0 undone, setup -371.6 ps, hold -12.7 ps
   eco: round 3, 136 swaps, 0 undone, setup -371.6 ps, hold -12.7 ps
   eco: hold round 1, 38 swaps, 0 undone, setup -371.6 ps, hold -12.7 ps
   eco: 6383 threshold swaps

On top-31's routes the stage took 103 s. After the third round the worst
path has no slower cell left; the 38 hold swaps did not move the worst hold
path, whose cells are all on setup paths with less than 60 ps to spare or
are already of the slowest threshold.

Figures
-------

.. code-block:: text

                       top-31            top-32 (top-31 + ECO)
   setup (extracted)   -557.8 ps         -371.6 ps
   setup TNS           -266.7 ns         -108.1 ns
   hold (extracted)    -12.7 ps          -12.7 ps
   cells               39,344            39,344
   SLVT of the top     6.9%              20.6%
   router markers      323               323 (same routes)

Sign-off
--------

``signoff run signoff/ncs_top.toml -j 7`` ran whole on top-32, every check
in both modes at every corner in one run (2,105 s for drc, the last):

.. code-block:: text

   SIGNOFF OPEN ncs_top (not signed off): 22 passed; open: routing, ir, drc,
   lvs, slack, clocks, electrical, record

.. code-block:: text

                             top-31                    top-32
   setup SS (func)           -0.558 ns, 1,929 ends     -0.372 ns, 1,145 ends
   setup TT / FF (func)      -0.309 / -0.143 ns        -0.190 / -0.074 ns
   hold FF                   -0.013 ns                 -0.013 ns, 12 ends
   slew over 0.32 ns, SS     1,651 pins                1,452 pins
   port skew, SS             0.065 ns                  0.066 ns
   IR drop VDD / VSS         6.26% / 5.23%             6.48% / 5.52%
   power                     214.8 mW                  216.7 mW
   lvs shorts                71                        71
   drc rules failing         5 (M6.W.2 293)            5 (M6.W.2 293)

The run used the shift SDC as it stood before commit 3f6c545, so its shift
mode still shows the reset bound (-0.590 ns) and scan_out[0] hold
(-0.060 ns at SS) that the commit corrects. The swaps raise the power by
1.9 mW, mostly in SLVT leakage, and with it the drop. Mutants, which had not
run on top-31, passed here.

Flat timing (``make flat-timing`` on top-32's final database): setup
-403.4 ps at SS and hold -13.0 ps at FF in the functional mode, 3,438 bank
port bits over budget (top-31: -590.2 ps, -13.0 ps, 3,693). With the shift
SDC of commit 3f6c545 the shift mode's setup is +52.5 ps at SS and its hold
-5.8 ps at FF.
