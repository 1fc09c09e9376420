Argyle-NCS integration
======================

Argyle-NCS goes into the decoder as one hard block, ``ncs_top``. It is a strip
with the four tile decoders on its north edge, the loop-filter engine on its
south edge, and the register port, resets and test pins on its west edge.
Inside, eight hardened banks (``ncs_bank``) stand in one row under a band of
shared logic. The behaviour at the ports is specified in the Argyle-NCS
interface note.

This note describes release 1.0 (commit 2c94bdf), whose ``make signoff``
rebuilt both levels from a clean checkout and signed them off as a whole.
The bank is signed off on the layout of run bank-18 against a budget for
each port bit. The top, the layout of run top-47, is not signed off, so
neither is the store. The top's whole sign-off before it ran on top-46.
The ports, pins and constraints are the same in both. Each figure below names
the run that made it, and figures that rest on the SRAMs' typical-only views
or on the specification's SRAM power are marked as estimates.

Outline and pins
----------------

The die is 877.824 x 148.770 um (5.90 to 1), 130,594 um2 in top-37's
sign-off, and the outline has not changed since run top-26. The banks stand
at y 9.720 to 127.170 um, from x 16.416 um in steps of 108.864 um (97.2 um of
bank and 11.664 um of channel), under a 21.600 um band and over a 9.720 um
south margin. The core stands 1.296 um inside the west and east edges of the
die and 1.080 um inside its north and south edges.

=====  =====  ======  ==============================================================================
edge   pins   layers  contents
=====  =====  ======  ==============================================================================
north  1,200  M5, M7  tile port p over banks 2p and 2p+1, ``tileK_edge_free``, ``clk``
south  390    M5, M7  edge port k, 48 um wide, under the channel between banks 2k+1 and 2k+2
west   104    M4, M6  register port, ``reg_clk``, both resets, ``scan_en``, ``test_mode``, scan pins
=====  =====  ======  ==============================================================================

The position, layer and order of each pin are listed in the Argyle-NCS pin
order note, generated from the routed top of top-37. The floorplan places the
pins, and its pin placement has not changed since.

Keep-outs and blockages
-----------------------

The decoder must route nothing over the store, on any layer. The abstract
obstructs M1 to M9 over the outline, and the store uses the layers as
follows:

========  ============================================  ========================================================
layer     over the banks                                band, channels and margins
========  ============================================  ========================================================
M1 to M5  bank rails, signals, grid and pins            top rails and signals, 0.312 um M5 supply straps
M6, M7    the top's request lanes and return buses      top signals and pins
M8        ten supply pairs 10 um apart up to y 113 um,  two pairs in the band, one VDD strap in the south margin
          and six 0.48 um straps at the banks' pin
          middle
M9        supply straps 1.9 um wide, pairs every 10 um  the same, over the whole height
========  ============================================  ========================================================

The six narrow M8 straps replaced the seventh pair in top-43 and are in
top-45 and top-46. In top-33's abstract the obstructions ended at x 876.528 um, the
core's east edge, 1.296 um short of the die's. That strip holds no pin, but
it lies inside the outline and must be kept clear as well. The store needs
no keep-out outside its outline.

Supply and bumps
----------------

VDD and VSS (0.70 V nominal) enter on the M9 straps, which run the whole
height of the strip and are the block's supply pins. The decoder feeds them
at 44 bump sites for each rail, in four rows of eleven. In each row a site
stands over one strap of every fourth pair (40 um apart), and the rails
alternate from site to site and from row to row. A bump's 16 um pad feeds
its strap at five points 4 um apart, and these are the feed points of the
drop analysis (``signoff/ncs_top_bumps.toml``). The sites were written
from top-33's floorplan, and the M9 straps have not moved since, so the same
file served the drop figures of top-37, top-43, top-45 and top-46.

===  =======  =================  =================
row  y (um)   VDD sites, x (um)  VSS sites, x (um)
===  =======  =================  =================
1    18.596   8.796 + 80k        45.296 + 80k
2    55.789   48.796 + 80k       5.296 + 80k
3    92.981   8.796 + 80k        45.296 + 80k
4    130.174  48.796 + 80k       5.296 + 80k
===  =======  =================  =================

Here k runs from 0 to 10, and y is the centre of the pad. The 3% limit on
static drop is split into 1% in a bank and 2% at the top, because the two add
(the Argyle-NCS plan, section Power).

============  ===========  =====  ======================================
where         static drop  limit  from
============  ===========  =====  ======================================
bank          0.263%       1%     sign-off of bank-18, 21.5 mW a bank
top, VDD      1.77%        2%     release 1.0
top, VSS      1.63%        2%     release 1.0
bank and top  2.03%        3%     bank's 0.263%, top's 1.77% on VDD
============  ===========  =====  ======================================

All drop figures are estimates. Power is the bench's sustained workload at
TT with the macros at the specification's figures (2.0 mW for each 256x128
macro and 0.8 mW for each 128x64), not from a model of the macros. In release 1.0 the
top's own cells took 36.8 mW over the workload's 2,832 ns, and the store
with its eight banks 209.1 mW. The feed points are held ideal, so the decoder's grid and bumps
add to these figures. Dynamic drop is not measured.

