Protocol models
===============

The ordering and replay rules of the store are checked with two Murphi models
and the Rumur checker. Both are synchronous: one firing of the clock rule is
one ``clk`` cycle, every register of the modelled logic is a state variable,
and the inputs of a cycle (offered requests, ``edgeK_ack``, ``ret_grant``)
are parameters of that rule. The core reset and, in the pipeline model, new
queue heads come from rules of their own between cycles. A message in flight is an explicit record in a
queue entry, stage or register, and a message that arrives where the state
does not expect it stops the check with an assertion.

- ``model/murphi/messages.m`` covers the protocol between a tile port, its
  credits, the bank queues and arbiter, the response FIFO, the return report,
  the central return arbiter and one boundary's edge buffers.
- ``model/murphi/pipeline.m`` covers one bank cycle by cycle: the queue
  heads, the round-robin arbiter with its pointer rule, stages A, R and W on
  the three resources, the write register with forwarding and the response
  FIFO slot count.

Running the models
------------------

``make -C model/murphi`` builds both checkers under ``build/murphi`` and runs
them with 4 threads and a time-out of 300 s. A time-out fails the run. The
figures below were measured on the 15-core development machine while other
jobs were running, so times vary by a factor of about two.

.. list-table::
   :header-rows: 1

   * - command
     - model and size
     - states
     - time
   * - ``make``
     - messages, 2 ports, 2 banks
     - 4,748,381
     - 92 s
   * - ``make``
     - pipeline, 3 queues
     - 4,229,968
     - 24 s
   * - ``make four-queues``
     - pipeline, 4 queues
     - 58,254,464
     - 7 min
   * - ``make -j3 broken``
     - 19 seeded faults
     -
     - 5 min

Compiling each checker takes about 15 s more. The four-queue run is too long
for the default target and is kept as a separate target. ``make broken``
builds a copy of a model with one rule broken for every case in the
Makefile and passes only if each copy fails with its expected message.

Message model
-------------

Size and contents:

- Tile port 0 with its two-entry input buffer and registered ``ready`` and
  its credit counters for both banks. It offers reads of either bank,
  updates of bank 0 and edge snapshots (``TILE_BOUND_0`` is in bank 0), or
  nothing, in every cycle.
- Tile port 1 issues reads of bank 0 only, straight into the bank queue, with
  its own credit counter. It supplies the collisions in the bank arbiter, the
  response FIFO and the return arbiter.
- Two banks, each with one queue per port of depth 2 (``QUEUE_DEPTH`` = 2),
  a round-robin arbiter with the slot rule and its pointer rule, stage R, a
  response FIFO of 2 entries, the two-entry return report, the credit pulse
  registers, the ``ret_grant`` register and the output register.
- The central return arbiter, one round-robin pointer per port, which takes
  the second report entry of a bank that it granted in the previous cycle
  (R1).
- Boundary 0 with two buffers used in turn (free, reserved, full), the
  reservation at the head of port 0, the fill when the response reaches the
  port, the registered ``edge0_ready`` and the registered ``edge0_ack``
  (``edge0_ready`` low in the next cycle, the buffer free at its end). The
  engine acknowledges within two cycles of ``edge0_ready``.
- A core reset that can be asserted in any cycle. It reaches the ports, the
  banks, the return path and the edge unit after the same number of stages,
  clears every register of the core and keeps the bank memories. ``ready``
  stays low for one cycle after it for the configuration transfer.

Each bank word carries one byte for port 0, and an update of port 0 inverts
that byte. The model keeps the last value that port 0 wrote to each bank.

Checks:

- Ownership: every credit of a port at a bank is held by exactly one of the
  counter, a queue entry or a credit pulse, and no credit pulse takes a
  counter above ``QUEUE_DEPTH``. Every reserved edge buffer is held by
  exactly one snapshot in flight and a free or full buffer by none. The
  response FIFO and stage R never hold more than the slots. No queue, input
  buffer or FIFO is written when full, ``ret_grant`` never meets an empty
  FIFO, no port receives two responses in one cycle and no response fills a
  buffer that is not reserved.
