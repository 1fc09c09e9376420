bank-07: supply rail under the pins
===================================

We added an estimate of the static drop to the placement stage: the power of
the slow corner at default activity, with each macro at the power that the
specification gives it, fed on the M5 straps. On the layout of bank-05 (at
0.7 V, typical corner) it read::

    Net              : VSS
    Worstcase IR drop: 2.17e-02 V
    Percentage drop  : 3.11 %

against 0.35% on VDD, and the limit of 1%.

Cause
-----

The floorplan had put the core one row below the north edge. The vias from the
straps down to the top rail (VSS) then met the M3 and M5 pins, and the grid
generator took them out::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (21.9000 um, 116.9050 um) for VSS

It did so under every strap within the pin span, from 21.9 to 65.1 um. The
rail was fed only from its ends, and since bank-05 its row holds the port
buffers.

Fix
---

The core now stands two rows below the north edge (the die grows from 117.18
to 117.45 um). No via is removed, and the top rail takes its vias from every
strap.

.. list-table::
   :header-rows: 1

   * - static drop
     - bank-05 (typical, 0.7 V)
     - bank-07 (slow, 0.63 V)
   * - VDD
     - 0.35%
     - 0.41%
   * - VSS
     - 3.11%
     - 0.33%

The estimate is not sign-off's, which uses the workload's activity at the
typical corner. It is kept in the stage report (``3_place.txt``) to watch the
grid.

The placed timing moved with the layout, from +28.0 to +40.2 ps. After the
tree, the macros' clock pins sat directly on register leaf nets, which gave one
hold miss of 2.8 ps at a flop on the same leaf (bank-08).
