bank-03 and bank-04: scan chains along the clock branches
==========================================================

bank-03 was the first run of the tree stage. Hold repair stopped it::

    [INFO RSZ-0046] Found 4949 endpoints with hold violations.
        final |       0 |    3127 |            0 |    +3.5% | -18.969 | -547.046 | g_queue[0].u_queue/credit$_SDFF_PN0_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

Almost every violation was a scan input. The chains had been stitched on a
serpentine by location alone, so that neighbouring flops of a chain often sat
on different branches of the clock: one behind a queue entry's clock gate,
the next on the free-running tree, which the tree builder had balanced with a
string of delay buffers. The two branches share only the root, and the 5%
derates on about 150 ps of unshared tree at the fast corner come on top of
their skew::

    122.0 ^ g_queue[1].u_queue/entry[380]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    152.3 v g_queue[0].u_queue/credit$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
    170.2 ^ g_queue[0].u_queue/credit$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    -31.9   slack (VIOLATED)

Setup repair was also busy with ``scan_en``. The flow leaves it free, and its
paths to the enables of the clock gates, which are clocked about 150 ps ahead
of their flops, missed by 153 ps. Sign-off never times those paths, since
``scan_en`` is a constant in both of its modes.

Fix
---

- The chains are now stitched branch by branch: flops are grouped by the
  clock net at their ``CLK`` pin (the root or one of the 31 gate outputs),
  ordered on the serpentine within each branch, and the branches follow one
  another by their centres. The sequence is then cut into four equal chains.
- The flow keeps ``scan_en`` free but sets a false path from it, with the
  reason written beside it. The committed constraints are unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - after the tree
     - bank-03
     - bank-04
   * - hold endpoints to repair
     - 4,949
     - 866
   * - hold buffers
     - 3,127, stopped
     - 682
   * - hold WNS (ps, fast)
     - -19.0 when stopped
     - +6.2
   * - setup WNS (ps, slow, functional)
     - not reached
     - -18.0, TNS -114.0

The remaining setup misses of bank-04 are the clock gate enables of the
queues, fed from ``req*_valid``. They are the subject of bank-05.
