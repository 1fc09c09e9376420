Argyle-NCS flat timing
======================

The store is closed level by level. The bank partition is signed off alone,
against one set of port budgets that must hold at all eight positions in the
strip, and the top is timed with the bank as a timing model. Neither run sees
a path across the boundary as it is built, with the top's clock tree in front
of the bank's own tree and the top's wires on the bank's pins. The flat check
puts the bank's routed netlist and parasitics into each of ``u_bank0`` to
``u_bank7`` and times the whole store at both corners and in both modes. It
serves the specification's rule that flat timing across both levels, with
extracted parasitics, must close at both corners with no budget violated in
any instance.

Running it
----------

``make flat-timing`` runs ``scripts/flat_timing.py`` on the final databases
and writes everything into ``build/flat``. The inputs are make variables:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``flat_top_db``
     - ``build/ncs_top/6_final.odb``
   * - ``flat_top_spef``
     - ``build/ncs_top/6_final.spef``, for both corners
   * - ``flat_top_spef_SS``, ``flat_top_spef_FF``
     - ``flat_top_spef``
   * - ``flat_bank_db``
     - ``build/ncs_bank/6_final.odb``
   * - ``flat_bank_spef``
     - ``build/ncs_bank/6_final.spef``
   * - ``flat_budgets``
     - ``signoff/ncs_bank_budgets.toml``

The script writes both netlists from their databases with OpenROAD, the bank
as module ``ncs_bank``. Cells without a signal pin (fillers, taps, decaps)
are left out, since they have no timing view. It then runs one OpenSTA
session for each mode and corner, two at a time. Each session reads:

- the corner's Liberty files for LVT, RVT and SLVT cells, and the typical
  view of both fakeram macros (the only one the kit has),
- both netlists, linked as ``ncs_top``,
- the top's SPEF, then the bank's SPEF once for each instance with
  ``read_spef -path u_bankN``. The order matters, because reading a net
  replaces its network, while a bank's file adds its side of each boundary
  net to the top's network,
- the mode's constraints (``ncs_top_func.sdc`` or ``ncs_top_shift.sdc``)
  after the parasitics, with ``clock_tree_built`` set so that the top's port
  delays count from the propagated tree,
- ``set_propagated_clock`` on all clocks, and the doubled derate of the SRAM
  macros, which the top's constraints leave out because the banks are timing
  models there.

At about 142,000 cells (8 x 14,355 in the banks and 27,304 at the top, on the
placed top) a session takes 80 to 140 s with two threads, and a whole run
three to four minutes. Every tool run has a time-out of one hour.

The inputs are fingerprinted at the start and again at the end. Another run
may replace a database in ``build/`` while the check runs, and a changed input
fails it.

What it checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - slack
     - the worst setup or hold slack is negative in either mode at either
       corner (setup at SS and hold at FF are the usual limits, the other two
       are checked as well)
   * - annotation
     - a driver with loads has no parasitics and is not a constant, or a
       driver's parasitics miss some of its loads (a boundary net that lacks
       its bank side or its top side)
   * - budgets
     - a port bit of any instance is over its budget in any mode or at any
       corner, or a budget group has no timed bit and is not a constant
   * - clock
     - a register sees no ``clk``, or a bank's ``clk`` pin has no arrival,
       so that the clock figures below cannot be measured
   * - run
     - a file or tool is missing, a tool stops or times out, a warning other
       than the kit's Liberty warning 1212 appears, an output line is not
       understood, or an input changes during the run

The verdict is the last line: ``FLAT TIMING PASS`` or ``FLAT TIMING FAIL``,
with the reasons in ``FAIL:`` lines above it.

Budgets
~~~~~~~

A budget is the time that a path spends outside the bank, counted from the
mean clock arrival at the bank's registers, as the bank's own constraints use
it in ``set_input_delay`` and ``set_output_delay``. Each register's arrival is
taken midway between its early and late arrival, and clock gates and SRAMs
are left out. The flat session measures the same figures at every instance,
from that instance's own registers:

- an input's late figure is the latest arrival at the bank's cells behind the
  pin, and its early figure the earliest,
- an output's late figure is the output delay that would give the bank the
  flat design's own setup limit at its driver, the period plus the mean
  arrival, less the setup uncertainty and the required time,
- an output's early figure is the output delay that would give it the flat
  design's hold limit, the mean arrival plus the hold uncertainty, less the
  hold required time.

Late must not exceed the budget's -max, and early must not fall below its
-min. Both are checked in the functional mode at both corners. The budgets
are the functional mode's: in the shift mode the top's scan and reset ports
carry the tester's 4 ns delays at a 10 ns period, far outside any functional
budget, and the flat slack of that mode stands for them. A port held
constant by case analysis (``scan_en``) has nothing to check and is listed as
constant.

Note that the wire between the pin and the first cell inside the bank counts
as outside. That makes the late figures a few picoseconds pessimistic and the
early figures as much optimistic, because OpenSTA gives no arrival at a
hierarchical pin.

