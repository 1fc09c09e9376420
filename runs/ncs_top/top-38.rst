top-38: conflict counters over their banks, channel clock buffers
=================================================================

top-38 is top-37 with three changes, judged at the second global route
(commits 9807b4a, 88da2a8 and 58a44a3, in a build folder of its own beside
top-37's sign-off; bank-18's views):

- each bank's conflict counter flops in a region of the band over its bank
  (top-37's worst path: bank 7's conflict pulse to the register core at the
  west end, -93.4 ps);
- the lane nets named apart from their repeaters;
- the clock tree gives registers in the channels and at the strip's ends
  local buffers among them, and hangs every local buffer below the band on
  a feed buffer beside its tap (top-37's clock slew misses).

.. code-block:: text

                       top-37                     top-38
   3_place  setup      +86.5 ps, hold +3.4 ps     +83.1 ps, hold +3.4 ps
   4_cts    setup      +33.6 ps, hold +10.0 ps    +53.1 ps, hold +8.8 ps
            spread     20.4 ps (99 delay bufs)    41.9 ps (129 delay buffers)
   5_1_grt  setup/hold -76.8 / -37.2 ps           -317.4 / -17.4 ps
   5_2      setup/hold -103.6 / +10.0 ps          -41.8 / +6.9 ps
   5_3_grt  overflow   0                          10 (M6 9, M7 1)
            setup/hold -22.6 / +5.0 ps            -129.2 / +10.0 ps, TNS -1.31 ns
            branches   83.4 ps apart              102.5 ps apart

The worst paths after stage 5_3 are the register read: from
u_reg_block.status_word (266, 136 um) to u_reg_block.xfer_read_data (242,
132 um) over 928.6 um of wire in 18 stages. The read's select reaches the
counters' multiplexer cells, which the placer spread out toward the eight
counters, and the data comes back: the conflict path was moved, not
removed. Next come the collection hops to the centre stations (-75.7 ps,
bank 0 to port 3's west station) and port 0's request to bank 7 (-57.5 ps).

The clock: the feed buffers made the south branches the slowest (606.0 ps
on the routes), and the tree stage's balance then gave five banks one delay
buffer each, whose wire down to the bank pin made it a 43 ps step instead
of 21 ps, so the banks overshot (spread 41.9 ps after the tree).

Judgement: not routed. Run top-40 keeps the counters together west of the
return arbiter (commit 4c29f51), within about 450 um of every bank and near
the register block. The clock change is kept there, to be judged with its
routes and the ECO's trim; its balance step for the banks is to be measured
on its own. Run top-39 (drop repeaters on the deep lanes, 92f4aa5) was
stopped after its tree stage, since it carried the same counter regions:
placed +98.9 ps, +64.3 ps and hold +9.9 ps after the tree, 5,683 lane
repeaters of which 335 drop repeaters (its row in runs.csv points here).

Stage times: 86, 800, 407, 578, 384 and 707 s, four threads, beside other
runs.
