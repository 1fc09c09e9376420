top-10 and top-11: a first clock tree
=====================================

The first clock stage gave the whole strip to the stock tree builder, with
the banks' clock pins on the net like any sink. The builder made a macro
tree for the banks and the 26 clock gates and a register tree for the 1568
ungated registers, then balanced the two with 370 delay buffers. The
registers ended at up to 1464 ps of latency and the banks' pins at 461 ps.
With the banks' pins taken off the net the gates alone still formed the
macro tree, and balancing took 589 delay buffers for a mean register latency
of 905 ps, with 625 ps of skew left. Larger buffers, clusters of 30 within
100 um and ``-balance_levels`` made it worse (1007 ps mean, 735 ps skew), and
``-no_insertion_delay`` left 677 ps of skew. These runs were stopped in
timing repair and are counted as top-10.

Trunk and taps
--------------

top-11 builds the tree of the plan. ``clk`` enters at the north centre and a
trunk of BUFx24 in the band's middle rows branches three times, each time
into two equal halves, to one tap over each bank. Every register and clock
gate goes to the tap of its eighth of the core, and the stock builder grows a
local tree under each tap, under each clock gate and on ``reg_clk`` only
(``-clk_nets``). Each bank's clock pin is hung on its own tap after that, so
that its registers see the clock one bank insertion delay later.

Two traps on the way: the builder does not find nets whose names hold
escaped brackets in ``-clk_nets`` (``CTS-0056``), so the gated clock nets are
renamed first, and it moves each tap buffer to the middle of its sinks, which
put two of them over a bank; the taps are moved back onto the trunk.

This run also took the bank's views from its tree database, which the bank's
stages now give the top once there is one. Its clock pin is 4.5 fF (240 fF
on the placed bank) and its views carry 85 to 158 ps of insertion.

.. list-table::
   :header-rows: 1

   * - SS
     - stock tree, top-10
     - trunk, top-11
   * - delay buffers
     - 589
     - 0
   * - mean register latency (ps)
     - 905
     - 483
   * - register latency, least to most (ps)
     - 460 to 1085
     - 344 to 684
   * - bank clock pins (ps)
     - 746 to 748
     - 310 to 322

The banks' pins arrive 161 to 173 ps before the registers' mean, about one
bank insertion delay, as the plan wants.

Placement on the tree views
---------------------------

With the same settings as top-09, placement on the bank's tree views ended
at -17.9 ps (TNS -46.8 ps, 6 endpoints), against +86.1 ps on the placed
bank's views. The failing paths are all collection hops into the output
registers of ports 0 and 3. The worst, from station 0 to
``u_port0/rsp_data[93]``, spans 100 um between its ends but runs over 906 um
of wire in 12 stages::

     70.8   station_select[0] clock to output
    380.7   select fanout: INVx4, then BUFx6f, BUFx6f, BUFx3, BUFx3 (28 fF, 31 loads)
    110.1   AO22x1, AO221x1 of the collection bus
    129.3   OR3x1 into 17.1 fF, slew 195 ps
    216.3   BUFx6f, BUFx6f, BUFx5 back to port 0
    -17.9   slack

Each port's collection bus is a balanced AND-OR tree over all eight
stations, so its upper gates stand near the middle of the strip, and even
the station under the port reaches it through them. A tree that joins the
stations in order towards their port would give the near stations a short
path. That is an RTL change, as is a register stage on the bus, which would
take an uncontended read to the limit of 9 cycles. Rerun with
unchanged inputs, the stage gave the same result to the picosecond.

What is left
------------

The gated branches are not balanced against each other. The latest
registers are the request stations' (``u_port0/bank_request``, 684 ps):
their gate drives 164 registers spread over the port's 206 um, a subtree of
313 ps, while a return station's payload sits in one 97 um row. After the
tree, without timing repair, setup misses by 110.5 ps (TNS -10.2 ns) and
hold by 141.1 ps at the fast corner. The worst paths are a port's
``req_valid`` into an input buffer's clock gate, whose clock pin is early by
its subtree (-110.5 ps), and the broadcast hop from the late request
station of port 0 to bank 7 (-85 ps). Timing repair waits for a tree whose
gated branches are balanced: delay at the inputs of the shallow gates, or a
gate per bank group for the request stations.
