Argyle-NCS interface
====================

Argyle-NCS is the neighbor context store of the decoder. Four tile decoders
read and rewrite the above-row context and the loop-filter lines through four
tile ports on the north edge, the loop-filter engine takes boundary snapshots
from three edge ports on the south edge, and software sets the frame through a
register port on the west edge. This note gives everything that is seen at
those ports, fully enough to verify the store from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - core clock, 943.4 ps (1.06 GHz); every tile and edge port is sampled on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``reg_clk``
     - in
     - register clock, 5.0 ns, asynchronous to ``clk``; the register port is sampled on its rising edge
   * - ``reg_rst_n``
     - in
     - register reset, active low, asynchronous to ``reg_clk``

Both resets are synchronized into their own domain by two flip-flops. A reset
pulse must cover at least one rising edge of its clock. The register block is
reset at the fourth rising edge of ``reg_clk`` after ``reg_rst_n`` falls, and
the core's units at the seventh rising edge of ``clk`` after ``rst_n`` falls.
Until that edge the domain runs on: ``reg_ack`` can still be high at the
fourth edge, for an access finished before the reset, and a tile port can
still accept a request at the seventh, which is then in flight. Inside, every
control register has a synchronous reset (the held read data of the register
handshake has none, so that a core reset cannot change it while the register
side samples it). The synchronized core reset is held for 64 ``clk`` cycles
after its release, and the register reset for 8 ``reg_clk`` cycles after its
release, so that each domain sees the other's reset, clears its half of the
register handshake and lets that clear come back before the reset ends. This
holds for any ``reg_clk`` period up to 10 ns.

Both clocks must run during a reset. Outside a reset either clock may stop; an
access that needs the other domain waits for its clock.

Tile ports
----------

There are four tile ports, ``tile0_`` to ``tile3_``. Port ``p`` sits on the
north edge over banks ``2p`` and ``2p+1``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tileP_req_valid``
     - in
     - 1
     - a request is offered
   * - ``tileP_req_ready``
     - out
     - 1
     - the port accepts a request in this cycle; driven by a register
   * - ``tileP_req_data``
     - in
     - 160
     - the request, format below
   * - ``tileP_rsp_valid``
     - out
     - 1
     - a response is valid for this one cycle; the decoder always takes it
   * - ``tileP_rsp_data``
     - out
     - 136
     - ``{tag[7:0], data[127:0]}``

A request is accepted in a cycle in which ``tileP_req_valid`` and
``tileP_req_ready`` are both high. Before acceptance, ``valid`` and the request
may change or drop in any cycle; the port takes the request that is on its
pins in the cycle of acceptance. A port accepts at most one request per
cycle, and can accept one in every cycle while its banks keep up.

Request format
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 159:158
     - op
     - 0 read, 1 masked update, 2 edge snapshot, 3 reserved
   * - 157
     - space
     - 0 context word, 1 line word
   * - 156:155
     - word
     - line word 0 to 3; ignored for the context space
   * - 154:145
     - column
     - 8-pixel column, 0 to 1023
   * - 144
     - reserved
     - written as zero, ignored
   * - 143:128
     - mask
     - update byte enables: bit ``i`` writes ``data[8i+7:8i]``
   * - 127:0
     - data
     - update data

Column ``c`` is held in bank ``c % 8`` at bank-local column ``c / 8``. The
context space holds one 128-bit word per column. The line space holds four
128-bit words per column (``word`` 0 to 3): the last four luma rows and two rows
of each chroma plane as 10-bit samples. The store does not interpret the bits
of a word.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - op
     - response
     - effect
   * - read
     - one, with the word
     - none
   * - masked update
     - none
     - bytes whose mask bit is set take the new data, the others keep theirs
   * - edge snapshot
     - one, with the context word of the tile's right bound column
     - tiles 0 to 2 also put the word into the boundary buffer (below)
   * - reserved
     - none
     - discarded, error bit set

The edge snapshot takes its column from ``TILE_BOUND_P`` and ignores the
request's ``space``, ``word`` and ``column`` fields. Its column is not checked
against the frame width. A read and an update are checked: a column at or
above ``FRAME_COLUMNS`` is out of frame.

- An out-of-frame read is passed to its bank marked void, takes its place in
  that bank's order and returns a response of zero data under its tag.
- An out-of-frame update is discarded with no response.
- Each of the three sets its sticky bit in ``ERROR``.

An update with an all-zero mask is a legal update that changes nothing.

Tags
~~~~

