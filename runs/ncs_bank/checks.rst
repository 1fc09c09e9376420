Checks seen to fail
===================

Every check of the bank's flow was run once on a bad input, and each stopped
with the message below. The bad inputs were copies in the build folder, never
the committed files.

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` was run on a copy of the placed database of
bank-04 (``place_a.odb``), which passes with the committed settings::

    check_floorplan: utilization 54.9% (cells, taps and macros over the core), target 54%
    check_floorplan: 823 pins on the north edge
    check_floorplan: 4 chains of 1232, 1233, 1233, 1233 flops
    check_floorplan: PASS build/flow_check/place_a.odb with flow/ncs_bank/setup.tcl

.. list-table::
   :header-rows: 1

   * - bad input
     - made by
     - result
   * - settings with M6 as the top routing layer
     - ``sed 's/^set max_routing_layer M5/set max_routing_layer M6/'`` on a copy of ``setup.tcl``, given by ``--settings``
     - ``FAIL routing layers M2 to M6, M1 M2 M3 M4 M5: the bank may use M1 to M5 only``, exit 1
   * - east line macro moved 5 um west and 10 um north
     - ``setLocation`` on ``u_line1.u_macro`` in OpenROAD, written to a new database
     - ``FAIL macro u_line1.u_macro does not stand against the east edge``, ``FAIL line macro u_line1.u_macro does not stand on the south edge``, ``FAIL 327 rows lie within the 2.0 um halo of macro u_line1.u_macro`` and two more, exit 1
   * - west line macro turned to R0
     - ``setOrient R0`` on ``u_line0.u_macro``
     - ``FAIL macro u_line0.u_macro (R0) has its pins facing away from the centre`` and four more, exit 1
   * - no database
     - a path that does not exist
     - ``cannot run: no database build/flow_check/missing.odb``, exit 2
   * - no tool
     - ``PATH=/usr/bin:/bin``
     - ``cannot run: openroad is not on PATH``, exit 2
   * - a line it does not know
     - a stand-in ``openroad`` on ``PATH`` that writes ``blockage M2 0 0 1 1`` into the dump
     - ``cannot run: ...facts.txt:3: line not understood (blockage)``, exit 2

Flow stops
----------

Each case ran the floorplan stage from a copy of ``flow/`` and
``constraints/`` with one change, on the synthesised netlist of bank-04.

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - the stage stopped with
   * - unconstrained endpoint
     - both output delays of ``conflict`` removed
     - ``Warning: There is 1 unconstrained endpoint.`` then ``constraints: check_setup found the problems listed above``
   * - constraint that matches nothing
     - ``get_ports ret_grant`` spelt ``ret_grnat``
     - ``constraints: Error: ncs_bank_func.sdc, 14 get_ports ret_grnat matches nothing``
   * - illegal macro
     - the east column placed 5.4 um out of the core
     - ``[ERROR MPL-0034] Cannot place u_line1.u_macro at (85.88, 0.288) (102.6, 84.288), outside of the core``
   * - macro halo
     - rows cut with a 0.5 um halo instead of the 2 um of the settings
     - ``row ROW_311_2 lies within the halo of macro u_ctx.u_high``
   * - unconnected supply
     - the M2 to M5 connection of the grid removed
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``

The placement stage runs the same checks again before global placement and
after stitching, and ``check_placement`` after legalization.

Routing and fill
----------------

The checks that the routing, final and GDS stages added were each run once on
a bad input, in a scratch session on copies.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - every row filled (``check_rows_filled``)
     - the routed database of bank-14 before fill
     - ``fill: 9335 gaps left in the rows``
   * - router markers (``route_markers``)
     - a report of two made-up markers in the router's format
     - a count of 2, where the route stage stops on any count above zero, and 0 on the report of bank-14
   * - thread count
     - ``make bank-route THREADS=9``
     - ``THREADS is 9: the flow runs on 1 to 8 threads.  Stop.``

Overflow after global routing is the router's own stop and was not tried.

Not checked
-----------

The overlap of two macros is caught by the placer's own command
(``MPL-0041``) before the flow's macro check can see it.
