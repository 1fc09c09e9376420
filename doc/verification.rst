Argyle-NCS verification
=======================

We verify the store at its ports with one self-checking testbench,
``tb/ncs_tb.sv`` (module ``ncs_tb``), against a reference model in Python,
``model/ncs_model.py``. Both are written from the interface specification
(Argyle-NCS interface) and, for latency and arbitration, from the plan
(Argyle-NCS plan, sections Pipeline and Arbiter), without reference to the
RTL. The bench instantiates ``ncs_top`` once as ``dut`` with no parameter
override, drives every input and checks every output but ``scan_out``. The
same bench tests the bank partition where it stands (``dut.u_bank0`` to
``dut.u_bank7``), so ``designs/ncs_bank.json`` names it with the rest of the
RTL.

Reference model
---------------

``Store`` in the model holds what the ports can see: the context and line
words of every bank, a known-byte mask per word, the configuration, the tag
counter of each port, ``ERROR``, the grants that bound each ``CONFLICT_B``,
and the snapshots held at each boundary. It applies requests in the order in
which a case issues them, which is each port's own order. Between two drains
the order of different ports is free, so:

- a read leaves out of its check every byte that another port updates before
  the next drain,
- a byte that two ports write with different values in one interval becomes
  unknown, and only a later write makes it known again,
- a core reset makes every byte of the updates since the last drain unknown,
  because each of them may or may not have been performed,
- while a configuration write is waiting for its ``reg_ack`` (or a register
  reset is waiting to be seen), the frame check may use either value, and a
  request whose outcome depends on it is not checked.

Words that were never written are unknown too, so a run never depends on the
power-up contents of the macros.

``CONFLICT_B`` is exact only where the count follows from the ports: zero for
a bank that only one port has used since the last clear, and ``k - 1`` when
``k`` ports send one read each to an idle bank in the same cycle. Elsewhere it
must lie between a floor that the case states and the number of grants.

Case files
----------

``python3 model/make_cases.py`` runs each case through the model and writes
``tests/cases/NAME.hex``, one file per run and one per random seed. The files
are committed. Each line is one command of 384 bits (command, unit, byte care
mask, two arguments, a 160-bit request and 128 bits of data) that the bench
reads with ``$readmemh``. A request line carries the model's expected word
and care mask, the bank whose order it belongs to, and an optional latency
limit. The first lines of every file carry the timing rules below, so the
bench takes its limits from the model. The generator reads ``QUEUE_DEPTH``
from the package (6 in this build), or from the package that ``--package``
names, for a copy of the RTL at another depth. The runs that expect one port
to stream to one bank at one request per cycle keep that check only at a
depth of 4 or more, because a credit returns four cycles after it was used.
The cases must be generated again after the depth changes.

The workload is generated inside the bench, because its file would be large.
Each tile walks its own 256 columns with the same xorshift generator as
``workload_requests`` in the model, so the bench keeps its own copy of the
memory and takes each read's expected word when the port accepts it. The case
file carries the model's checksum of every tile's read data, which the bench
compares at the end.

Bench
-----

``clk`` takes its period from ``+period_ns``. ``reg_clk`` runs at 5.0 ns from
an offset of 1.37 ns, so its edges walk across those of ``clk``. Inputs are
driven on the falling edge of their clock and outputs are sampled 50 ps
before the rising edge. Request fields and register fields are scrambled
while their valid or ``reg_req`` is low.

Every run checks, in every cycle:

- each response against an outstanding read or snapshot of its port with that
  tag, its data against the expected word under the care mask, and its place
  in the order of its bank,
- that no tag is given to a read while an earlier read with that tag waits,
  and that every read is answered within 256 cycles,
- ``edgeK_ready`` and ``edgeK_data`` against the snapshots that have reached
  port ``k`` and not yet been taken, with ``edgeK_ack`` ignored while
  ``edgeK_ready`` is low,
- ``tileK_edge_free`` against the buffers in use: low only while the full
  buffers and the open snapshots of tile ``k`` number two or more, and never
  high with both buffers full,
