bank-08 to bank-12: the macros' clock and the clock gate enables
================================================================

SRAM clock pins
---------------

The tree stage takes the four SRAM clock pins off the net while the tree is
built and then hangs each on the nearest leaf of the free-running register
tree, as the plan asks. In bank-07 the pins went straight onto the leaf nets.
Two of them, 25 fF each, shared one leaf with nine flops::

     11   74.1   28.3   14.5  157.4 ^ clkbuf_4_15__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                 92.0   26.3  183.8 ^ u_response/ret_valid[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                              -2.8   slack (VIOLATED)

From bank-08 each SRAM clock pin has a ``BUFx8_ASAP7_75t_L`` of its own on the
leaf, placed at the macro's pin. Hold after the tree went from -2.8 to +7.9 ps
and the slow edge is gone.

Clock gate enables
------------------

That left twelve clock gate enables short by up to 4.9 ps after the tree, all
fed from ``req*_valid``::

       4.4  841.2 ^ req0_valid (in)
      33.6  874.8 ^ input165/Y (BUFx3_ASAP7_75t_SL)        9 loads, 19.0 fF, 72.9 ps edge
      27.1  901.9 ^ g_queue[0].u_queue/_3126_/B (AND3x2_ASAP7_75t_SL)
      52.6  954.6 ^ g_queue[0].u_queue/_3126_/Y (AND3x2_ASAP7_75t_SL)
     -69.1  953.1   library setup time
      -5.4   slack (VIOLATED)

Timing repair had left the four port buffers at ``BUFx3``. Sized up by hand
to ``BUFx6f_ASAP7_75t_SL`` on the bank-08 database, the worst slack became
+7.6 ps, so the diagnosis holds. We then compared three ways to get there in
the flow: a maximum transition of 60 ps on the whole block (bank-09), one of
100 ps (bank-10), and sizing only the four buffers (bank-11 and bank-12).

.. list-table::
   :header-rows: 1

   * - after the tree
     - bank-08
     - bank-09, 60 ps
     - bank-10, 100 ps
     - bank-11, four buffers
     - bank-12, and a sizing pass
   * - setup WNS (ps, slow)
     - -4.9
     - +1.7
     - +6.4
     - -4.4
     - +1.9
   * - setup TNS (ps)
     - -13.8
     - 0.0
     - 0.0
     - -13.0
     - 0.0
   * - hold WNS (ps, fast)
     - +7.9
     - +2.3
     - +8.7
     - +8.1
     - +8.1
   * - cell area (um2)
     - 3,008
     - 3,363
     - 3,168
     - 3,007
     - 3,007
   * - cells
     - 15,575
     - 18,713
     - 16,998
     - 15,573
     - 15,573

A limit on the whole block buffers every request data bit on its way from the
north edge to the six entries of its queue, 12% of the area at 60 ps and 5%
at 100 ps, for paths that already met timing. We kept the sizing of the four
enable ports (bank-11). It sped up the port buffer (22.6 ps against 33.6),
but the placement's repair, which sees ideal clocks and so no early gate, had
left the AND gate behind it at ``AND3x1`` (60.3 ps, 83 ps edge), and the
tree stage's repair stopped at -6.0 ps with all its moves::

    final |       3 |      57 |        0 |      0 |     0 |    +0.0% |   -6.034 |       -6.0 |      -22.7 |      5 | g_queue\[2\].u_queue/g_entry\[2\].u_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

A second setup pass restricted to sizing (``-sequence sizeup``) closed the
five gates with five upsized cells, and hold repair then ran on its own
(bank-12)::

    final |       3 |      44 |        0 |      0 |     0 |    +0.0% |    0.091 |        0.0 |        0.0 |      0 | g_queue\[2\].u_queue/g_entry\[2\].u_gate.u_icg/ENA
    [INFO RSZ-0032] Inserted 1450 hold buffers.

The run of bank-10 was made from a copy of the flow in the build folder and is
not in the committed scripts. bank-12 was then run again from synthesis with
no stamps: the placed database came out the same to the byte, and after the
tree only the mirroring of one delay buffer differed, with the same figures.

Not done
--------

1,450 hold buffers (1.6% of the area) went mostly onto scan inputs between
leaf clusters of the same gated branch. Stitching again after the tree, by
leaf cluster, should remove most of them.
