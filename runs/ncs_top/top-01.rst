top-01 to top-03: tile ports held under their pins
===================================================

The first placement of the top (top-01) synthesized the top flat, with the
banks as black boxes, and let timing-driven placement find every unit by its
connections. It ended at -139.1 ps. The worst 50 endpoints were all in tile
port 3, for example::

    slack    arrival  stages  wire_um  endpoint
    -139.1   1024.2       24   1840.2  u_port3.g_credit[5].credits[0]  (540 134)
    -138.3   1022.5       26   1950.8  u_port3.head[2]                 (532 138)
    -134.0   1020.1       22   1840.7  ret_grant[7]                    (703 129)

Cause
-----

Each port's credit counter of bank b takes that bank's ``credit`` pulse, so
the placer pulled the eight counters of a port towards their banks, up to
450 um from the port (``u_port3.g_credit[0]`` stood at x = 219 um, port 3's
pins run from 611 to 789 um). The head decode then had to reach all eight
counters and come back through ``send`` in the same cycle: 1.8 mm of wire
over 24 stages. The credit pulse itself is a registered bank output with a
575 ps budget and has the time for the long hop, so the counters belong at
the port, as the plan puts them.

Fix
---

Synthesis keeps the modules of the tile ports, return stations, return
arbiter and edge unit, so that their cells carry the unit's name. The
floorplan gives each tile port a region in the band over its two banks.

top-02 also gave each return station a region over its bank and the arbiter
one at the band's centre, overlapping the ports' regions. Detailed placement
failed (``DPL-0017 cannot place instance u_port0/_1492_``): the legalizer
gives every site to one region only, so the stations' regions took the whole
of port 0's. top-03 keeps the ports alone, in the top 24 rows of the band,
and leaves the stations and the arbiter to their connections.

.. list-table::
   :header-rows: 1

   * - after detailed placement, SS, ideal clocks
     - top-01
     - top-03
   * - setup WNS (ps)
     - -139.1
     - -67.3
   * - setup TNS (ps)
     - -7355.1
     - -5763.5
   * - failing endpoints in tile ports
     - most
     - none

What is left
------------

In top-03 the worst paths are the return arbiter's grant loop (-67.3 ps, 20
stages, its cells spread along the band from x = 224 to 310 um) and
``edge1_ack`` into the boundary 1 buffers (-63.5 ps), whose cells stood in
the channel between banks 3 and 4, 100 um north of their pins. They are
taken up in top-04.