Every accepted request, of any op, takes the port's next tag: the number of
requests that the port has accepted since the end of the last core reset,
modulo 256. The first request after reset has tag 0. An update, an
out-of-frame update and a reserved op use up a tag and return nothing, so the
decoder can predict every tag. Each accepted read and edge snapshot returns
exactly one response, with its tag in ``tileP_rsp_data[135:128]``.

No two outstanding reads of one port ever carry the same tag. A read leaves
the port's head once its bank has a credit (and, for a snapshot, a buffer is
free), and its response returns within 232 cycles after that (the bound is
derived in the plan, under the bank arbiter). While the head waits, the port
accepts at most one more request, so fewer than 256 requests are accepted
while any read is outstanding. A snapshot that waits for ``edgeK_ack`` can
therefore make the time from acceptance to response as long as the engine
takes, but never reuses a tag.

Order
~~~~~

- Requests from one port to one bank are performed in the order in which the
  port accepted them. A read after an update from the same port to the same
  word returns the updated word.
- Responses of one bank to one port come back in the order of the requests.
  Responses from different banks may pass each other.
- Requests from different ports are performed in the bank's grant order,
  which is free. In particular, when two ports update, or read and update, the
  same word, either order may occur, and a read returns the word either before
  or after the other port's update. The decoder must order such accesses
  itself.
- Back-to-back updates to one word, from one port or from several, all take
  effect: each merges its bytes into the word that the one before left. No
  update is lost.
- An edge snapshot is ordered like a context read of its column from its
  port. It sees every earlier update of its port to that word.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

An uncontended read or edge snapshot returns 8 cycles after acceptance:
accepted in cycle 0, ``tileP_rsp_valid`` high in cycle 8. The limit is 9. One
bank can take one request in every cycle, and return one response in every
cycle. A masked update reads its memory in the cycle of its grant and writes
it two cycles later, and the memory is free for another access in the cycle
between. Updates to one memory run at one every two cycles, updates that
alternate between two memories of a bank at two every three, and requests to
the other memories fill the gaps. A bank holds its
context words in one memory and its line words in the other two, words 0 and
2 of a column in one and words 1 and 3 in the other.

Each port holds ``QUEUE_DEPTH`` credits per bank (6 in this build). A request
whose bank has no credit waits at the head of the port and stops the port's
later requests. A credit comes back four cycles after it was used, when the
bank takes the request from its queue, so one port can stream to one bank at
one request per cycle.

The port holds up to two accepted requests in its input buffer.
``tileP_req_ready`` falls in the cycle after that buffer fills and stays low
while the port is in reset or is waiting for the configuration after a reset.

Boundary snapshots
------------------

Boundary ``k`` (0 to 2) lies between tiles ``k`` and ``k+1``. Tile ``k``
produces its snapshots and the loop-filter engine takes them.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tileK_edge_free``
     - out
     - 1
     - producer flag: at least one of the boundary's two buffers is neither reserved nor full
   * - ``edgeK_ready``
     - out
     - 1
     - consumer flag: the oldest snapshot of the boundary is in its buffer
   * - ``edgeK_data``
     - out
     - 128
     - the oldest snapshot, valid while ``edgeK_ready`` is high
   * - ``edgeK_ack``
     - in
     - 1
     - one-cycle pulse: the engine has taken the oldest snapshot

Each boundary has two 128-bit buffers, used in turn. The flag pair follows the
producer and consumer semaphores of the Broadcom mediaDSP paper (section
"Task-based programming model"): one flag at each end, and each end changes
the other's flag by a single event.

1. Tile ``k`` issues an edge snapshot. The port holds it at its head until a
   buffer is free, then sends it and reserves that buffer. The reservation
   records the tag.
2. The response with that tag reaches port ``k``'s output. In the same cycle
   as ``tilek_rsp_valid`` the word is written into the reserved buffer, which
   becomes full.
3. ``edgeK_ready`` rises in the next cycle if that buffer is the oldest.
4. The engine pulses ``edgeK_ack``. ``edgeK_ready`` is low in the next cycle,
   and the oldest buffer becomes free at its end. From the cycle after that
   the next snapshot, if its buffer is full, is presented, and
   ``tileK_edge_free`` shows the freed buffer.

``edgeK_ack`` while ``edgeK_ready`` is low is ignored. Tile 3 has no right
boundary: its edge snapshot is a plain context read of its bound column and
uses no buffer.