Clocks
------

``clk`` (943.4 ps, 1.06 GHz) enters at the middle of the north edge, at
x 438.992 um on M7. A trunk in the band carries it east and west to one tap
over each bank, and each tap drives its bank's clock pin and the top's
registers over that eighth of the strip (the Argyle-NCS plan, section
Clocking). ``reg_clk`` enters on the west edge at y 142.860 um on M4 and
clocks only the register block at the west end. It is 5.0 ns in the
constraints, and the interface note allows any period up to 10 ns.

Every port delay counts from the mean arrival of its clock at the top's own
registers, not from the pin. In the decoder's tree each clock pin is a sink
with the insertion delay below, and the decoder's port registers must be
clocked at that mean, or the difference comes off the port figures. The
sign-off holds the store's port registers within 47.2 ps (5% of the period)
of the mean at each corner, and release 1.0 met this with 16.6 ps at FF.
Clock slew is at most 58.2 ps at TT (limit 60 ps).

The insertion delay below is the mean arrival at the registers that
release 1.0's sign-off measured for each clock. No port group was measured on its
own, so the latest port register is still top-33's figure, taken on a tree
that has changed since.

============================================  ===========  =======  =======  =======  ==================
port group                                    clock        SS (ps)  TT (ps)  FF (ps)  from
============================================  ===========  =======  =======  =======  ==================
every register, mean                          ``clk``      602      474      398      release 1.0       
tile and edge ports, latest register          ``clk``      721      586      508      sign-off of top-33
register port, mean of its registers          ``reg_clk``  184      134      109      release 1.0       
============================================  ===========  =======  =======  =======  ==================

The arrival at the scan ports' registers is not measured.

Port timing
-----------

The store is closed against these delays outside its pins, counted from the
mean clock arrival. An input's maximum is the data's arrival at the pin, and
an output's maximum is the time that the decoder needs from the pin to its
register. A minimum of 0 ps means that an input may change at the mean
arrival and that no output changes before it. Every input, the clocks
included, is driven by a BUFx2_ASAP7_75t_R, and each output drives 5 fF.

=========================================================  ===========  ===  ========  ========
ports                                                      clock        dir  max (ps)  min (ps)
=========================================================  ===========  ===  ========  ========
``tileP_req_valid``, ``tileP_req_data``                    ``clk``      in   380       0
``tileP_req_ready``, ``tileP_rsp_*``, ``tileK_edge_free``  ``clk``      out  380       0
``edgeK_ack``                                              ``clk``      in   470       0
``edgeK_ready``, ``edgeK_data``                            ``clk``      out  470       0
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``       ``reg_clk``  in   2,500     0
``reg_ack``, ``reg_rdata``                                 ``reg_clk``  out  2,500     0
``scan_in``                                                ``clk``      in   380       0
``scan_out``                                               ``clk``      out  380       0
=========================================================  ===========  ===  ========  ========

In the functional mode the scan ports are checked for hold only, since they
are read only while shifting. The resets are asynchronous and bounded to one
core period from the pin to their synchronizers.

Register clock and crossings
----------------------------

``clk`` and ``reg_clk`` are asynchronous and may come from unrelated sources.
They meet only in the register block, over a toggle handshake whose data is
held while a toggle is outstanding (the Argyle-NCS plan, section Register
block). Each crossing is bounded to one core period without clock latency and
has no hold check.

==============  ===============================================  =====================================
direction       what crosses                                     taken by
==============  ===============================================  =====================================
reg_clk to clk  request toggle, stretched register reset         two-flop synchronizers
reg_clk to clk  kind, status address, write data, configuration  core, after the request toggle
clk to reg_clk  acknowledge toggle, stretched core reset         two-flop synchronizers
clk to reg_clk  status read data                                 register block, after the acknowledge
==============  ===============================================  =====================================

No clock groups are declared. A chip-level analysis that reads the store's
netlist flat must therefore keep these bounds, most simply by reading the
store's constraints. The crossing check passed in release 1.0's sign-off.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous, and each enters through a two-flop
synchronizer at the west end. The core reset reaches each unit and bank
through three register stages, the same depth everywhere, so that all of them
leave reset in the same cycle (design review, R5). The edges at which each
domain enters reset, the stretch, the clocks that must run and the outcome of
each reset are given in the interface note, sections Clocks and resets and
Resets. The resets may be released in either order or together. The decoder
waits for ``tileP_req_ready`` after a reset, not for a count of cycles.

Scan and test mode
------------------

Every flip-flop is a scan flip-flop, and every clock gate takes ``scan_en`` as
its test enable. Chain k enters at ``scan_in[k]``, runs through bank k's four
chains and then the top's registers over bank k, and leaves at
``scan_out[k]``. Chain 0 ends with the register domain's 118 registers, the
last being ``reg_ack``. ASAP7's scan flip-flops have an inverting output only,
so each stage inverts.

