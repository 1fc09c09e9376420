top-16 to top-18: top scan chains, and a tree balanced branch by branch
=======================================================================

top-16 stitches the top's own scan flops into the eight chains during
placement. Chain k runs through bank k's four chains in the RTL, and the
flops over bank k's eighth of the strip are appended behind the bank's last
chain output, in serpentine order by clock branch. The register domain's 118
flops go last in chain 0, which ends on ``reg_ack``. The first attempt
stopped at the flow's crossing check:

.. code-block:: text

   crossing clk to reg_clk, max: u_reg_block.tile_bound[36]$_SDFFE_PN1P_/SI is timed as a check
   crossing reg_clk to clk, min: scan_out[0] is timed as a check
   Error: place.tcl, 50 constraints: 3 crossing endpoints without a set_max_delay bound

The scan input of a flop is timed whatever ``scan_en`` holds, so the one step
of chain 0 from ``clk`` to ``reg_clk`` was a functional crossing to the timer.
The functional SDC now excepts it, and the hold of ``scan_out`` from
``reg_clk``, with their reason. Both steps stay timed in the shift mode.

.. code-block:: text

   scan: chain 0 has 667 top flops after bank 0
   scan: chain 1 has 871 top flops after bank 1
   ...
   scan: chain 7 has 365 top flops after bank 7

top-17 rebuilds the tree. top-12 had shown that a chain of delay buffers in
front of a tap's local tree delays the clock gates below it as well. Now the
gates hang on the tap itself, the registers of each eighth on a local buffer
beside the tap, and those in the south margin on a local buffer of their own
there, because one tree across a bank spread its arrivals from 501 to 602 ps.
Every branch is measured from the tap's output to its registers' mean
arrival and brought to the slowest by BUFx2 delay buffers, rounded down and
measured again, in up to four rounds. top-17 counted a bank as 110 ps, the
minimum clock tree path of its view, and so clocked the banks' registers
about 120 ps after the band's. Its worst paths ran from ``u_bank7``'s return
report to the central arbiter.

top-18 counts a bank with the mean register arrival of the routed bank,
183.4 ps at SS, and the 5% late derate.

.. list-table::
   :header-rows: 1

   * - SS unless noted
     - top-15
     - top-17
     - top-18
   * - placed setup WNS / TNS (ps)
     - -35.9 / -52.2
     - -4.3 / -8.5
     - -4.3 / -8.5
   * - branch spread after balancing (ps)
     - not balanced
     - 20.8
     - 20.9
   * - delay buffers
     - 0
     - 129
     - 85
   * - registers' mean arrival (ps)
     - 493
     - 490
     - 483
   * - banks' clk pins (ps)
     - 317 to 325
     - 413 to 426
     - 316 to 334
   * - setup WNS / TNS after the tree (ps)
     - -151.9 / -15469
     - -17.2 / -76.8
     - +0.8 / 0
   * - hold WNS after the tree (ps, FF)
     - -131.0
     - +9.9
     - +10.0
   * - hold buffers
     - 0
     - 4,164
     - 3,731

The placed figures of top-16 differ from top-15 because the scan chains and
the stitching changed the netlist before repair. Hold repair still inserts
about 3,700 buffers, mostly on scan inputs, because each branch below its tap
carries up to 220 ps of clock path that CRPR does not share, and the 5% early
and late derates on it exceed a flop's clock-to-output.
