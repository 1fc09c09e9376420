Argyle-NCS plan
===============

Argyle-NCS holds the above-row context and the loop-filter lines for frames up
to 8,192 pixels wide (1,024 columns of 8 pixels), between four tile decoders
on the north side and the loop-filter engine on the south side. It is built in
ASAP7 as one top level, ``ncs_top``, with eight identical hardened bank
partitions, ``ncs_bank``, instantiated as ``u_bank0`` to ``u_bank7``. What is
seen at the ports is specified in the interface note. This note is the
specification of the inside, the floorplan and the clocking.

Eight banks for four ports is the banking factor of two that the P2012 paper
describes (section III, Architecture) to keep conflicts rare.

Pipeline
--------

An uncontended read takes 8 cycles, against the limit of 9.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - register at the end of the cycle
     - where
   * - 0
     - handshake
     - port input buffer (2 entries)
     - north band, at the port
   * - 1
     - bank decode, frame and op checks, credit check, tag
     - request station
     - north band, at the port centre
   * - 2
     - broadcast hop, up to about 730 um of repeated wire, no logic
     - bank queue entry
     - bank
   * - 3
     - round-robin grant, SRAM address (stage A)
     - SRAM input, stage R register, return report
     - bank
   * - 4
     - SRAM read, forwarding, merge (stage R)
     - response FIFO or write register; return grant
     - bank; return arbiter in the band
   * - 5
     - grant reaches the bank
     - bank output register
     - bank
   * - 6
     - collection hop, first part: AND-OR over the bank's half of the strip, up to about 450 um
     - port return station, west or east
     - north band, at the port or at the strip centre
   * - 7
     - collection hop, second part: OR of the port's two stations, up to about 450 um
     - port output register
     - north band, at the port
   * - 8
     - ``tileP_rsp_valid`` high
     -
     - port

Every bank of a port is reached in the same number of cycles, and every
response passes the same three registers after its grant (bank output
register, port return station, port output register). The return arbiter's
order and its rule of one response per port per cycle therefore hold at the
port.

Request relays
~~~~~~~~~~~~~~

The broadcast hop is one cycle of repeated wire. It is kept so unless the
planned request bus, judged at the global route with its repeaters sized for
the routed wire, misses setup at SS by more than about 50 ps. In that case
every bank of every port gets one request relay, a register stage between the
request station and the bank, and:

- an uncontended read takes 9 cycles, the limit;
- every credit loop takes 6 cycles, so at a depth of 4 a burst of more than
  four requests to one bank stalls the port, and the interface note must say
  so;
- the sustained workload at depth 4 is measured again.

Relays for the far banks alone are not allowed. A lone port's reads to a
relayed bank and to a direct one would then meet at the return arbiter out of
issue order, and round robin can hold the older read back past 9 cycles
(design review R7). The RTL has no relays so far.

The first top run on the revised RTL (top-36) met the condition: after the
repair on its first global route the request hop from port 3 to bank 0 missed
setup by 270 ps at SS, and port 0 to bank 7 by 274 ps. We then built the
relays on a copy of the RTL (one per port and half, with the credit pulses
registered on the way back) and measured the sustained workload again:

.. list-table::
   :header-rows: 1

   * - request path
     - credit loop
     - accesses per cycle at depth 4
     - at depth 6
   * - one cycle (the RTL)
     - 4 cycles
     - 3.669
     - 3.858
   * - relayed, credits relayed
     - 6 cycles
     - 2.750
     - 3.828
   * - relayed, credits not relayed
     - 5 cycles
     - 3.159
     - not measured

Both forms of the relay miss the specification's 3.2 accesses per cycle at 4
entries, because each port visits a column in bursts of about ten requests to
one bank. The reserve is therefore not taken, and the request hop stays one
cycle. It must be met by the bus plan itself. The top-36 repeaters were
legalized into the channels at the height of the M6 lane that each bus took
over the banks, so the worst hop ran 1,255 um of net for a span of 691 um.
The request lanes below place every repeater by plan instead.

Bank partition
--------------