The waiting snapshot cannot deadlock provided that the engine's ``edgeK_ack``
never waits for a later request of tile ``k`` (tile ``k``'s requests behind
the snapshot stay queued until a buffer frees).

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - an access is requested; held high with the fields below until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - byte address; bits 1:0 are ignored and bits 15:2 are decoded in full
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle pulse: the access is done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid in the cycle of ``reg_ack``

An access is done in the cycle in which ``reg_req`` and ``reg_ack`` are both
high. ``reg_req`` may stay high in the next cycle for a new access, whose
fields the block then samples afresh. A register domain in reset acknowledges
nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0000
     - ``FRAME_COLUMNS``
     - 10:0
     - RW
     - 1024
     - frame width in 8-pixel columns; a column at or above it is out of frame; any 11-bit value is kept
   * - 0x0010 + 4t
     - ``TILE_BOUND_T`` (t = 0 to 3)
     - 9:0
     - RW
     - 256t + 255
     - right bound column of tile t, read by its edge snapshot
   * - 0x0020
     - ``ERROR``
     - 11:0
     - R, write 1 to clear
     - 0
     - bit p: out-of-frame read at port p; bit 4+p: out-of-frame update; bit 8+p: reserved op; a write of 0 changes nothing
   * - 0x0040 + 4b
     - ``CONFLICT_B`` (b = 0 to 7)
     - 31:0
     - R, any write clears
     - 0
     - cycles in which bank b had two or more queue heads whose memory and response slot were free, and granted one; saturates at 0xFFFFFFFF

Unlisted bits read as zero. A read of an unlisted address returns zero and a
write to it is ignored; both are acknowledged.

``FRAME_COLUMNS`` and ``TILE_BOUND_T`` are the configuration. They are held in
the register domain and copied into the core as one transfer. ``ERROR`` and
``CONFLICT_B`` are the status. They are kept in the core domain and reached by
a transfer in each direction.

- A configuration read is acknowledged from the register domain within two
  ``reg_clk`` cycles of the first edge that samples its fields.
- A configuration write is acknowledged only after the core has taken a
  transfer that carries the written value. From the cycle after ``reg_ack``,
  that is at every ``clk`` edge after the ``reg_clk`` edge that ends the
  acknowledge cycle, every request that a tile port accepts is checked against
  the new value. Requests accepted earlier, edge snapshots included, may use
  either value.
- A status access is acknowledged after the core has performed it. A read
  returns the value at that moment, and a clear takes effect then. A conflict
  is counted one core cycle after the cycle in which it occurs, so a conflict
  in the cycle before a clear is lost with the clear, and an error event in
  the same cycle as a clear.
- A status access is not started while the core is in reset or while the
  configuration is being sent again after a reset. An access has started once
  the register block has sampled it. An access that was started and not
  finished when the core reset began is kept and issued again after
  that resend. It then returns the value after the reset.

A register access takes a few cycles of each clock (about 3 ``clk`` and 3
``reg_clk`` cycles each way).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - The core domain is cleared: bank memories keep their contents, every
       queue, buffer, credit, tag counter, edge buffer, ``ERROR`` and
       ``CONFLICT_B`` are cleared. Responses in flight are lost, and an update
       in flight may or may not be performed.
       The registers keep their written values and are sent to the core again
       when the reset ends. Tile ports keep ``ready`` low until that transfer
       is taken.
   * - ``reg_rst_n`` alone
     - The configuration returns to its reset values. The core keeps running
       on the old configuration until the register reset is seen, then holds
       every tile port's ``ready`` low until the reset values have been sent
       and taken. Queued and in-flight requests finish normally. Requests
       accepted before the register reset may use either configuration.
   * - both
     - Both of the above.

The outcome never depends on how many register writes came before. No port
accepts a transfer while the logic behind it is in reset: ``ready``,
``tileP_rsp_valid``, ``tileK_edge_free`` and ``edgeK_ready`` are low from the
eighth rising edge of ``clk`` after ``rst_n`` falls, and the edge buffers
ignore ``edgeK_ack``; ``reg_ack`` is low from the fifth rising edge of
``reg_clk`` after ``reg_rst_n`` falls; each until its reset ends. ``ready``
returns at all four tile ports in one cycle, since one transfer releases
them.

The first request after a reset can be accepted in the first cycle in which
``ready`` is high.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable for every scan chain and clock gate
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode: both internal resets follow ``rst_n`` and ``reg_rst_n`` directly
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

In the functional mode ``scan_en`` and ``test_mode`` are low. The tile, edge
and register ports are defined only with ``test_mode`` low, and after a test
mode both resets are applied with ``test_mode`` low.