- Data: a read of port 0 finds the byte of the last update that port 0 made
  to that word before it. The check is made where the bank reads the word.
- Order: one read of port 0 to bank 0, chosen freely by the checker, is
  marked. Every response of that bank to port 0 that was accepted before it
  must reach the port before it, and no later one may.
- Tags: tags are not stored. While the marked read is outstanding the model
  counts the requests that port 0 accepts, and a count that reaches the tag
  modulus (16 in the model) means a request took the tag of an outstanding
  read.
- Deadlock: Rumur's deadlock check is on. Since the inputs can always idle,
  it finds no stuck state by itself, so the head of the input buffer of port
  0 must also move within 9 cycles.

Left out:

- Tile ports 2 and 3, boundaries 1 and 2, the input buffer and head logic of
  port 1, the data and the marks of port 1 and the order check at bank 1,
  which only port 0 uses.
- The request station, the return station and the port output register.
  They are fixed delays, so the model returns a read in 5 cycles, not 8.
- The output ``tile0_edge_free``. The head of port 0 looks at the buffer
  states directly.
- Void reads, out-of-frame requests and reserved ops, ``ERROR``,
  ``CONFLICT_B`` and the whole register block with its handshake.
- Tags as numbers, the line space and the 128-bit data.
- A response FIFO of 4 entries in the default run. A scratch run with 4
  entries, the wait bound at 30 cycles and the tag modulus at 32 found no
  error in 13,456,869 states, but took 250 s with 6 threads and did not
  finish within 300 s with 4.
- The length of the reset. One cycle is modelled, which with equal depths
  clears the same as 64.

Pipeline model
--------------

Size and contents:

- Three queue heads (four in ``make four-queues``). A new head can appear in
  any cycle in which the queue's head is empty, as a read, void read or
  update of the context, line 0 or line 1 resource.
- The arbiter: eligibility by resource and by slot, the round-robin pointer
  and the pointer rule, with two switches that select between the rule of
  the plan and the corrected rule below.
- Stage A with the SRAM read, stage R with forwarding from the write
  register, merge and the FIFO write, stage W with the SRAM write.
- The response FIFO as a count, with the read in R counted for the slot
  rule. ``ret_grant`` may come in any cycle in which the FIFO is not empty
  and comes at the latest in the third cycle of a FIFO head.

The address of a context access and the mask of an update are chosen when
the head is granted. Only the context word at address 0 carries data (two
bytes of one bit). Every other word carries a marker, so a forward from the
wrong resource or address shows as data of another word. An update inverts
the bytes under its mask, so every byte it writes changes. All words are kept
relative to the memory, and idle fields are undefined.

Checks:

- Data: a read in R finds the word with every update granted before it, and
  an update in R merges into that word, so no byte is lost. The memory
  matches the reference whenever no update of the word is in flight.
- Resources: no cycle has an access in A and a write in W on one resource.
- Slots: the response FIFO never overflows.
- Starvation: the head of queue 0 must be granted within 8 cycles (11 with
  four queues). The pointer starts at any queue, so queue 0 stands for every
  queue.
- Order: within the bank, order is the grant order. Reads and updates take
  effect in that order (the data check) and a queue is served from its head
  only. The order of responses leaving the FIFO is checked in the message
  model.

Left out: the return arbiter (replaced by the bound above), the queues
behind the heads, the ``conflict`` output, the data of every word but one
and the real mask width.

Seeded faults
-------------

