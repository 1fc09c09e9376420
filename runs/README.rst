Run records
===========

``runs.csv`` holds one row for each run of the physical flow that we kept.
A run is named by its block and a number, never by a date. The commit is the
one the work tree stood on, and a ``+`` after it means that the flow's own
files had changes not yet committed.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``stage``
     - last stage reached (``synth``, ``floorplan``, ``place``, ``cts``, ``grt``,
       ``route``, ``final``)
   * - ``place_wns_ps``
     - setup slack after placement, ideal clocks
   * - ``wns_ps``, ``tns_ps``
     - setup slack at the last stage reached
   * - ``hold_ps``
     - worst hold slack at the fast corner, at the last stage reached
   * - ``overflow``, ``drc``
     - global-route overflow and detailed-router markers, empty until routing
   * - ``area_um2``, ``cells``
     - standard-cell area and count, taps included, macros left out

Setup is timed in the functional mode at the slow corner, with 5% OCV and
30 ps of uncertainty. Up to global routing the parasitics are estimated, and
the final stage takes them from extraction of the routed wires. Each run that
decided something has a note under the block's folder. The reports and logs
themselves stay in the build folder.

``signoff.csv`` holds the main figures of each block's last whole sign-off
run. It is written by ``signoff run`` with ``--record``, never by hand, and
later runs check their figures against it.