The bank holds every eighth column: 128 local columns. Its ports, all on the
north edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top's reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; four chains
   * - ``reqQ_valid`` (Q = 0 to 3)
     - in
     - 1
     - port Q writes a request into its queue in this cycle
   * - ``reqQ_data``
     - in
     - 164
     - the bank request, format below
   * - ``credit``
     - out
     - 4
     - bit Q pulses for one cycle when an entry of queue Q is taken
   * - ``conflict``
     - out
     - 1
     - pulses when two or more heads were ready and one was granted
   * - ``ret_valid``
     - out
     - 2
     - the two oldest responses exist (bit 0 the oldest)
   * - ``ret_port0``, ``ret_port1``
     - out
     - 2, 2
     - their ports
   * - ``ret_grant``
     - in
     - 1
     - the return arbiter takes the oldest response in this cycle
   * - ``rsp_valid``
     - out
     - 1
     - the output register holds a response in this cycle
   * - ``rsp_port``, ``rsp_edge``, ``rsp_tag``, ``rsp_data``
     - out
     - 2, 1, 8, 128
     - the response

Every output is driven by a register. Every input goes to registers or to the
SRAMs' pins after at most the arbiter's logic.

Bank request, 164 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 163:162
     - op: 0 read, 1 masked update, 2 edge read, 3 void read
   * - 161
     - space
   * - 160:159
     - word
   * - 158:152
     - local column (column / 8)
   * - 151:144
     - tag
   * - 143:128
     - mask
   * - 127:0
     - data

An edge read is a context read whose response carries the edge flag. A void
read touches no memory and returns zero data.

Memories and resources
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - macros
     - words
     - address
   * - context
     - two ``fakeram7_128x64`` side by side, behind ``ncs_sram_ctx``
     - 128 of 128 bits
     - local column
   * - line 0
     - one ``fakeram_256x128``, behind ``ncs_sram_line``
     - line words 0 and 2
     - ``{local column, word[1]}``
   * - line 1
     - one ``fakeram_256x128``, behind ``ncs_sram_line``
     - line words 1 and 3
     - ``{local column, word[1]}``

A void read uses no resource. The four line words of a column alternate
between the two line macros. The kit's model of ``fakeram_256x128`` ORs write
data into the stored word and its ``fakeram7_128x64`` is an empty stub, so the
project's own plain-write models stand for both (``sim/``). The macro reads
the old word when it reads and writes one address in one cycle. Its read data
is valid only in the cycle after a read.

Queues
~~~~~~

One FIFO per port of ``QUEUE_DEPTH`` entries of 164 bits (package parameter,
6 in this build, 2 to 6 accepted). Each entry is written from the input pins
through its own clock gate. The top never writes a full queue, because of its
credits. A queue entry is taken when its head is granted, and the credit bit
of that port pulses in the next cycle.

Arbiter
~~~~~~~

Each cycle the arbiter grants at most one queue head. A head is ready when:

- its resource is free: no update granted two cycles earlier to the same
  resource is in its write stage W now;
- for a read (read, edge or void), a response slot is free: the response FIFO
  entries plus the read in stage R number at most three.

The first valid head at or after the round-robin pointer is the protected
head. A ready head is eligible when it is the protected head, or when it uses
another resource than the protected head and, if it is a read, the protected
head is not a read. The arbiter grants the first eligible head at or after
the pointer. The pointer stands on the protected head until that head is
granted, then moves to the queue after it.

So while the protected head waits, no other head of its memory is granted,
and if it is a read no other read is granted, whatever it lacks in that
cycle. Heads of other memories (for a read, updates of other memories) are
still granted. A busy memory frees within two cycles, and a slot within the
time that the return arbiter takes to serve one response, so the protected
head waits at most that long, and every head becomes the protected head after
at most three others. This is the read slot pointer of the design review
(R6), extended to a busy memory (second review, case 1). The protocol model
of the bank pipeline found that a rule which held back only what the head
lacked in the current cycle still starves a context read: it lacks its
memory in one cycle and a slot in the next, and each competitor let through
takes away the other.

``conflict`` pulses in the cycle after a grant when two or more heads were
ready in the grant cycle.

Tag bound: a response FIFO entry waits at most 8 cycles for the return
arbiter, because it round-robins over eight banks for each port. While slots
are short they free at least every 8 cycles, and the held pointer hands them
to the four queues in turn, so a queue head is granted within 4 x 8 = 32
cycles. A read behind ``QUEUE_DEPTH`` - 1 others in its queue is granted
within 6 x 32 = 192 cycles at depth 6, then waits at most 4 x 8 cycles in the
FIFO and 8 cycles of pipeline: 232 cycles, under the 256 requests that its
port would have to accept to reuse the tag.