- in a core reset, the port flags that the interface gives (section Resets):
  ``ready``, ``rsp_valid`` and both edge flags low for 56 cycles from the
  eighth ``clk`` edge after ``rst_n`` falls, and ``ready`` back at every port
  in one cycle,
- ``reg_ack`` only with ``reg_req``, never in two cycles in a row, never in a
  register reset, and within two ``reg_clk`` cycles for a configuration read.
  The reset window of this check opens at the fourth ``reg_clk`` edge after
  ``reg_rst_n`` falls and closes 10 cycles after that fall or 3 cycles after
  its rise, whichever is later (with ``test_mode`` high, at the rise).

The window opens one edge earlier than the interface allows: an access that
finishes at the third edge may still acknowledge at the fourth, and the bench
would fail it. No run has had such an access. This is a known weakness of the
bench.

A run ends with ``BENCH PASS`` when every check has passed and the last drain
is complete, and stops after 20 failures or at its watchdog.

Timing rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - source
   * - uncontended read
     - 9 cycles
     - the specification's limit
   * - any read or snapshot
     - 256 cycles
     - the specification's bound on a response
   * - read at its queue head behind a busy bank
     - 72 cycles
     - granted within 4 x 8 cycles, then at most 4 x 8 cycles in the response
       FIFO and 8 cycles of pipeline
   * - read of a bank that no other port uses, just after an update of the
       same word
     - 18 cycles
     - 8 cycles uncontended, 2 cycles for the update's write stage and 8 cycles
       for the return arbiter
   * - ready low after ``rst_n`` falls
     - from the eighth ``clk`` edge
     - the interface, section Resets
   * - ready, responses and edge flags held low
     - 56 cycles after that
     - the 64-cycle stretch
   * - configuration read acknowledge
     - 2 ``reg_clk`` cycles
     - the specification
   * - drain
     - every response in and 64 quiet cycles
     - updates return nothing, so the bench waits for them

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``+test=workload``
     - Four tiles walk their own columns with ``valid`` held high: a writing
       first row, then column visits that read the context and line words
       and update them under random masks. Reports ``accesses_per_cycle`` and
       ``update_pct`` over 3,000 cycles after warm-up, and the window in ns
       for power. Every read is checked. Tile t starts at column 256t + 2t,
       so the four tiles start on banks 0, 2, 4 and 6. Tiles that visit one
       bank in step reach fewer accesses per cycle.
   * - ``+test=latency``
     - Every port to every bank, context and all four line words, alone
       (limit 9, gives ``uncontended_read_cycles``). The four line words of
       one column back to back. Then each port alone reads 16 columns back to
       back in column order and then in reverse, taking the context and line
       words in turn, so that the banks go 0 to 7 twice and then 7 to 0
       twice. Its reads cross between the west and east return stations and
       wrap between banks 7 and 0 in both directions. Each port alone also
       reads the four line words of one bank and then the context words of
       the next five columns, from every bank, which at port 0 from bank 7
       are columns 7 and 8 to 12. Each of these reads is held to 9 cycles
       (R7). Three ports to one bank in consecutive cycles, four ports to one
       bank at once, and 32-read streams to one bank with no stall and one
       response in every cycle (R1). Then each port
       streams reads to bank 0 and, inside the stream, updates and reads one
       word of every other bank. That read waits out the write stage, so two
       responses of the port wait at once for as long as the stream runs, and
       the read is held to 18 cycles.
   * - ``+test=rmw``
     - Line and context words go from all ones to all zeros under a full mask
       and are read back at once and after the write stage. Then 0x2AA over
       0x155 under five masks and whole, updates of unwritten words, chains
       of masked updates on one word from one, two and four ports, and update
       then read at distances of 0 to 5 cycles (R2).
   * - ``+test=frame``
     - Out-of-frame reads (zero data, own tag, in bank order), out-of-frame
       updates and reserved ops among normal traffic, with ``ERROR`` and its
       write-1-to-clear. A snapshot outside the frame, memory unchanged by
       discarded updates, and second review, case 3, both widening and
       narrowing the frame (R4).
   * - ``+test=core_reset``
     - ``rst_n`` in mid-traffic after one and after two register writes,
       with requests waiting through the reset and taken in the first cycle
       of ``ready``. The configuration is kept and used, memory is kept,
       ``ERROR`` is cleared and tags start from 0. Then a one-cycle ``rst_n``
       pulse while the four queues of one bank and every input buffer are
       full, and the same traffic again with nothing lost or repeated (R3,
       R5).
   * - ``+test=reg_reset``
     - ``reg_rst_n`` in mid-traffic after one and after two writes: traffic
       already accepted completes, idle ports see ``ready`` fall and take a
       request in the first cycle it returns, the configuration reads and
       acts as its defaults, a pending register read is acknowledged after
       the reset. Then both resets together, also with ``test_mode`` high
       (R3).
   * - ``+test=registers``
     - Every register read and written, unlisted bits and addresses, address
       bits 1:0, back-to-back accesses with ``reg_req`` held high, ``ERROR``
       bit by bit, ``CONFLICT_B`` counts and clears on every bank, and
       second review, case 2, for a ``CONFLICT`` and an ``ERROR`` read.
   * - ``+test=starve +then=gaps``
     - On every bank: port 2 streams context updates and ports 1 and 3 line
       reads while port 0's context read waits at its queue head (second
       review, case 1), then the R6 pattern. Port 0's read is held to 72
       cycles while port 0 keeps sending to other banks (R6). Last, on every
       bank, all four ports stream 100 reads each at the same time, and every
       read must be answered within 256 cycles. The run then goes on with the
       case ``gaps``. One port streams masked updates to a single word while
       another streams reads of the other space in the same bank, and a second
       pair does the same on the bank four places on. The updates run at one
       every two cycles and the reads must fill the gaps, so the bank takes one
       request per cycle. Over 96 cycles, after 32 of warm-up, the pair must
       accept at least 96 less 2 x (``QUEUE_DEPTH`` + 2) requests (80 at depth
       6), because each port holds at most two in its input buffer and
       ``QUEUE_DEPTH`` behind its credits. Every ordered pair of ports is run
       on every bank, with context updates against line reads and line updates
       against context reads in turn. The check is kept only at a depth of 4 or
       more.
   * - ``+test=edge``
     - The flag pair through fill, full, ack and empty. A snapshot waits at
       the port head with both buffers full while the port's later requests
       wait and other ports flow. ``edgeK_ack`` while not ready, tile 3's
       snapshot as a plain read, and snapshots of the tile's own earlier
       updates on every bank (bank 0 included), each between plain reads of
       the same column that must leave the buffers alone. Then all boundaries
       run under an engine that acknowledges after 0 to 5 cycles and also
       pulses ``edgeK_ack`` at random while not ready.
   * - ``+test=credits``
     - Each port in turn streams to a bank that the others keep busy, so its
       credits run out and ``ready`` falls. While its head waits, the port
       takes reserved ops with a full mask and all-ones data, snapshots whose
       column field names another word, and all-ones updates, all of which
       pass through the second entry of the input buffer. ``ERROR`` must show
       the reserved ops, and the words that they name are read back
       unchanged. All four ports then fill the queues of every bank in turn.
       Each port alone then sends five reads back to back to one bank, once
       to the five words of a column and once to one context word, on every
       bank. Each read is held to 9 cycles, and the five responses must come
       in consecutive cycles with no stall. At a depth of 4 the fifth read
       takes the first one's credit, so it must come back in four cycles
       (R10). One port and then four ports stream at one request per cycle
       with no stall, and 700 mixed requests per port wrap the tags twice.
   * - ``+test=random +seed=1``, ``+seed=2``
     - 40 phases of random reads, masked updates, snapshots, reserved ops
       and out-of-frame requests on 40 columns that every port uses, with random gaps and
       held ports, and register reads and clears between phases. Every word
       is read back at the end.