===========================  ==============================  =======================
chains                       flops                           from
===========================  ==============================  =======================
four in each bank            4,931 in each bank              bank-18
eight through the top        44,788 in all                   release 1.0, ``make scan-sim`` PASS
===========================  ==============================  =======================

In the functional mode ``scan_en`` and ``test_mode`` are low. In the shift
mode both are high, the tester drives both clocks at 10 ns, each port has a
4.0 ns maximum and a 0 ns minimum, and ``scan_out[0]`` is timed against
``reg_clk``, since chain 0 steps from ``clk`` to ``reg_clk`` once. No capture
mode is constrained, so capture is timed only as the functional mode, with
``test_mode`` low. In release 1.0 the setup misses were all in the
functional mode, and hold missed by 5.5 ps at FF in both modes on the same
tile port 2 inputs.

Corners and derates
-------------------

The sign-off times both modes at each corner for setup and hold, on
extracted parasitics and the bank's Liberty views. The kit has one set of
RC rules, so the corners differ in their cells only. The limits on slew,
clock slew and port skew are given with the results under Open items.

====================================  ================================================================
setting                               value
====================================  ================================================================
setup corner                          SS, 0.63 V, 100 C
hold corner                           FF, 0.77 V, 0 C
typical corner                        TT, 0.70 V, 25 C, for power, drop and clock slew
on-chip variation                     5% early and late on cells and nets
on-chip variation of the SRAM macros  10% early and late, inside the bank
clock uncertainty, both clocks        30 ps for setup, 8 ps for hold
====================================  ================================================================

Typical-only SRAM views
-----------------------

The kit has only a typical view (0.70 V, 25 C) of both fakeram macros, and
the bank reads it at each corner with the 10% derate. These figures rest on
it and are estimates:

- The bank's read path takes 218 ps from clock to output in the kit's view,
  and 240 ps with the derate.
- The bank's sign-off slack was setup +7.8 ps and hold +9.8 ps on bank-18's
  group budgets, and setup +5.3 ps on the budgets for each bit (bank-19's
  record).

The drop figures above are estimates for the related reason that the
macros' power is the specification's figure. A netlist simulation must use
the project's plain-write models of both macros, because the kit's model of
``fakeram_256x128`` ORs write data into the stored word and its
``fakeram7_128x64`` is an empty stub (the Argyle-NCS plan, section Memories
and resources).

Open items
----------

The top's checks stand as follows in release 1.0 and in run top-61, the
build and sign-off of commit d3516f4, which has the same ports, pins and
constraints. Each open row of top-61 is also in the sign-off's pending list.

==================  ================  ================================  ==================================
check               limit             release 1.0 (top-47)              top-61
==================  ================  ================================  ==================================
setup slack at SS   at least 0        -80.5 ps, 33 endpoints            -31.3 ps, 1 endpoint
hold slack          at least 0        -5.5 ps at FF, 8 endpoints        met at each corner, +2.7 ps
port skew           47.2 ps           met at each corner, 16.6 ps       met at each corner, 22.1 ps
                                      at FF                             at worst
clock slew at TT    60 ps             met, 58.2 ps                      met, 54.1 ps
slew at SS          320 ps            687 pins over, 487 ps             624 pins over, 534 ps
capacitance         Liberty limits    met                               1 pin over, 23.97 fF
drop, VDD and VSS   2%                1.77% and 1.63%                   1.90% and 1.63%
router markers      none              13                                none
LVS                 clean             2 shorts                          clean
DRC                 clean             passed on its windows             passed on its windows
M1 to M3 spacing    18 nm             not measured                      no gap under 18 nm in the whole
                                                                        GDS
==================  ================  ================================  ==================================

Sign-off's DRC reads a fifth of either die in windows, so the M1 to M3
spacing is measured over the whole GDS by ``make metal-spacing``. Release
1.0's GDS was not measured that way, and it holds the router's 13 markers.

What remains open for the integrator:

- Setup at SS. In release 1.0 the worst paths ran from the banks' response
  valid into the return stations' clock gates (TNS -0.43 ns), and hold
  missed by 5.5 ps at FF on tile port 2's data inputs, so a tile decoder
  that holds its request data less than that after the clock edge at its
  own register would fail. On top-61 hold is met and one path fails setup,
  bank 1's response valid into the enable of port 2's west station clock
  gate.
- Slew at SS, and one pin over its capacitance limit on top-61. A slew
  repair on the routed database is in the flow as an option, but its new
  routes lose setup, so it has not been through sign-off.
- Flat timing of both levels missed setup by 92.2 ps at SS and hold by
  3.8 ps at FF in release 1.0, and 17 bank port bits were over their
  per-bit budgets. On top-61 it misses setup by 42.9 ps, meets hold (+2.8
  ps at FF), and 16 bits are over, 14 of them bank 7's request inputs.
- No port group's insertion delay has been measured on its own.
- The hand-off views of release 1.0 come from that run's databases, which
  are not signed off at the top.
