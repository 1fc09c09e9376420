top-40: conflict counters west of the arbiter, drop repeaters
=============================================================

top-40 is top-38 with the conflict counters together in one region west of
the return arbiter (x 348.9 to 408.9 um, 256 flops; commit 4c29f51) and
with top-39's drop repeaters (92f4aa5: 335 of the 5,683 lane repeaters),
judged at the second global route in a build folder of its own. The clock
change of top-38 (58a44a3) is in it.

.. code-block:: text

                       top-37                     top-40
   3_place  setup      +86.5 ps, hold +3.4 ps     +89.2 ps, hold +3.4 ps
   4_cts    setup      +33.6 ps, hold +10.0 ps    +71.5 ps, hold +9.8 ps
            spread     20.4 ps                    18.7 ps (135 delay buffers)
   5_1_grt  overflow   0                          33
            setup/hold -76.8 / -37.2 ps           -371.4 / -237.2 ps
   5_2      setup/hold -103.6 / +10.0 ps          -126.7 / -4.0 ps
   5_3_grt  overflow   0                          34 (M2 13, M4 7, M6 13, M7 1)
            setup/hold -22.6 / +5.0 ps            -80.0 / +9.4 ps, TNS -0.66 ns
            branches   83.4 ps apart              101.9 ps apart (602.3 ps at
                                                  clk_local_channel_3, 500.4 at bank 7)

The worst path after stage 5_3 is port 2's request to bank 0 over 1,213 um
of wire where the lane is about 460 um long, a detour of the global route
with overflow; then bank 6's conflict pulse to its counter 315 um away
(-57.4 ps over 517 um of wire). After stage 5_2 the worst were the core
reset's paths from u_reset_ctrl at the west end to the reset pipes at the
east end (-126.7 ps over 982 um).

Judgement: not routed (overflow, and setup more than 50 ps short). Three
things are learned:

- A counter within about 300 um of the bank still misses on the global
  routes, since the conflict output leaves the bank 426 ps after its
  clock. The conflict pulse wants a register of its own at the top near
  the bank (an RTL change, which the freeze allows with this report as its
  reason), not a placement.
- The channel clock buffers and feed buffers of 58a44a3 spread the routed
  branches more than top-37's tree (101.9 and 102.5 ps in top-40 and
  top-38 against 83.4 ps), the channel and south branches being the
  slowest. The tree of top-37 with the ECO's trim stays the better one, and
  its clock slew misses want a fix inside the tree's leaf clusters instead.
- The drop repeaters were placed (335), but their effect on slew is not
  measured until a route.

Stage times: 102, 759, 457, 550, 334 and 551 s, four threads.