Every directed run ends by reading back each word it updated.

Results
-------

The RTL as it stands, with a west and an east return station for each port,
passes every run at the build's depth of 6 and at a depth of 4. Run times are
Verilator's CPU times in the bench check of the sign-off tool, one thread.
Together the twelve runs take 2.0 s. The depth 4 runs use the binary that
``make workload-depth4`` builds from its copy of the RTL, with cases written
for that depth by ``python3 model/make_cases.py --package`` on the copy's
package.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - run time
     - cycles at depth 4
     - result
   * - workload
     - 5,471
     - 0.22 s
     - 5,683
     - pass
   * - latency
     - 6,704
     - 0.21 s
     - 6,743
     - pass
   * - rmw
     - 2,186
     - 0.09 s
     - 2,198
     - pass
   * - frame
     - 1,757
     - 0.04 s
     - 1,757
     - pass
   * - core_reset
     - 1,820
     - 0.05 s
     - 1,856
     - pass
   * - reg_reset
     - 2,101
     - 0.05 s
     - 2,101
     - pass
   * - registers
     - 7,157
     - 0.14 s
     - 7,181
     - pass
   * - starve, then gaps
     - 17,906
     - 0.49 s
     - 18,100
     - pass
   * - edge
     - 3,184
     - 0.08 s
     - 3,184
     - pass
   * - credits
     - 7,655
     - 0.21 s
     - 7,608
     - pass
   * - random, seed 1
     - 7,453
     - 0.20 s
     - 7,468
     - pass
   * - random, seed 2
     - 7,475
     - 0.26 s
     - 7,494
     - pass

