bank-13 and bank-14: hold buffers after the tree, and the clock gates
======================================================================

bank-12 left 1,450 hold buffers after the tree, and its record put them on
the scan inputs. Before hold repair we listed every endpoint under the 10 ps
hold margin of the flow, on the bank-12 tree. Most of them were not scan
inputs:

.. list-table::
   :header-rows: 1

   * - endpoints under the margin, bank-12 tree
     - count
     - below zero
     - worst (ps)
   * - SRAM inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``)
     - 420
     - 419
     - -92.9
   * - queue entries from ``req*_data``
     - 892
     - 74
     - -3.6
   * - scan inputs
     - 109
     - 2
     - -24.3 (from ``scan_in[1]``)

SRAM clocks
-----------

The fakerams need 50 ps of hold on every input. Each SRAM clock hung on the
nearest register leaf, behind a ``BUFx8`` of its own, and so came about 80 ps
after the registers that write it::

   122.3 ^ u_pipeline/sram_write_data[56]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   169.3 v u_ctx.u_low/wd_in[56] (fakeram7_128x64)
   204.2 ^ u_ctx.u_low/clk (fakeram7_128x64)
    50.0  262.2   library hold time
   -92.9   slack (VIOLATED)

Repair put four or five buffers on each of these pins. The SRAM inputs had
over 240 ps of setup slack (``addr_in`` 241.6 ps at the worst), and the read
data paths 184 ps. The SRAM buffer now moves up its leaf's branch of the
register tree to the last net that clocks the SRAM 50 ps ahead of the
registers' mean arrival at the slow corner (``sram_clock_lead``). All four
landed on the same net of the trunk::

    clock: u_ctx.u_low on delaynet_2_clk through clkbuf_sram_u_ctx.u_low
    clock: u_ctx.u_low/clk at 177.6 ps slow, 85.4 ps fast, target 175.0

The SRAMs are no sinks of the mean arrival nor of the port skew check, so the
lead moves no port budget.

Scan chains
-----------

The tree stage now stitches the chains again once the tree is built: branch
by branch as before, and within a branch leaf net by leaf net (496 leaves in
31 branches). Scan inputs under the margin went from 109 to 3. The stitch
also puts a ``BUFx2`` between every scan port and its flop, on the top row
under the pin, since sign-off wants a buffer at each port.

Clock gates
-----------

bank-13 took both changes and met setup after the tree at +1.7 ps. Its global
route, judged before detailed routing, read -7.6 ps on seven queue clock gate
enables, all fed from ``req*_valid``::

      577.6  853.0 ^ input external delay
       20.5  880.2 ^ input165/Y (BUFx6f_ASAP7_75t_SL)
       29.5  909.7 ^ g_queue[0].u_queue/_3126_/B (AND3x2_ASAP7_75t_SL)
       51.5  961.2 ^ g_queue[0].u_queue/_3126_/Y (AND3x2_ASAP7_75t_SL)
      -69.2  956.7   library setup time
       -7.6   slack (VIOLATED)

The gate's clock pin is reached about 150 ps before the registers' mean
arrival, from which the input budget counts, so the budget leaves the path
only the port buffer, the wire, one AND gate and the gate's setup time. The
RTL instantiates ``ICGx1_ASAP7_75t_R``, whose enable needs 67 to 72 ps of setup
at the slow corner. ``ICGx1_ASAP7_75t_SL`` needs about 20 ps less, and its
shorter clock-to-output moves the gated registers, and with them the mean
arrival, a few picoseconds earlier. The tree stage swaps all 30 gates before
the tree is built (bank-14). The SLVT share went from 22.4% to 22.9%.

Result
------

.. list-table::
   :header-rows: 1

   * - after the tree
     - bank-12
     - bank-13
     - bank-14
   * - hold endpoints found by repair
     - 1,353
     - 902
     - 355
   * - hold buffers
     - 1,450
     - 305
     - 133
   * - setup WNS (ps, slow)
     - +1.9
     - +1.7
     - +8.4
   * - hold WNS (ps, fast)
     - +8.1
     - +7.5
     - +9.3
   * - cell area (um2)
     - 3,006.6
     - 2,923.7
     - 2,910.6
   * - cells
     - 15,573
     - 14,436
     - 14,266
   * - setup WNS at global route (ps)
     - not routed
     - -7.6
     - +10.4

Of the 355 endpoints of bank-14, 350 are queue entries fed from
``req*_data``, none below zero and the worst at +2.4 ps: the buffers there
pay for the 10 ps margin, not for a miss. The tightest setup paths are still
the gate enables from ``req*_valid``, the worst at +8.4 ps after the tree
(``g_queue[3].u_queue/g_entry[1].u_gate.u_icg/ENA``).
