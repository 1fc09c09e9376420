Checks seen to fail
===================

The top's constraint check (``check_top_constraints``, run by the floorplan,
placement and clock stages) was run once on each bad input below, in a
session that reads the synthesized netlist, the bank's views and one SDC.
The bad inputs were copies in the build folder, never the committed files.
With the committed ``ncs_top_func.sdc`` the same session ends with
``constraints: pass``.

.. list-table::
   :header-rows: 1

   * - bad input
     - made by
     - result
   * - the set_max_delay of the held transfer fields removed
     - ``grep -v`` of that line
     - ``crossing reg_clk to clk, max: u_reg_core.error[10]$_SDFF_PN0_/D is
       timed as a check`` and 351 more, then ``constraints: 352 crossing
       endpoints without a set_max_delay bound``, exit 1
   * - both output delays of the edge ports removed
     - ``grep -v`` of the two lines
     - ``There are 387 output ports missing set_output_delay``, then
       ``constraints: check_setup found the problems listed above``, exit 1
   * - no SDC
     - a path that does not exist
     - ``constraints: STA-0340 cannot open ...missing.sdc``, exit 1

The placement stage's SLVT check (``check_slvt_share``), run on the placed
database of top-11 with a limit of 0.1% instead of the specification's 28%,
stopped with ``cells: 0.3% SLVT, more than 0.1%``. With 28% it prints
``cells: 0.3% SLVT, at most 28.0%``.

The constraint check also failed in earnest once during the work: the scan flops were
first swapped in after the constraints were read, which dropped every
exception set on a replaced register, and the floorplan stopped with 776
crossing endpoints without a bound. The swap now comes before the
constraints.

Removing only the ``-max`` output delay of the edge ports is not caught: the
``-min`` delay left behind counts as an output delay for the timer. Sign-off
holds each port's budgets to the specification's limits.