Read-modify-write
~~~~~~~~~~~~~~~~~

Three stages: A presents the address, R takes the SRAM data, W writes.

- A (cycle 3): the granted head drives its resource's address, chip enable and
  write enable low. Its fields go into the stage R register.
- R (cycle 4): the SRAM data arrives. If the write register holds an update
  of the same resource and address in W this cycle, its word replaces the
  SRAM data (forwarding). A read writes the response FIFO with ``{port, edge,
  tag, data}``, zero data for a void read. An update merges its data under its
  byte mask into the word and loads the write register with resource, address
  and word.
- W (cycle 5): the write register drives its resource with write enable high.

An update holds its resource in A and W. Stage R is free for another access,
which reads the stale word when it hits the word in W, and forwarding corrects
it. One write register is enough, because only one access is granted per
cycle. Back-to-back updates of one word therefore chain through the write
register with no lost byte.

Response FIFO and return
~~~~~~~~~~~~~~~~~~~~~~~~

The response FIFO has four entries of ``{port, edge, tag, data}`` in grant
order. The return report is a register written every cycle with the two oldest
responses, counting a read that will be in R in the next cycle as the youngest
possible entry: ``ret_valid`` and the ports ``ret_port0`` and ``ret_port1``.
When ``ret_grant`` is high the bank moves the oldest FIFO entry into its output
register (``rsp_valid`` high in the next cycle). ``ret_grant`` is never high
for an empty FIFO.

The report seen in cycle n was written at the end of cycle n-1. It already
leaves out the entry that a ``ret_grant`` in cycle n-1 removed, and it does
not yet leave out the entry that a ``ret_grant`` in cycle n removes. So in a
cycle with ``ret_grant`` high the report still names the leaving entry as the
oldest, and the return arbiter takes the second entry as the head (design
review R1). A report that counted the pop one cycle later would show the
removed entry as the head in cycle n+1, and the arbiter would grant it again.

Top units
---------

Tile port (four)
~~~~~~~~~~~~~~~~

- Input buffer of two entries. ``ready`` is a register: high when at most one
  entry will be held after this cycle.
- Head decode: bank ``column % 8`` (for an edge snapshot, of ``TILE_BOUND_P``),
  frame check, op check, credit check, edge buffer check. The head moves to
  the request station when its bank has a credit and, for an edge snapshot at
  ports 0 to 2, a buffer is free. An out-of-frame update or a reserved op is
  dropped from the head with its error bit and no credit.
- Tag counter: counts accepted requests.
- Credit counters, one per bank, from ``QUEUE_DEPTH`` down; the bank's
  ``credit[p]`` pulse adds one.
- Request station: the registers that drive one 164-bit bus past all eight
  banks, with one valid per bank. They stand together at the port centre.
- Output register: the valid and ``{tag, data}`` from the OR of the port's
  two return stations. The edge flag goes to the edge unit in the same cycle.

Return path
~~~~~~~~~~~

The central return arbiter stands at the middle of the north band. For each
port it grants, round robin, one bank whose head response is for that port.
A bank granted in the previous cycle reports a head that is leaving, so for
that bank the arbiter takes the second entry as the head (design review R1).
Each bank can therefore return one response per cycle, and each port receives
at most one per cycle. The grant is registered and reaches the bank in the
next cycle, and the bank loads its output register.

Each port has two port return stations
(``g_port_return[p].g_half[h].u_station``). The west station (h = 0)
collects banks 0 to 3 and the east station (h = 1) banks 4 to 7.

- Collection: an AND-OR over the station's four banks passes the bank whose
  ``rsp_valid`` is high and whose ``rsp_port`` names the station's port. The
  response's own port field selects the bus, so the data path has no arbiter.
- Station: registers the valid, the edge flag and ``{tag, data}``. The
  payload is clock gated and holds its last value while the station is idle.
- Merge: the port output register takes the OR of the two stations, each
  masked by its own valid (``ncs_collect``).

No priority is needed at either step, because the arbiter grants at most one
bank per port per cycle, so at most one bank selects a port's stations and at
most one station holds a response for the port.

Tile-edge unit
~~~~~~~~~~~~~~

