bank-14: routing, fill and GDS
==============================

bank-14 is the tree of bank-13 with SLVT clock gates (see bank-13), taken
through the new stages: ``bank-route`` (global route, repair, detailed route),
``bank-final`` (fill, final database and DEF, extraction) and ``bank-gds``.
The bank uses M1 to M5, signals from M2 and the tree from M4.

Global route
------------

With the stock reduction of 25% on M2 to M5 the router found no overflow
after two extra iterations, and no layer was above 42%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              189812         58304           30.72%             0 /  0 /  0
    M3              272218        114133           41.93%             0 /  0 /  0
    M4              209826         43637           20.80%             0 /  0 /  0
    M5              200318         55318           27.62%             0 /  0 /  0

In bank-13 the first pass had left one gcell at (37.6, 80.9) um over its
capacity by one track, among the clock nets of queue 1, and the extra
iterations removed it. Nothing in the map called for a change of the router's
settings. Repair on the routed estimates found no setup miss (+10.4 ps) and
put 71 hold buffers on 107 endpoints under the margin.

Detailed route
--------------

The detailed router took 37 minutes on four threads, and with pin access and
repair the stage took 47. It started from 6,405 markers and ended with none::

    [INFO DRT-0199]   Number of violations = 6405.
    [INFO DRT-0199]   Number of violations = 767.
    [INFO DRT-0199]   Number of violations = 0.

The final stage fills every row with ``FILLER`` and ``FILLERxp5`` of all three
Vt flavours (the placer wants a filler of each flavour beside its cells), and
checks that no row has a gap. Decap cells were left out, since they can break
spacing to wires placed before them. Extraction uses the platform's one set of
rules for both corners, read once for each.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps, slow)
     - hold WNS (ps, fast)
     - cells
     - cell area (um2)
   * - tree
     - +8.4
     - +9.3
     - 14,266
     - 2,910.6
   * - global route, after repair
     - +10.4
     - +10.1
     - 14,337
     - 2,915.8
   * - final, extracted
     - +18.6
     - +8.5
     - 14,337
     - 2,915.8

The routed wires are 158 mm long with 188,067 vias. Utilization is 56.9%
(cells, taps and macros over the core, fill left out). The limit is still the
enable of a queue clock gate from ``req0_valid``, now through a buffer that
placement added::

      577.6  809.4 ^ input external delay
       21.2  837.2 ^ input165/Y (BUFx6f_ASAP7_75t_SL)
       43.7  895.7 ^ g_queue[0].u_queue/place2392/Y (BUFx2_ASAP7_75t_L)
       53.4  950.3 ^ g_queue[0].u_queue/_3123_/Y (AND3x1_ASAP7_75t_SL)
      -41.5  974.1   library setup time
       18.6   slack (MET)

The picture of the routed bank (``doc/images/ncs_bank.png``, a reduced copy of
``6_final.png``) is drawn by ``flow/lib/layout_picture.py`` from the GDS. It
shows the cells in the northern two thirds of the core. The channel between
the line macros holds little more than the wires to their pins, so the
outline has room to shrink.

GDS
---

The DEF is streamed by the flow's ``def2stream.py`` with the platform's
layer map and the cells kept as instances. The KLayout technology is written
into the build folder for each run, with the LEF paths taken from the DEF's
folder, since from elsewhere the GDS loses its vias. The fakerams have no
layout and stay empty cells.

The flow's list of library inputs took in the picture scripts, so a change of
the GDS picture alone ran every stage again. The list now holds the Tcl
library, and each picture script is an input of the stages that draw. With
that and the last edits of the comments, bank-14 was run again from the
floorplan with ``make bank-gds``. The placed and tree databases came out the
same to the byte, and so did the final DEF, with the same figures in the final
report. The stages took 29 s (floorplan), 135 s (placement), 88 s (tree),
2,795 s (routing), 93 s (final) and 7 s (GDS).

Sign-off
--------

The whole run (``signoff run signoff/ncs_bank.toml``, both modes and all
three corners) took 10.5 minutes on eight jobs. Every check but ``gatesim``
passed, and the run recorded its figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow, final stage
   * - setup slack, func, SS (ps)
     - +13.6
     - +18.6
   * - hold slack, FF (ps)
     - +9.5
     - +8.5
   * - mean clock arrival, SS / FF (ps)
     - 216.4 / 125.4
     -
   * - port skew (ps, limit 47)
     - 27.9
     -
   * - clock slew, TT (ps, limit 60)
     - 42.0
     -
   * - static drop (limit 1%)
     - 0.31%
     -
   * - power over the workload window (mW)
     - 21.5, of which 17.6 in the SRAMs
     -

The SRAM figures rest on the fakerams' typical-only views and are estimates.
DRC ran on 36 of the die's 120 windows and found no marker in the rules that
it judges (15,292 markers in ten rules that stock blocks break too).

All 24 ``gatesim`` items fail, on the synthesised netlist as on the final one,
and in the first cycle of every run from a random or all-ones start::

    [0] %Error: ncs_edge_unit.sv:159: Assertion failed in ncs_tb.dut.u_edge.g_boundary[1]: 'assert' failed.
    [0] %Error: ncs_reg_core.sv:148: Assertion failed in ncs_tb.dut.u_reg_core.acknowledge_cleared: 'assert' failed.

Both assertions are in the top's RTL, which the bank's bench runs around the
bank. Each is disabled only while a reset that the top's own registers carry is
low, and a random start can leave that reset high, so the assertion judges
state that no reset has set yet. The bank's netlists take no part in this, and
the same runs pass on the RTL. The items went into ``signoff/pending``.

The bench now keeps the design's assertions off until both resets have reached
every unit. A whole run on the same layout then passed every check that
applies (``SIGNOFF PASS``) with the same figures, and the pending list holds
no bank row.