.. list-table::
   :header-rows: 1

   * - figure
     - depth 6
     - depth 4
     - target
   * - ``accesses_per_cycle``
     - 3.858
     - 3.669
     - at least 3.2 at depth 4
   * - ``update_pct``
     - 50.01
     - 50.00
     - 49.5 to 50.5
   * - ``uncontended_read_cycles``
     - 8
     - 8
     - at most 9

``uncontended_read_cycles`` is the longest of the 160 reads in the first part
of ``latency``, one for every port, bank and word (context and line words 0
to 3), each sent while the store is idle. The parts for R7 and R10 do not add
to it. Every one of their reads returned in 8 cycles at both depths, since a
copy of the two cases with their limit set to 8 also passed.

The workload also prints ``workload_start_ns`` and ``workload_end_ns``, which
bound its measurement window for the power check. Before the arbiter was
revised the workload gave 3.883 accesses per cycle, and the revision alone
accounts for the difference.

``make workload-depth4`` runs only the workload. The other runs at depth 4
were made on its build as described above. Before the arbiter was revised
the workload gave 3.658 accesses per cycle at depth 4. The longest wait of a
port 0 read behind a busy bank is 16 cycles at both depths, against the
bound of 72.

The new parts were each seen to fail on a faulty copy of the RTL:

- With one more register stage in front of every east station, a bank 4 to
  7 response reaches its port one cycle late and meets the next west
  response there. The sweep part fails first, at cycle 2610 of ``latency``,
  where port 0's read of column 19, line word 0, returns the wrong word. The
  part for columns 7 and 8 to 12 fails as well when run without the sweep,
  at cycle 2682 on port 0's read of column 8. Before these parts the run
  caught that fault only in its return wait part.
- With ``QUEUE_DEPTH`` at 3, the five reads of ``credits`` (cases for depth
  4) come back with at most 3 responses in consecutive cycles, from cycle
  5347 on. Each read still meets its limit of 9, which is why the part also
  checks the streak. At depth 2 the reads take 10 cycles, the first of them
  port 0's request 576 at cycle 5456.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

On the RTL with the west and east return stations and the cases above,
``signoff run signoff/ncs_top.toml --only lock,design,bench,mutants,coverage``
gave:

.. code-block:: text

   mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   coverage lines pass 100 % (at least 90), 478 of 478 covered
   coverage branches pass 100 % (at least 90), 192 of 192 covered