Two 128-bit buffers per boundary, each free, reserved (with the tag) or full.
A buffer is reserved when port k sends an edge snapshot to its station, filled
when the response with the reserved tag reaches port k's output, and freed by
``edgeK_ack``. Buffers are reserved and presented in turn.

Register block
~~~~~~~~~~~~~~

The register block runs on ``reg_clk`` at the west end. The configuration
(``FRAME_COLUMNS`` and four ``TILE_BOUND_T``, 51 bits) and the status
accesses cross to ``clk`` over one request and acknowledge toggle pair, with
two-flop synchronizers and data held while a toggle is outstanding. Each
transfer carries a kind (configuration, status read, status write), the
status address and write data, and the whole configuration. The core answers
a status read with data held until its acknowledge toggle has been seen.

- A configuration write updates the register, starts a configuration transfer
  and acknowledges when that transfer's toggle comes back (second review,
  case 3).
- A status access starts a transfer of its own and acknowledges when it comes
  back.
- When either reset ends, a configuration transfer is sent before anything
  else, and the core keeps the tile ports' ``ready`` low until it is taken
  (design review R3).
- The register domain sees the synchronized core reset. While it is seen the
  register side returns its toggle to zero, keeps an unfinished status access
  pending, and issues it again after the resend (second review, case 2). The
  core side does the same on the synchronized register reset.

Conflict counters and the error bits live in the core domain. Each bank's
``conflict`` pulse is registered in the band over the bank's pin and counted
one cycle later. The pulse leaves the bank about 426 ps after the clock (run
top-37), and the counters stand beside the register block at the west end,
so without the stage bank 7's pulse missed setup by 93.4 ps at SS in top-37.
The counters were then placed over their banks (top-38), where the register
read missed by 129.2 ps, and together at the strip centre (top-40), where
bank 6's pulse still missed by 57.4 ps on the global routes. The stage has no
reset, because a bank holds ``conflict`` low in reset, and that reset ends in
the same cycle as the counters' reset.

Reset and clock
~~~~~~~~~~~~~~~

One reset synchronizer per domain (two flip-flops behind ``ncs_sync``). The
synchronized core reset is stretched to 64 cycles and reaches the ports, the
return path, the edge unit and every bank through three register stages, the
same depth everywhere, so that no credit returns to a counter that was already
reset (design review R5). In test mode both internal resets follow the reset
ports directly. Clock gates are ``ncs_clock_gate`` (ASAP7 ``ICGx1`` with its
test enable on ``scan_en``). All registers use synchronous resets, since the
ASAP7 scan flip-flops have no asynchronous reset.

Floorplan
---------

The store is a strip fixed between the tile decoders (north) and the
loop-filter engine (south). From north to south it holds a band of top logic,
one row of the eight partitions and a thin south margin.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - bank macros
     - 3,531 um2
     - two 16.72 x 21.6 um and two 16.72 x 84 um
   * - bank cells
     - about 2,700 um2
     - 20,000 cells, of which about 4,000 scan flip-flops at 0.36 um2
   * - partition
     - about 100 x 115 um
     - (macros + cells) / 0.54
   * - channels
     - 12 um
     - the specification's maximum, used for the supply straps and the bank taps of the clock
   * - row of partitions
     - 884 um
     - 8 x 100 + 7 x 12
   * - north band
     - 15 um planned, 21.6 um built
     - top logic of about 16,000 cells (about 2,500 um2) at under 25% of the band, so that the band's tracks stay free for the buses; built taller, see below
   * - die
     - about 900 x 140 um
     - 884 um plus the west end, 15 + 115 + 10 um tall; 6.4 to 1

The built band is 21.60 um (80 rows). At 15.12 um (56 rows) the top's own
cells, repair buffers and clock tree filled 78% of it, and the global route
left 3,280 overflow in the middle of the strip and in the row where the
banks' pins meet the band, with bus routes two to three times their span
(run records top-19 to top-25). With 24 more rows in the band's middle part
the overflow fell to 1,076 and setup on the global routes from -1710 to
-1225 ps (run top-25). The die is 877.8 x 148.8 um, 5.90 to 1.

The first placed bank (run bank-12) is 97.2 x 117.45 um at 54.7%, with 12,514
cells after synthesis at depth 6 and 15,573 after the clock tree. The
measured figures of each build are in the run records, and the outline is set
from them at RTL freeze.