Every check was seen to fail. ``make broken`` runs the following cases.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - caught by
   * - ``plan-pointer-rule``
     - pointer rule as in the plan
     - head of queue 0 starved
   * - ``no-first-valid``
     - rule held only at the pointer
     - head of queue 0 starved
   * - ``hold-while-lacking``
     - competitors held back only for what the held head lacks in that cycle
     - head of queue 0 starved
   * - ``no-forwarding``
     - write register not forwarded
     - read misses an earlier update
   * - ``forward-any-address``
     - forwarding compares the resource only
     - data of another word
   * - ``no-resource-rule``
     - W not checked at grant
     - A and W on one resource in one cycle
   * - ``pipeline-slot``
     - slot rule allows four
     - response FIFO overflow
   * - ``merge-stale``
     - update merges into the SRAM word
     - update lost
   * - ``no-write``
     - stage W does not write
     - memory matches reference
   * - ``bank-reset-late``
     - banks see the reset one stage after the ports
     - credit above QUEUE_DEPTH
   * - ``no-second-entry``
     - return arbiter always takes the first report entry
     - ret_grant for an empty response FIFO
   * - ``slot-rule``
     - slot rule allows two with a FIFO of two
     - response FIFO and stage R within the slots
   * - ``no-edge-check``
     - snapshot sent without a free buffer
     - every edge buffer has one owner
   * - ``responses-swapped``
     - FIFO returns its second entry first
     - response overtook an earlier one
   * - ``update-dropped``
     - update lost when its queue holds another entry
     - read misses an update of its port
   * - ``two-grants``
     - return arbiter grants every bank with a head for the port
     - two responses at one port in one cycle
   * - ``lost-credit``
     - port 0 ignores credit pulses of bank 1
     - every credit has one owner
   * - ``tags-9``
     - tag modulus 9
     - tag of an outstanding read reused
   * - ``wait-8``
     - head wait bound 8
     - head of port 0 waits too long

Findings
--------

Pointer rule lets a read starve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pointer rule of the plan (Argyle-NCS plan, section Arbiter) holds back
competitors only for what the head at the pointer lacks in the current cycle.
A read can lack its resource in one cycle and a slot in the next, and each
time the rule lets through the competitor that takes away the other. The
pipeline model finds a read that waits without end, in two forms. Scratch
runs with the wait bound raised to 30 cycles reach it in the repeating
pattern below.

In the first form the read is at the pointer. Port 2 holds a context read A.
Port 1 streams line 0 reads L and context updates U, the FIFO holds four
entries and ``ret_grant`` comes every third cycle (cycle numbers as in the
bench case below):

.. list-table::
   :header-rows: 1

   * - cycle
     - head port 1
     - head port 2
     - grant
     - R
     - W
     - FIFO
     - ``ret_grant``
   * - 6
     - L
     - A
     - none
     - U
     -
     - 4
     - 1
   * - 7
     - L
     - A
     - L
     -
     - context
     - 3
     -
   * - 8
     - U
     - A
     - U
     - L
     -
     - 3
     -
   * - 9
     - L
     - A
     - none
     - U
     -
     - 4
     - 1

In cycle 7 a slot is free but the context is in W, so only context heads are
held back and L takes the slot. In cycle 8 A lacks a slot, so only reads are
held back and U is granted. Its W comes in cycle 10, just as the next
``ret_grant`` frees a slot, and the pattern repeats every three cycles.

In the second form the read is not at the pointer. With A on port 0 and ports
2 and 3 idle, each grant of port 1 leaves the pointer on the empty port 2.
The rule only looks at the head at the pointer, so nothing is held back at
all and the same stream keeps A waiting.

Either form breaks the 232-cycle bound of the plan, so a port can reuse the
tag of a read that is still waiting.

Proposed fix, as a change to the text of the plan:

- The rule applies to the first valid head at or after the pointer, and the
  pointer moves to it.
- For as long as that head waits, no other head of its resource is granted
  and, if it is a read, no other read is granted, whichever of the two it
  lacks in a cycle.