Seven of the mutants lie in the return arbiter, the stations, the merge of
the two stations or the stations' reset, and every one is caught. The draw
before the stations, with the revised arbiter and the ``gaps`` case, also
caught every mutant, with 473 of 473 lines covered.

Before the ``gaps`` case, three mutants survived at the top, all in the masks
of the bank arbiter:

- Survivor 23, bit 0 of ``head_resource[q] & first_resource`` stuck at 1 in
  bank 4, so one queue's head is eligible only while it is the protected
  head.
- Survivor 26, bit 0 of one queue's term of ``first_resource`` inverted in
  bank 0. The context mask is then set while another queue is protected and
  dropped while that queue's own context access is.
- Survivor 99, queue 0's ``head_read`` stuck at 1 in ``first_read`` of bank
  2, so a protected update of queue 0 also holds back the reads.

Each of them leaves the bank's other memories idle in the second cycle of a
masked update, where the interface has requests to those memories fill the
gap. The ``gaps`` case measures that rate at the ports. On the RTL each pair
of ports gets exactly 96 requests accepted in its 96-cycle window, and under
each of the three mutants 64, below the bound of 80. The bank testbench
catches them too.

At the bank, ``signoff run signoff/ncs_bank.toml --only
design,bench,mutants,coverage`` gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 202 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   coverage lines pass 100 % (at least 90), 188 of 188 covered
   coverage branches pass 100 % (at least 90), 56 of 56 covered

Four of the bank's mutants are caught only by the bank testbench, all in its
reset run: the inverted edge term of the pipeline (see below), both stuck
values of ``first[q] && head_read[q]`` and the memory mask compare stuck at 0.

An earlier draw, on the RTL before the arbiter was revised, left four
survivors. Three of them are caught by ``ncs_tb``:

- Survivor 3 at the top, bit 2 of port 0's round-robin mask in the return
  arbiter stuck at 0 in ``|masked``. When bank 2 is the only requesting bank
  after the last grant, the arbiter falls back to the lowest requesting bank,
  so bank 2 waits for as long as bank 0 keeps port 0 busy. The return wait
  part of ``latency`` catches it. Port 0's bank 2 read comes back after 39
  cycles against the limit of 18.
- Survivor 8 at the top, the pointer hold of bank 1's arbiter inverted. The
  pointer then moved only past a blocked head, so the arbiter became a fixed
  priority. The four streams part of ``starve`` catches it. Port 3's reads
  waited 308 cycles against the bound of 256, where the longest wait on the
  correct RTL is 34 cycles.
- Survivor 19 at the top, bit 14 of the second entry of port 0's input
  buffer stuck at 0. That bit is the high bit of the op, so a snapshot that
  passes through the second entry becomes a read of its column field, and a
  reserved op becomes a masked update. The blocked bank part of ``credits``
  catches it through the edge flags, the read data and ``ERROR``.

Survivor 26 of that draw at the bank, the inverted edge term of the bank
pipeline, cannot be seen from the store's ports. Yosys unrolls the grant loop
and the inversion falls on its last step, the one for queue 3, so every port
3 response that the bank returns carries the inverted edge flag. Queue 3
never holds an edge read, because tile 3 sends its snapshot as a plain read,
and the collection buses pass the edge flag to the edge unit only for ports 0
to 2. The bank testbench (below) catches it on the first plain read of port
3, where ``rsp_edge`` is 1 and must be 0.

Bank testbench
--------------

``tb/ncs_bank_tb.sv`` (module ``ncs_bank_tb``) instantiates ``ncs_bank`` once
as ``dut`` and checks every output at the bank's own ports but ``scan_out``.
It is written from the plan (Argyle-NCS plan, sections Pipeline and Bank
partition) and the interface note, without reference to the bank's RTL. The
bank's sign-off configuration lists it as an extra bench, so it counts for
mutants and coverage, though not at a release.