Each partition stands on the same vertical grid, so one abstract serves all
eight. Inside a bank the two line macros stand against the south edge, one on
each side, with a context macro above each. Their pins face the centre (the
west column is mirrored), and the standard cells fill the centre, the queues
near the north edge and the read-modify-write logic between the macro
columns.

Band
~~~~

The band is cut in rows, and each unit is placed in a region of its own. The
detailed placer keeps every other cell out of a region, so the channels and
the rows between the regions stay free for the cells that join none: the
port and repair buffers and the OR of each port's two stations.

.. list-table::
   :header-rows: 1

   * - region
     - rows
     - across
     - holds
   * - tile port p
     - top 24 (6.48 um)
     - over banks 2p and 2p+1
     - ``u_port<p>`` but its request station
   * - request station p
     - 10 (2.7 um), just below the port
     - 60 um at the port centre
     - the request bus and valid registers and their clock gate
   * - return arbiter
     - between the station rows and the request stations
     - 60 um at the strip centre
     - ``u_return_arbiter``
   * - conflict stage b
     - as the return arbiter
     - 8 um over bank b's ``conflict`` pin, beside the arbiter where it would
       overlap it
     - the register that takes bank b's ``conflict`` pulse
   * - near port return station
     - 10, just above the escape rows
     - 60 um at the port centre
     - the station of the half that lies within 450 um of the port
   * - far port return station
     - 10, in one of two rows above the escape rows
     - 50 um column beside the strip centre
     - the station of the other half
   * - escape rows
     - lowest 6 over each bank (1.62 um, above its 0.54 um halo)
     - the bank's width
     - no cells
   * - edge unit
     - 20 of the south margin (5.4 um)
     - from 60 um west of boundary 0 to 60 um east of boundary 2
     - ``u_edge``

The escape rows leave the routing over each bank's pins to the pins' escapes
and the bus drops. In the channels those rows take cells as usual.

A half is near when its farthest bank edge lies within 450 um of the port
centre. In the built strip each port has one near and one far station: ports
0 and 1 collect the west half at the port and the east half at the centre,
ports 2 and 3 the opposite. The far stations stand in two columns, each
between its half and its port: the east halves' stations west of the centre
line and the west halves' stations east of it, ports 0 and 2 in the lower row
and ports 1 and 3 in the upper. A register at the centre line is at most
about 435 um from the farthest response pin of its half and about 440 um from
the farthest register of its port. At a column's outer edge the first part of
the east halves' hop grows to about 485 um, so where the placer puts these
registers is read from the placed top's path report (design review R8).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - top, north
     - 4 x (1 + 160 + 1 + 1 + 136) tile pins over their banks, three ``tileK_edge_free`` flags and ``clk`` at the centre: 1,200
     - M5, M7
   * - top, south
     - 3 x (1 + 128 + 1) edge pins under each boundary: 390
     - M5, M7
   * - top, west
     - ``reg_clk``, ``reg_rst_n``, ``rst_n``, 83 register pins, ``scan_en``, ``test_mode``, 16 scan pins: 104
     - M4, M6
   * - bank, north
     - 4 x 165 request, 1 grant, 6 report, 140 response, 4 credit, 1 conflict, ``clk``, ``rst_n``, ``scan_en``, 8 scan: 823
     - M5, M3

A bank's 823 pins are spread over its whole north edge, from 1 um inside each
corner, in one order for all eight banks: the four ports' requests, each with
its credit bit, then the return group, then reset and scan, with ``clk`` in
the middle. At the built width of 97.2 um that is a pin every 0.116 um, on M3
and M5 in turn. Pins over a macro column reach the cells through the channel
above the context macros. The wide spacing gives the top room for the escapes
and the bus drops.

Wires
~~~~~

The busiest cuts are the quarter points. There the strip carries four
request buses of up to 172 wires (164 bits and the valids of the banks still
ahead) and five return buses of 138 wires (valid, edge flag, tag and data):
the near collections of ports 0 and 1, the far collections of ports 2 and 3
and the far station's output of port 0, or their mirror images at the east
quarter point. With 32 credit wires, 56 report and grant wires and the flags
that is at most about 1,470 east-west wires, and about 1,330 at the centre,
which four return buses cross. No station's output runs back over its own
collection. M6 over the partitions gives 115 / 0.064 = 1,800 tracks, less
those under the supply stacks, and M4 and M6 in the band about 540 more. The
partitions use M1 to M5 only, so M6 over them is free.

