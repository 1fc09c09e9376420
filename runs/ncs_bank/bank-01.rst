bank-01 and bank-02: first placements
=====================================

The first runs took the bank through synthesis, floorplan and placement, once
with ``QUEUE_DEPTH`` at 4 (bank-01) and once at 6 (bank-02), after the package
changed. Both met setup at the slow corner with ideal clocks. Hold was left to
the tree stage.

Cell counts
-----------

``QUEUE_DEPTH`` is chosen from the count at synthesis, so we
synthesised the bank at every accepted depth with the flow's own script
(LVT, RVT and SLVT, no adder map, ``synth -noabc`` and a delay-mapping ABC
script).

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells
     - flip-flops
     - cell area (um2)
   * - 2
     - 6,234
     - 2,275
     - 1,101
   * - 3
     - 8,894
     - 2,939
     - 1,411
   * - 4
     - 9,658
     - 3,603
     - 1,651
   * - 5
     - 12,290
     - 4,267
     - 1,971
   * - 6
     - 12,514
     - 4,931
     - 2,221

Each step of depth adds 664 flip-flops (one 164-bit entry and its pointer bits
in each of the four queues). The cell count does not grow evenly: the steps to
3 and to 5 add about 2,600 cells each, those to 4 and to 6 only 760 and 220.
We have not traced which logic takes the difference. Placement adds port
buffers and repair, about 5% of the cells.

Timing
------

bank-01 reported its worst paths from ``scan_en``, which the flow leaves free
so that the scan inputs get hold repair::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_queue[1].u_queue/credit$_SDFF_PN0_
                                  41.6   slack (MET)

Those paths are timed in no mode at sign-off, where ``scan_en`` is a
constant. From bank-02 on, the stage report gives both views, the flow's and
the functional mode's, and the path list comes from the functional mode.

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - functional WNS (ps)
     - flow view WNS (ps)
     - cells placed
     - utilization
   * - bank-01
     - 4
     - +73.9
     - +41.6
     - 10,431
     - 54.7%
   * - bank-02
     - 6
     - +34.4
     - +4.3
     - 13,271
     - 54.9%

At depth 6 the worst functional path runs from ``req3_valid`` into the head
register of queue 3, the input budget taking 578 ps of the cycle.