The bench writes the four queues and holds ``QUEUE_DEPTH`` credits per queue,
as a tile port does, so it never writes a full queue. It drives ``ret_grant``
as the return arbiter would, only when the reported head exists and with the
second entry taken as the head in the cycle after a grant. The gaps between
grants are random, with pauses, except in the starvation cases, where
``ret_grant`` comes in every third cycle. A ``credit`` pulse shows which head
was granted in the cycle before, and the bench applies each grant in that
order to a reference memory with the rules of ``Store`` in the model
(byte-mask merge, known bytes only, zero data for a void read, the context
word for an edge read). In every cycle it checks:

- each response, one cycle after ``ret_grant``, against the oldest read
  granted and not returned: port, tag, data and edge flag, which must be set
  for an edge read and clear for a plain or void read at every port,
- the granted queue against the arbiter rule of the plan. A head is ready
  unless an update of its memory is in W or, for a read, the response FIFO
  and stage R hold four reads. The first valid head at or after the pointer
  is protected. Beside it only ready heads of another memory are eligible,
  and reads only while it is an update. The first eligible head from the
  pointer is granted, and the pointer stands on the protected head until that
  head is granted,
- ``conflict`` high in the cycle after each grant that was made with two or
  more heads ready, and low in every other cycle,
- ``ret_valid``, ``ret_port0`` and ``ret_port1`` against the two oldest reads,
  counting the read granted in the cycle before,
- at most one ``credit`` bit per cycle, one pulse for each request written,
  and every credit back after each drain,
- ``rsp_valid``, ``ret_valid``, ``credit`` and ``conflict`` low in reset.

Where the plan leaves a point open, the bench takes these readings:

- A response FIFO entry that leaves under ``ret_grant`` still holds its slot in
  that cycle, as the plan's wording says and the RTL does.
- The pointer has no stated reset value. After a reset the bench keeps every
  pointer position that explains the grants seen so far, and later grants
  narrow them down.
- Bytes of updates still queued or granted within four cycles of a reset
  become unknown, because they may or may not have been written.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - cycles
     - run time
   * - ``+test=traffic +seed=1``
     - Every op alone at every port, update then read in the next cycle (the
       read meets the word in W) from one queue and from two, two updates of
       one word from each of the four queues at once, reads at every queue at
       once, and the response FIFO held full while every queue fills. Then a
       full write and read-back of all 128 columns and 24 phases of random
       traffic on a few shared words with few return gaps.
     - 2,914
     - 0.06 s
   * - ``+test=stall +seed=2``
     - The same directed part, then the two starvation cases of the protocol
       models (Argyle-NCS protocol models, section Bank testbench cases) with
       ``ret_grant`` in every third cycle, and random traffic with sparse
       ``ret_grant`` and pauses of 8 to 31 cycles, so that reads wait for
       slots while updates pass.
     - 5,106
     - 0.10 s
   * - ``+test=reset +seed=3``
     - The same directed part, with a one-cycle reset while the response FIFO
       and all four queues are full, then random traffic with resets of 1 to
       5 cycles in mid-traffic. Requests not yet sent wait through each reset.
     - 1,974
     - 0.04 s

Every run ends by reading back each word of its six columns. Run times are
Verilator's CPU times in the sign-off tool's mutant check. The runs pass with
the package's ``QUEUE_DEPTH`` set to 2 and to 4 in a scratch copy of the RTL.

In each starvation case port 1 keeps its queue full of line reads and
context updates, and a context read arrives in cycle 5 at port 2, where the
pointer stands after port 1's grant, or at port 0, behind the two empty
queues 2 and 3. In both the read is the protected head from its first cycle
at the head of its queue. A full response FIFO frees a slot within 2 cycles
when ``ret_grant`` comes in every third cycle, and the context leaves W
within 2 cycles of the last update granted before the read was protected.
No other read or context access is granted meanwhile, so the read must be
granted within 2 cycles at its head. The RTL grants it after exactly 2
cycles in both cases. With a scratch copy of the arbiter that follows the
rule of the plan before its revision, both cases fail that check and the
read waits 88 cycles, until port 1 has run dry.