The longest request hop runs from port 3's request station to bank 0's pins
for port 3: about 730 um from the farthest register to the farthest pin. At
0.5 to 0.65 ps/um on M6 with LVT repeaters it takes up to 475 ps, which
leaves room in one 943 ps cycle for the launching register, the receiving
gate, 30 ps of uncertainty and 5% OCV. The return arbiter's region at the
centre of the band is at most about 450 um from a bank's report and grant
pins.

The bank's timing view checks its inputs with fixed setup and hold times and
gives its pins no slew limit. Without a limit of its own, repair at the top
left a request net into four banks with one BUFx12f at its source and a
2.4 ns slew at the far bank (run top-29). The top's constraints therefore put
the cells' 320 ps limit on every pin, so that repair spaces repeaters along
each bus.

Each request net runs on a lane of its own: one M6 track over the banks,
taken from the tracks that lie clear of the M8 supply pairs, so that no
stacked via stands on it (1,004 such tracks between y 12.9 and 123.2 um for
688 nets: 4 x 164 data bits and 32 valids). Port p's chains start in the
channel under its centre, between banks 2p and 2p+1, one running west and
one east. Every channel that a chain crosses holds one BUFx6f at the lane's
height, which drives the next channel's repeater and the pin of the bank
between them, so a stage is one bank and one channel long (about 112 um)
and the drop to the pin is a vertical stub above it. Ports 0 and 3 reach
seven banks in one direction and take the lanes nearest the pin row, where
the stubs are shortest. The flow places the 5,348 repeaters before global
placement on free sites of the channel rows, marks them and their nets
do-not-touch, and keeps them FIRM, so that neither placement nor repair on
the global routes can move a repeater off its lane. Placed, the stage costs
about 65 ps, and the slowest hop (port 2 to bank 0) had 105 ps of slack in
run top-37. Routed and extracted in top-37, the hops to the far banks
missed by up to 30 ps until the ECO took 120 lane repeaters to SLVT.

Repair may not touch a lane, so the cell that drives each lane out of its
port is taken to x4 on the last global route. In top-37 these were INVx1
cells, and their lanes reached 0.52 ns of slew at SS.

Slew is not repaired again on the last global route. Repaired there with
margins of 35% (runs top-41 to top-44), it took top-43's slew misses at SS
from top-37's 795 pins to 88, but its 1,600 buffers crowded the band around
the stations of ports 1 and 2, and the detailed route began with twice
top-37's markers and ended with 4,880. Without it (top-45) the first pass
left 18,359, as in top-37. The second global route replaces the routes that
the first repair was made on, and extraction put top-37's slews 23% over
that route's estimate at the median, so the long band hops come out over
the limit; they want a repair that keeps its buffers out of the stations'
rows.

A lane has no drop repeater. Run top-39 gave a lane more than 60 um below
the banks' top one in its first channel's top rows, under the request
station, because in top-37 the station's flop drove up to 115 um down the
channel into two repeaters (545 ps of slew at SS). The lane's driver is now
sized on the last global route instead (above), and in top-43 the drops,
about 160 together in each channel under ports 1 and 2, were the worst node
of the IR drop (2.09% on VDD).

The lane nets are named apart from their repeaters, because the SPEF reader
leaves an instance's pins without parasitics where a net has the instance's
name.

Clocking
--------

``clk`` enters at the north centre and runs east and west on a trunk in the
band: three levels of equal BUFx24 branches end in one tap over each bank.
A branch longer than 100 um gets a BUFx24 half way along, because the root's
438 um net, once routed, took 291 ps with an 881 ps slew.
Each tap drives its bank's ``clk`` pin, the clock gates over its eighth of the
strip, and one local buffer whose tree reaches the ungated registers there.
A gated register is therefore a gate and a tree away from its tap, as an
ungated one is a buffer and a tree. The tree builder balances each net on its
own, so the flow then measures every branch from the tap to its registers'
mean arrival and puts delay buffers in front of the faster branches until all
match the slowest. A bank counts as a branch with its own insertion delay
(about 110 ps at SS), so that the hops between band and bank see little skew.
The south margin's local buffer and clock gates hang on a feed buffer beside
their tap, so that the tap's own net stays in the band with the bank's clock
pin, and the balance measures their branches from the tap, through the feed.
In top-37 the tap's net ran 135 um down a channel to them, with 76 ps of
clock slew at ``u_bank1/clk`` against 60. No register stands in a channel:
the edge unit's reset pipe is placed with the edge unit, and each bank's
reset pipe with its conflict stage in the band. Left free in top-37, they
stood at the channels' tops and bottoms, and a band leaf net that reached
them ran 108 um down a channel (167.6 ps of clock slew at TT).

