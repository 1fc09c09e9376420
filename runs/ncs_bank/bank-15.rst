bank-15 and bank-16: the arbiter's protected head
=================================================

The pipeline model showed that the arbiter's old pointer rule lets a context
read starve (doc/protocol_models.rst), so the arbiter now protects the first
valid head at or after the pointer until it is granted. bank-15 was routed
with that rule and ``conflict`` still counting ready heads without a grant.
The bank bench then found ``conflict`` pulsing in cycles where the protected
head held every other head back and nothing was granted, which the plan does
not allow::

    BENCH FAIL cycle 481: conflict after cycle 480: expected 0, got 1 (granted queue -1, heads 1111, ready 0101)

``conflict`` now needs a grant as well, and bank-16 was built from the
synthesis on. Both runs used ``make bank-gds THREADS=8``, which routes in
about 24 minutes instead of 47 at four threads. The thread count is part of
each stage's settings, so a rebuild at the default of four threads gives a
different routed database.

.. list-table::
   :header-rows: 1

   * - final, flow's extraction
     - bank-14 (old rule)
     - bank-15
     - bank-16
   * - setup WNS at SS (ps)
     - +18.6
     - +3.7
     - +11.3
   * - hold WNS at FF (ps)
     - +8.5
     - +9.2
     - +8.5
   * - router markers
     - 0
     - 0
     - 0
   * - cells
     - 14,337
     - 14,446
     - 14,351

The limit in all three is still the queue clock-gate enables from the
``req*_valid`` pins. bank-15's layout was timed by ``signoff run --only
timing`` (setup +7.8 ps, hold +9.2 ps) and then replaced by bank-16, whose
whole sign-off run is recorded in runs/signoff.csv.

Sign-off of bank-16
-------------------

The first whole run on bank-16 failed structure, equivalence, rtl, gate-level
simulation, power and IR drop, all from one cause. A net kept the name
``scan_out[3]`` after repair had merged the old tie net of that unstitched
scan output into the arbiter's logic, while the port itself sits on the
scan-port buffer's net. A netlist written from the database then joins the
two under the port's name::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3]
    fail registers: 100 of 4931 registers' next states differ from the synthesised netlist: g_queue[1].u_queue.count[0], ...

The layout was right, only the name was wrong, so the final stage now renames
any net that carries a port's name without being on that port, and only the
final and GDS stages ran again::

    final: net scan_out[3] is not on its port, renamed scan_out_3_stray

The whole run then gave SIGNOFF PASS: setup +11.2 ps at SS, hold +8.5 ps at
FF, IR drop 0.27% at 21.5 mW, 14,351 placed cells at 56.9%. bank-14 escaped
the fault only because its chain ends fell elsewhere.
