top-12 and top-13: the routed bank, and one balance that failed
================================================================

Once the bank was routed, its views were taken from the routed database
with the bank flow's extracted parasitics, where top-11 had estimated them
from the bank's placement. The bank's clock pin rose from 4.5 to 8.8 fF and
its insertion from 85 to 158 ps to 110 to 209 ps.

top-12 tried to balance the gated branches of the tree. After the local
trees were built, each branch (a clock gate, or the ungated registers of a
tap) was measured, and a chain of BUFx2 was inserted at its input, in three
passes, to bring it to the latest branch. It went the wrong way: 363 delay
buffers, a mean register latency of 986 ps and 676 ps of skew, because most
clock gates hang below their tap's local tree, so the chain that delayed a
tap's registers delayed its gates as well, and the latest branch moved
further out in every pass. The balance was taken out again. A working one
has to delay the registers of a tap below the last buffer that they share
with a gate, or give the gates a tree of their own.

top-13 is the flow as it stands: the trunk and taps of top-11, on the routed
bank's views.

.. list-table::
   :header-rows: 1

   * - SS unless noted
     - top-11
     - top-12
     - top-13
   * - placed setup WNS, ideal clocks (ps)
     - -17.9
     - -35.9
     - -35.9
   * - placed setup TNS (ps)
     - -46.8
     - -52.2
     - -52.2
   * - register latency, least to most (ps)
     - 344 to 684
     - 731 to 1407
     - 332 to 684
   * - setup WNS after the tree (ps)
     - -110.5
     - -417.9
     - -149.0
   * - setup TNS after the tree (ps)
     - -10207.7
     - -248304.3
     - -13591.9
   * - hold WNS after the tree (ps, FF)
     - -141.1
     - -210.7
     - -131.0

The placed top now misses by 35.9 ps at worst, on the collection hop from
station 7 to tile port 2's output register (10 stages, 825 um of wire),
and by 52.2 ps in all. After the tree the worst paths start at the late
branches: station 3's select register (555 ps) into port 3's output register
(-149.0 ps), and the bank's ``ret_valid`` pins into the return arbiter
(-105.1 ps), whose own registers hang on a late gated branch.

Not checked
-----------

The trunk's first branch drives 220 um of wire with a 237 ps slew at its far
end, which is within the clock's limit here but was not held to the 60 ps of
sign-off's clock-pin rule, which applies at the registers. No timing repair
runs after the tree.