Each change alone still starves a read (``no-first-valid``,
``hold-while-lacking``). With both, a head waits at most 8 cycles with three
queues and 11 with four, where the FIFO head waits at most 3 cycles for
``ret_grant``. With two queues the figure is 5, and with a FIFO wait of 4
cycles and three queues it is 11. At every size we tried the longest wait is
the number of queues times the FIFO wait, less one, except that with a FIFO
wait of 2 cycles the busy resource sets it (6 cycles with three queues).
Taking the plan's 8-cycle FIFO wait as the same quantity, that is 31 cycles
for four queues, within the 32 of the plan's tag bound.

Holding back only the other reads, whatever the read lacks, also ends the
starvation, but a head then waits up to 10 and 13 cycles, one cycle more than
the number of queues times the FIFO wait that the tag bound counts.

The fix costs some update throughput, since updates of the held read's
resource wait while the read waits for a slot. The second review's wording
for case 1 (no other access to that memory until the head is served) holds
the resource for as long as the head waits and is closer to this fix than the
rule in the plan. We have not modelled that wording.

Bench case 1, held read, at the ports of ``ncs_bank``. L is a read of line
word 0 of local column 1, U a masked update of the context word of local
column 2, A a read of the context word of local column 0.

- Cycles 0 to 3: ``req1_valid`` with L. From then on port 1 writes U, L, U,
  L and so on, one entry in every cycle in which it holds a credit, so that
  its queue never runs empty.
- Cycle 5: ``req2_valid`` with A.
- ``ret_grant`` high in cycles 6, 9, 12 and every third cycle after, low
  otherwise.
- Ports 0 and 3 idle.

With the rule of the plan ``credit[2]`` never pulses and A never leaves its
queue, which the bench should detect after 256 cycles. With the corrected
rule A is granted in cycle 8 and ``credit[2]`` pulses in cycle 9.

Bench case 2, skipped read: as case 1, but A is written by port 0 in cycle
5, with ports 2 and 3 idle. The results are the same, with ``credit[0]``.

Both cases were replayed in scratch copies of the pipeline model with these
inputs. At ``ncs_top`` the same timing needs the return arbiter to serve
bank 0 in every third cycle while other banks hold responses for the same
port. We have not derived that sequence.

Busy-resource clause has no effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A head is eligible only if its resource is free, so while the held head's
resource is busy no head of that resource can be granted anyway. The clause
that holds back those heads changes nothing. An update at the pointer is
protected by the pointer itself, because it is first in the round-robin
order when its resource frees two cycles later. The model keeps the clause.

Return report (R1)
~~~~~~~~~~~~~~~~~~

The report rule holds in the message model: with the second entry taken
after a grant, ``ret_grant`` never meets an empty FIFO and no port receives
two responses in one cycle. Without the rule the arbiter grants the leaving
head again and ``ret_grant`` meets an empty FIFO (``no-second-entry``).

Reset depth (R5)
~~~~~~~~~~~~~~~~

With equal depths no credit exceeds ``QUEUE_DEPTH`` and every credit has one
owner after a reset in any cycle. In scratch runs we moved the banks by one
stage:

.. list-table::
   :header-rows: 1

   * - banks see the reset
     - reset length
     - result
   * - one stage after the ports
     - 1 cycle
     - credit above ``QUEUE_DEPTH``
   * - one stage after the ports
     - 2 cycles
     - no error
   * - one stage before the ports
     - 1 cycle
     - no error
   * - with the ports
     - 2 cycles
     - no error

A late bank returns a credit for an entry taken in the last cycle before its
reset, and the port counter has already left its own reset. With a reset
longer than the difference the port is still in reset when that pulse
arrives, so the 64-cycle stretch would cover small differences too. We keep
the equal depth so that the argument does not depend on the stretch.

Waits and tags
~~~~~~~~~~~~~~

In the message model the head of port 0 waits at most 9 cycles (8 fails), and
at most 9 requests of port 0 are accepted while one of its reads of bank 0 is
outstanding, so tags modulo 10 would already be unique at this size (9
fails). These figures belong to the small configuration and are not the
block's latency.
