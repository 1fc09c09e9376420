bank-05 and bank-06: port buffers under their pins
===================================================

After bank-04 the worst paths after the tree ran from ``req*_valid`` to the
enable of a queue entry's clock gate. On ``req3_valid`` most of the time went
into the port itself::

      577.6  836.2 ^ input external delay
       70.7  906.8 ^ req3_valid (in)
       27.3  934.1 ^ input660/Y (BUFx12f_ASAP7_75t_SL)
       33.7  968.4 ^ g_queue[3].u_queue/_3123_/Y (AND3x4_ASAP7_75t_SL)
      -67.0  956.2   library setup time
      -18.0   slack (VIOLATED)

Cause
-----

Timing-driven placement had pulled the port buffer to its loads, 68 um south
of the pin (``req3_valid`` at y = 117 um, ``input660`` at y = 49 um). The
long wire was then left to the outside driver of the budget, a
``BUFx2_ASAP7_75t_R`` by the specification, which took 71 ps with a 133 ps
slew. The budgets already pay for the wire up to the pin, so the bank must
drive its own wires from there.

The clock gate itself leaves little room on this path. Its clock pin is
reached about 150 ps before the mean arrival of the registers, which the
input budget counts from, because it sits at the root of its own subtree, and
its setup time at the slow corner is 67 to 69 ps.

Fix
---

After global placement and stitching, each port buffer is moved under its pin
and the placement legalized before repair. Detailed placement moved cells by
0.4 um on average and 3.3 um at most.

.. list-table::
   :header-rows: 1

   * - after the tree
     - bank-04
     - bank-05
   * - ``req*_valid`` port delay (ps)
     - 70.7
     - 4.4
   * - setup WNS (ps, slow)
     - -18.0
     - -5.7
   * - setup TNS (ps)
     - -114.0
     - -47.0
   * - hold WNS (ps, fast)
     - +6.2
     - +9.0
   * - placed WNS, ideal clocks (ps)
     - +28.9
     - +28.0

bank-06 doubled the sink clusters of the tree (20 to 40), to take a level out
of the clock gates' subtrees and with it some of their early clock. The tree
builder gave the same depth of three levels under every gate and the same
result to the picosecond, so the setting went back to 20. The depth follows
from the tree's own topology, not from the clustering.

What is left
------------

Twelve clock gate enables still miss by up to 5.7 ps after this first tree.
The path is the RTL's: each entry's gate takes ``write && write_slot[i] &&
rst_n`` straight from the port, and after the tree the gate's clock is early
by the depth of its subtree. The flow's remaining levers are a stronger or
replicated input buffer on the four ``req*_valid`` ports and a shallower tree
under each gate. Neither was tried yet.