Decisions
---------

The specification leaves these points open. We took the reading that a user
of the store would expect.

- The bench starts no register access in the first two ``reg_clk`` cycles of
  a register reset, before the reset has passed its synchronizer.
- "Every queue full" is taken as the four queues of one bank together with
  every port's input buffer. The R6 state of a response FIFO full of port 2
  responses cannot be forced from the ports when the return path serves one
  response per cycle, so the run drives the pattern and bounds port 0's
  wait.
- An update is taken as performed 64 quiet cycles after the last acceptance
  once every response is in. The bench only relies on this between ports.
- ``valid`` is held high at every tile in the workload, so the figure
  measures the store and not a decoder's gaps.

Scan shift and reset simulations
--------------------------------

Two short simulations of the project's own cover what the benches leave out.

- ``make scan-sim`` writes each level's netlist from its final database and
  simulates it in Verilator with cell models from the kit's Liberty, a model
  of the clock gate and the project's SRAM models. With ``scan_en`` and
  ``test_mode`` high and both clocks running, it shifts a pseudo-random
  pattern into every chain and finds the pattern at ``scan_out``, taking
  into account that every stage inverts. The chains' lengths must add up to
  the number of scan flops in the netlist. A chain of the top runs through
  its bank's four chains, so the top's run simulates all eight banks too.
- ``make reset-sim`` runs the top's RTL four-state in Icarus. All inputs are
  known, both resets are held for 200 ``clk`` cycles and released, one
  register read and one tile read follow, and for 3,000 more cycles no
  control output (``tileP_req_ready``, ``tileP_rsp_valid``,
  ``tileK_edge_free``, ``edgeK_ready``, ``reg_ack``) may be unknown. Icarus
  cannot compile some of the RTL's indexed packed arrays, so the RTL is first
  elaborated by Yosys (read_slang) and that netlist is simulated. An ``if``
  on an unknown condition then gives an unknown result, which is more
  pessimistic than the RTL.

Both were seen to fail on bad inputs: a cut scan input (one chain found
short) and a left-out flop (the count is one short), and a control register
without its reset (``edge0_ready`` unknown in every sample). The scan run is
zero-delay and says nothing of shift-mode timing, which sign-off checks.

Metal spacing over the whole layout
-----------------------------------

Sign-off's drc reads 36 windows of 10 um, or a fifth of the die if that is
more, on a die of either level, and the flow's KLayout deck passes a gap
under 18 nm on M1, M2 or M3 when one of its edges is 36 nm long or shorter
(a wire end facing a supply via's landing, for example). ``make
metal-spacing`` (scripts/metal_spacing.py) therefore reads each level's
final GDS whole, with the banks' layout in place at the top, and lists every
pair of M1, M2 or M3 edges closer than 18 nm, the smallest spacing that the
kit's M1.S, M2.S and M3.S rules allow for any edge length. The wider
spacings that those rules ask of short edges are not measured. Any gap
fails the run, and so does a missing file, layer or top cell.

The script was seen to fail on bad inputs. Its self-test, which CI runs,
draws a wire end 15 nm from a strap, two corners 12 nm apart and a legal
18 nm pair on each layer, and expects exactly the first two. With its M3
floor lowered to 14 nm it loses the 15 nm gap and fails. On a top routed
with the detailed router stopped at iteration 7 it finds six M3 gaps of 8
to 14 nm, each at one of the router's M3 spacing markers (run top-61).

Not checked
-----------

- ``scan_out`` in the benches, which has no function in the functional
  mode. The chains are checked by the scan shift simulation above.
- Exact ``CONFLICT_B`` counts under sustained traffic, and saturation.
- The round-robin order of the bank arbiter and of the return arbiter beyond
  the latency bounds above, since the interface leaves grant order free. The
  bank testbench checks the bank arbiter's order at the bank.
- The edge flag of a port 3 response at the store's ports, which it never
  reaches. The bank testbench checks it at the bank.