The routes lengthen some branches: in top-37 they spread 83.4 ps after the
second global route against 20.4 ps after the tree. Delay buffers made on
the routes upset the estimator, so the ECO stage trims the branches on the
extracted routes by thresholds alone: from the trunk down, a clock cell
whose branches are all early goes one threshold slower, one whose branches
are all late one faster, as long as worst setup and hold stay where they
were (52.5 to 31.6 ps in top-37, and sign-off's port skew 0.0479 ns).

Three return stations take useful skew: the clock gates of port 0's and
port 1's east stations and port 2's west station are brought to the slowest
branch plus 80 ps, and the trim keeps that offset. Their payload registers
take the bank responses at the end of the longest collection hops, while
their paths out to the ports' response registers had at least 167.9 ps of
slack in top-53. The stations' valid registers and every port register stay
on the balanced tree (top-59).

``reg_clk`` enters at the west edge and clocks only the register block there.
In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high.

Inside a bank, the SRAMs' clock pins hang on the register tree, not on a
macro tree of their own, so that the SRAM's read data and the stage R
registers share their clock.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate takes ``scan_en`` as
its test enable. A bank has four chains, stitched by location. The top has
eight chains: chain k enters at ``scan_in[k]``, runs through bank k's four
chains in turn, and then through the top's own registers over bank k before it
leaves at ``scan_out[k]``. The register domain's 118 registers stand at the
west end and go last in chain 0, which ends on the ``reg_ack`` register. The
chains therefore cross from ``clk`` to ``reg_clk`` once, at one scan input, and
that step is timed in the ``shift`` mode, where the tester drives both clocks
at one period. ASAP7's scan flip-flops have an inverting output only, so every
stage inverts.

Power
-----

The static IR drop limit of 3% is split 1% in a bank and 2% at the top,
because the drops add. A bank's grid runs on M1, M2 and M5 with M5 pins. The
top's mesh runs on M8 and M9, with stacked vias to the band's M5 straps and
to the banks' M5 pins. M8 and M9 carry no signals, so their straps are
1.9 um wide, just under the layers' 2 um limit, and the M9 pairs stand
10 um apart.

Each bank draws about 21 mW, four fifths of the store's power, through its
M5 pins, which reach the mesh only where an M8 strap crosses them. Over the
banks there is therefore an M8 pair every 10 um, ending 14 um short of the
banks' north edge, because the stacks of a pair at that edge stood among the
banks' signal pins, where most of top-26's router markers lay. The IR
analysis draws a bank's current from its M5 pins at their middle, so the
seventh pair gives way there to six straps 0.48 um wide, three of each rail,
with stacks 0.28, 0.84 and 1.4 um from that point. With the pair, its VSS
strap lay on the point and its VDD strap 3.4 um away, and the VDD current ran
that far along the 0.12 um pins: 12.6 mV of top-37's 24.3 mV (3.47%). The
physical bank draws its current along the whole pin, so the real gain is
smaller than the analysis shows.
Every stack blocks the M6 tracks under it, so each keeps six rows of cuts.
Its M6 pad is then 0.45 um tall, under the 640 nm limit of that layer's
width, and it blocks about six M6 tracks, against ten under the 0.8 um
straps of top-31.

The band has two pairs. One stands in its top rows over the tile ports, and
one over the band's row of bump sites, so that the bump current reaches M8
without climbing an M9 strap and the band's M5 straps (0.312 um wide) carry
their current at most 8 um. With one pair at the top, a drop analysis of
top-31 gave 43.8 mV at the band's south rows. The banks' grid has no halo on
their north side, since with one the band's M5 straps stopped a row short of
its lowest rail.

The stacked vias use a cut pitch of 0.08 um, which the V6 spacing rule
needs. The mesh is fed at bump sites in four rows over the strip, one site
over every fourth pair of M9 straps in each row (40 um apart), alternating
between the rails from site to site and from row to row, so that a rail's
bumps stand about 53 um apart. A bump's 16 um pad feeds
its strap at five points, which sign-off takes as its feed points
(signoff/ncs_top_bumps.toml, written by scripts/bumps.py from the floorplan).
Macro power is taken as the specification gives it: 2.0 mW for each 256x128
macro and 0.8 mW for each 128x64 macro.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - uncontended read
     - 8 cycles, limit 9 (9 with the request relays)
   * - request hop
     - about 730 um of repeated wire on M6 with LVT repeaters and no logic, in one cycle
   * - collection hop
     - two cycles, each at most about 450 um from the farthest register to the farthest pin
   * - SRAM read to write register or FIFO
     - 218 ps clock to output (240 ps with the 10% derate of a typical-only view), about 400 ps left for forwarding, merge and wire
   * - bank ports
     - the bank's measured port paths and a 10 ps margin, the rest of the cycle to the top (below)
   * - cells
     - 20,000 per bank and 16,000 for the top's own logic, set by ``QUEUE_DEPTH`` after the first synthesis
   * - sustained workload
     - 3.2 accesses per cycle at 4 entries, half masked updates

The SRAM figures rest on the kit's typical-only view of the fakeram macros and
are estimates.

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank is closed against one set of port budgets that holds at all eight
positions in the strip, written by ``scripts/budgets.py``. A budget is the time
that a path spends outside the bank, from the mean clock arrival at the
bank's registers. The figures are listed in the bank port budgets note.

The max budgets give the top what the bank does not need. The bank is built
on one budget for each group. For each group the bank's own path, from its
clock to an output pin or from an input pin to its registers, was measured at
SS on the routed bank of run bank-16. The group's max budget is the 943.4 ps
period less 30 ps of uncertainty, that path and 10 ps for the bank's next
layout.

One budget for a whole group does not hold at the top. The far banks' request
bits reach the bank up to 779 ps after its clock (top-43, flat timing), while
the group's worst path inside the bank, through a queue's head register,
needs about 308 ps. The bits that arrive late end at the bank's first
register. The bank is therefore signed off on a budget for each port bit,
taken from its routed layout. ``make bank-port-times`` times every port bit
at SS and FF, each corner in a session of its own, against the group budgets,
and writes the worst slack of each bit into ``flow/ncs_bank/port_times.txt``.
A bit's max budget is its group's plus that slack, less 10 ps, rounded down to
10 ps. The sign-off SDC ``constraints/bank_budgets_by_bit.sdc`` sets these
delays over the group's on the same ports.

We tried building the bank on the per-bit budgets too (bank-19). With only
the margin left on its short input paths, the hold repair after the tree
could not add delay there, and on the global routes it found about 350
endpoints within its margin and crowded the pin row until the global route
failed (GRT-0232). The bank is therefore built on the group budgets, which
leave it more of the cycle than every bit's sign-off budget except where the
rounding takes up to 9 ps, and the per-bit budgets are measured again from
every new bank layout.

The min budgets stay the top's own estimate, from its shortest paths at the
FF corner, taken as half of their SS delay with the wire at 0.5 ps/um. An
input's min budget is the launching register and its shortest wire, less 15
ps of skew. An output's is the shortest wire less the capturing register's 10
ps hold and 15 ps of skew, which is negative (about -22 to -25 ps), so the
bank must hold each output that long after the clock. The reset's is the
exception. Its last stage stands right over the bank and reached the pin 6.3
ps after the clock at FF on top-43, against the estimate's 39.9 ps, so its
min budget is the earliest arrival that the bank's hold allows plus 25 ps
(0 ps on bank-18). ``scan_en`` is false-pathed in the bank, and the scan ports
follow the bank's own chain ends, so these keep the top's own estimate on both
sides: 85 ps from the launching register and 0.65 ps/um over the longest run,
with 15 ps of skew.

On bank-18 the request bits' max budgets range from 570 to 780 ps, so the
bank keeps between 133 and 343 ps of the cycle. The output budgets range from
660 ps (credits) to 790 ps (response data). Against top-43's flat timing, 14
bank port bits would miss them, against 966 for the group budgets.
