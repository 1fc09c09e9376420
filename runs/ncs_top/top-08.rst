top-08: one reset pipe per consumer
===================================

The worst path of top-07 ran from the last core reset stage to the far
banks' ``rst_n``::

    slack    arrival  stages  wire_um  longest_um  startpoint                   endpoint
    -24.7    536.0         6    672.5       271.4  arbiter_reset_n (190 133)    u_bank7/rst_n (827 68)
    -8.2     519.5         6    672.5       271.4  arbiter_reset_n (190 133)    u_bank6/rst_n (718 68)

Cause
-----

The RTL gives every consumer of the core reset its own three-stage pipe
(``ncs_reset_pipe``), so that each stands next to its consumer and all leave
reset in the same cycle. The pipes have one input and no reset of their own,
so synthesis found the 23 equal and merged them into one, named after
the arbiter's output. That one register, at the west end of the band, drove
all eight banks, the ports, the stations and the edge unit, and its last hop
to bank 7 was 670 um of wire, far beyond the bank's 142 ps budget for
``rst_n``.

Fix
---

Synthesis keeps ``ncs_reset_pipe`` as a module of its own for each instance,
so the pipes are no longer merged and each is placed by its consumer. The
top gains 66 registers (23 pipes of three stages instead of one).

top-08 also stopped running ``repair_timing`` when no path fails. With the
worst slack at +31.4 ps after ``repair_design`` it still reported 5253
violating endpoints (every register, with a startpoint TNS of -56520 ps that
was the same in two unrelated runs) and had not converged after 15 minutes,
so that run was stopped. The guard is a workaround; the cause inside the
resizer was not looked into.

.. list-table::
   :header-rows: 1

   * - after detailed placement, SS, ideal clocks
     - top-07
     - top-08
   * - setup WNS (ps)
     - -24.7
     - +23.9
   * - setup TNS (ps)
     - -154.3
     - 0.0
   * - hold WNS (ps, FF)
     - +3.5
     - +3.5
   * - cells (taps included)
     - 36061
     - 35980
   * - SLVT share
     - 0.2%
     - 0.0%

What is left
------------

The picture of top-08 showed the return stations of banks 0, 1, 6 and 7
drawn towards the centre of the strip, up to 250 um from their banks
(``g_station[0].u_station/station_select[0]`` at x = 316 um, bank 0 spans 16
to 114 um): their select registers follow the collection buses. top-09 gives
each station a region in the band's bottom rows over its bank.

The worst path is now the collection hop, from station 4 to tile port 3's
output register (+23.9 ps, 16 stages, 957 um of wire).
