top-09: return stations over their banks
========================================

In top-08 the select registers of the return stations followed the
collection buses towards the centre of the strip, so the stations of banks
0, 1, 6 and 7 stood up to 250 um from their banks. top-09 cuts the band in
three: the tile ports keep the top 24 rows, each station gets the bottom 10
rows over its own bank, and the arbiter keeps 60 um of the 16 rows between,
at the centre. The middle rows and the channels stay free for the
collection buses and for the port and repair buffers.

.. list-table::
   :header-rows: 1

   * - after detailed placement, SS, ideal clocks
     - top-08
     - top-09
   * - setup WNS (ps)
     - +23.9
     - +86.1
   * - setup TNS (ps)
     - 0.0
     - 0.0
   * - hold WNS (ps, FF)
     - +3.5
     - +3.7
   * - cells (taps included)
     - 35980
     - 35598
   * - standard-cell area (um2)
     - 4302.7
     - 4254.3
   * - worst collection hop (ps)
     - +23.9
     - +89.0

Held over their banks, the stations drive the collection buses from where
their responses arrive, and every hop to a port is now a straight run along
the band. The worst one, station 7 to tile port 3, takes 10 stages and 997 um
of wire::

    slack  arrival  stages  wire_um  longest_um  startpoint                                endpoint
    89.0   791.2        10    996.8       161.0  g_station[7]...station_select[3] (780 129)  u_port3/rsp_data[73] (829 135)

Worst paths
-----------

The worst path is now the edge snapshot's reservation, from tile port 0's
head register down to the boundary 0 tag register in the south margin: 20
stages, 368 um of wire, +86.1 ps. Its logic is in the port (head decode,
credit and buffer checks, ``send``, 13 stages and 447 ps) before the 130 um
drop to the edge unit, where another 7 stages pick buffer A or B. If this
path needs time later, the reservation can leave the port from a register.

Not checked
-----------

The placement was timed with ideal clocks and the bank's views from its
placed database, which has no clock tree yet, so neither the bank's
insertion delay nor its pins' real clock-to-output times are in these
figures.
