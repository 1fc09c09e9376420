top-14: congestion after placement
==================================

The placement stage now ends with a global route of two rip-up rounds,
whose report is drawn over the placement (``3_place_congestion.png``). The
placement itself is that of top-13, to the picosecond.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 38.6%
     - 36698
   * - M3
     - 16.6%
     - 144
   * - M4
     - 45.2%
     - 95281
   * - M5
     - 9.9%
     - 119
   * - M6
     - 39.6%
     - 162605
   * - M7
     - 7.4%
     - 407

Of the 43,322 overflow counted over congested cells of the router's grid,
36,867 lie over the banks, between y = 80 and 125 um and x = 150 and 700 um:
the east-west buses of the plan, on M6 over the upper third of the banks,
thickest at the centre of the strip, where all four ports' request and
collection buses cross. The band adds 6,038, the channels 251, and vertical
overflow is 166 in all. The lower two thirds of the banks' M6 carry almost
nothing, so the wires are there to be spread, and the plan's count of about
2,300 tracks for 1,330 wires is not contradicted. A route with the default
50 rounds had not finished after 30 minutes (round 12) and was stopped.

The router gives a cell of its grid over a bank a horizontal capacity of 4,
while M6 alone has about 9 tracks in its 0.57 um. Where the other half goes
(the M8 straps' via stacks down to the banks' M5 pins are one candidate) was
not found.

This is for the routing stage: a layer assignment that pushes the long
buses down over the whole height of the banks, or a bigger rip-up budget,
and a look at the straps' stacks over the banks.

top-15
------

top-13 and top-14 put the tap buffers back on the trunk's row after the tree
was built, but left them where the builder had moved them along it. top-15
puts them back at their own places on the trunk too. After the tree, setup
is -151.9 ps (TNS -15.5 ns, was -149.0 ps and -13.6 ns), hold -131.0 ps, and
the registers' clock arrives from 341 to 695 ps at SS. The placement is
unchanged.
