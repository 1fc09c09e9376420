top-04 to top-07: grant loop, edge unit and the scan enable
============================================================

top-03 left two groups of failing paths after detailed placement: the return
arbiter's grant loop at -67.3 ps and ``edge1_ack`` into the boundary 1
buffers at -63.5 ps. The picture showed the arbiter's cells in the channel
between banks 2 and 3, from x = 224 to 310 um, well west of the band's
centre, and the boundary 1 half of the edge unit in the channel between
banks 3 and 4, about 100 um north of its pins::

    -63.5    915.1   8   406.4   252.5  edge1_ack (428 0)  u_edge/g_boundary[1].u_a_gate.u_icg/ENA (400 110)

The ack arrives 470 ps into the cycle, crossed 250 um of wire behind a
BUFx24, and then met the clock gate's 62 ps setup time.

Changes
-------

- A region for the return arbiter, 60 um wide, in the lower rows of the band
  at its centre, so that its one-cycle loop (``ret_grant`` back into the head
  selection) stays compact.
- A region for the edge unit in the south margin, from 60 um west of
  boundary 0 to 60 um east of boundary 2.
- ``edgeK_ready`` and ``edgeK_ack`` in the middle of their 130 pins, since
  the ack fans out to every bit of the boundary's buffers.

top-04 gave the edge unit all 30 rows of the margin, and detailed placement
failed on 25 cells (``DPL-0036``): 14 of the edge outputs' port buffers and 11
repair buffers, which join no region and could not leave it within the
legalizer's reach. top-05 gives the unit the 20 rows under the banks and
leaves the 10 rows along the south edge to those buffers.

top-05 was stopped in ``repair_timing``, which reported 5179 endpoints with
violations at a positive WNS and did not converge. They were the SE pins of
every scan flop: ``scan_en`` held by case analysis is neither buffered by
``buffer_ports`` nor by ``repair_design``, so one BUFx2 drove 5,200 pins
(slew 373 ns). The flow now leaves ``scan_en`` free, as the bank's flow does,
with the paths from the port itself out of timing, and puts the case analysis
back for the reports.

top-06, still on the stand-in views of the bank, stopped in timing-driven
placement with ``RSZ-2008 buffering pin input34/Y: wire step options empty``
on the ``scan_en`` port buffer: the stand-in, a floorplan with no repair,
gave each bank's ``scan_en`` pin 4.3 pF. top-07 uses the views of the bank's
placed database (97.2 x 117.45 um), where the pin is 1.3 fF.

.. list-table::
   :header-rows: 1

   * - after detailed placement, SS, ideal clocks
     - top-03
     - top-07
   * - setup WNS (ps)
     - -67.3
     - -24.7
   * - setup TNS (ps)
     - -5763.5
     - -154.3
   * - failing endpoints
     - 175
     - 14
   * - worst ``edgeK_ack`` path (ps)
     - -63.5
     - registered in the RTL
   * - worst grant loop path (ps)
     - -67.3
     - met

top-03 and top-07 stand on different bank views (stand-in 86.8 x 117.2 um,
placed bank 97.2 x 117.45 um), so the die grew from 794.9 to 877.8 um and the
hops with it. top-07 was also synthesized from newer RTL, in which the edge
unit registers ``edgeK_ack`` before it frees a buffer. That took the ack
path itself out, so the part of the edge unit's region in its gain was not
measured.

What is left
------------

The worst paths of top-07 are the last reset stage into the far banks'
``rst_n`` (-24.7 ps, one register at x = 190 um drives all eight banks) and
the collection hop into tile port 0's output register (-24.1 ps, station 6,
881 um of wire over 11 stages). The first is taken up in top-08.