``budgets.txt`` has a table for each instance, with one row for each budget
entry: the worst late and early figures over its bits, where they were seen,
and the number of bits over a limit.

Clock arrival
~~~~~~~~~~~~~

``clock.txt`` lists, at SS and FF in the functional mode, the arrival of
``clk`` at the top's own registers and at each bank's registers (minimum,
mean, maximum and spread), the arrival at each bank's ``clk`` pin (seen at
the cells behind it), the bank's insertion delay from that pin and the offset
of the bank's mean from the top's mean. The taps are meant to be balanced to
the banks' insertion delay, so that the hops between band and bank see little
skew (Argyle-NCS plan, section Clocking). These figures are reported and
judged by no limit.

Reports
~~~~~~~

.. list-table::
   :header-rows: 1

   * - file in ``build/flat``
     - contents
   * - ``report.txt``
     - the inputs with their fingerprints, every table and the verdict
   * - ``slack.txt``, ``budgets.txt``, ``clock.txt``
     - the three tables on their own
   * - ``MODE_CORNER/setup.paths``, ``MODE_CORNER/hold.paths``
     - the worst 20 paths of each group, clock expanded
   * - ``MODE_CORNER/sta.log``, ``MODE_CORNER/unannotated.txt``
     - the session's log and its unannotated drivers

Development runs
----------------

Until the top is routed there is no top SPEF. ``--no-top-spef`` estimates the
top's wires from placement, as the clock stage does, and writes them to
``build/flat/ncs_top_estimated.spef``. Such a run never passes. It ends in
``FLAT TIMING NOT EXTRACTED`` with exit code 3, or in a failure, and the make
target does not use it::

    python3 scripts/flat_timing.py --top-db build/ncs_top/4_cts.odb --no-top-spef

First figures
-------------

We ran the check before the top was routed. The top was the current
placement with the first trunk-and-tap clock tree, the clock stage as of
commit c3fbd7a (``4_cts.odb``, sha256 ``0b3d21bd5055``), with its wires
estimated from placement. The bank was ``build/ncs_bank/6_final.odb`` (sha256
``4ca606ac7fec``) with its SPEF (sha256 ``b10f42f4c727``). None of these
figures is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold FF (ps)
     - setup FF (ps)
     - hold SS (ps)
   * - func
     - -152.8
     - -106.3
     - +194.1
     - -111.8
   * - shift
     - -245.0
     - -106.2
     - +163.0
     - -93.9

The worst setup path runs from ``ret_valid`` of ``u_bank7`` to the return
arbiter, and the worst hold paths end in the arbiter's priority masks. In the
shift mode the worst setup paths start at ``rst_n``, which reaches the reset
pipes of banks 6 and 7 through the whole strip.

1,649 port bits are over a budget, in every instance. The long request hops
are not repaired yet, and the latest request bit of ``u_bank7`` arrives
774.7 ps after the bank's mean against a budget of 577.6 ps. The top's own
registers see ``clk`` over 221.5 ps at SS, so the band registers on the short
hops (``rsp_*``, ``rst_n``) are often well away from the bank's mean.

The scan input budget of 309.8 ps cannot hold in the shift mode as it stands.
The first scan input of every bank is driven from the top's scan input port,
whose shift-mode input delay is 4 ns, and it arrives 4,160 to 5,049 ps after
the bank's mean.

.. list-table::
   :header-rows: 1

   * - clk, functional mode
     - SS (ps)
     - FF (ps)
   * - arrival at a bank's ``clk`` pin
     - 298.2 to 306.3
     - 212.7 to 219.3
   * - bank insertion delay, pin to registers' mean
     - 181.0 to 183.7
     - 110.1 to 111.3
   * - spread of one bank's registers
     - 28.4
     - 27.2
   * - bank mean less top mean
     - -5.2 to +5.6
     - -7.1 to +0.5
   * - spread of the top's own registers
     - 221.5
     - 153.0

A whole run took 199 s.

Routed top
----------

On the routed top the check runs on the final databases and their SPEF. We
ran it on runs top-32 and top-33, with the shift SDC of commit 3f6c545 (in
top-32's first run, with the earlier SDC, the shift mode's reset bound
read -580.6 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top-32
     - top-33
   * - functional setup, SS (ps)
     - -403.4
     - -380.9
   * - functional setup, FF (ps)
     - -100.1
     - -107.5
   * - functional hold, FF (ps)
     - -13.0
     - -51.9
   * - functional hold, SS (ps)
     - +18.1
     - -2.6
   * - shift setup, SS (ps)
     - +52.5
     - +69.2
   * - shift hold, FF (ps)
     - -5.8
     - -48.8
   * - bank port bits over budget
     - 3,438
     - 3,470
   * - banks' clock pins, SS (ps)
     - 387 to 430
     - 383 to 452
   * - spread of the top's own registers, SS (ps)
     - 124.1
     - 177.4

The worst setup paths are the request hops from port 0 to bank 7. Most hold
misses of top-33 in the flow's own timing end at the tile ports' skid
registers, whose clocks arrive late against their short input paths. A whole
run took about 210 s.
