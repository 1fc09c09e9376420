Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case that they worked through the plan. The plan was then fixed. A
second review of the plan added rows S1 to S3. The "covered by" column names
the bench run (``+test=NAME`` of the top-level bench) or the flow run that
shows each case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The return arbiter skipped a bank in the cycle after a grant. Four line
       words of one column read back to back from port 0 returned after 8, 9,
       10 and 11 cycles, and three ports reading one bank in consecutive
       cycles after 8, 9 and 10. A bank returned one read every two cycles.
     - high
     - Each bank reports the ports of its two oldest responses. In the cycle
       after a grant the arbiter takes the second as the bank's head, so a
       bank returns one response per cycle.
     - ``latency``
   * - R2
     - The kit's model of the 256x128 macro ORs write data into the stored
       word. An update that clears bits (0x2AA over 0x155 reads 0x3FF), or
       one that writes an unwritten word, read back wrong after W.
     - high
     - Plain-write models of both macros of our own, named in the sign-off
       macro entries.
     - ``rmw``
   * - R3
     - A reset of one domain alone gave an outcome that depended on the
       number of earlier register writes, because the configuration toggle
       kept its state in the other domain. A core reset alone left the core
       on defaults while the registers read the written values.
     - high
     - Each domain's reset is synchronized into the other, and each side
       clears its toggle while it sees either reset. When either reset ends
       the configuration is sent again, and the tile ports keep ``ready`` low
       until it is taken.
     - ``core_reset``, ``reg_reset``
   * - R4
     - An out-of-frame read was dropped at the port after it had taken a
       tag, so its tile waited for the tag forever.
     - medium
     - Every accepted read or snapshot returns one response under its tag. An
       out-of-frame read goes to its bank as a void read and returns zero
       data. Out-of-frame updates and reserved ops are dropped. All three set
       a sticky error bit.
     - ``frame``
   * - R5
     - A short core reset left credit counters above the queue depth, because
       the ports left reset before the banks and counted credits that the
       banks returned meanwhile.
     - medium
     - The synchronized core reset is stretched and reaches the ports and
       every bank through pipelines of equal depth. Assertions in the RTL
       hold every counter to the queue depth.
     - ``core_reset``
   * - R6
     - A read could wait without limit for a response FIFO slot while another
       port won every freed slot, and its tag was then reused.
     - medium
     - When the read at the arbiter's pointer has no slot, the pointer stays
       on it and no other read is granted until it has one.
     - ``starve``
   * - S1
     - With port 2 streaming context updates and ports 1 and 3 line reads to
       one bank, port 0's context read was passed over every time its
       memory was busy, never served, and its tag was reused.
     - high
     - When the head at the pointer waits for a busy memory, the pointer
       stays on it and no other access to that memory is granted until it is
       served. Other memories are still granted.
     - ``starve``
   * - S2
     - A core reset during a conflict counter read lost the request, so
       ``reg_ack`` never came and the register bus hung. The register port
       also accepted counter reads while the core was in reset.
     - high
     - Status accesses wait while the core is in reset and while the
       configuration is sent again. An unfinished one is kept and issued
       again after that.
     - ``registers``
   * - S3
     - ``reg_ack`` for a new frame width could come before the core used it,
       so a decoder's update of column 600 was dropped against the old width
       of 512 columns.
     - medium
     - A configuration write is acknowledged only after the core has taken
       the transfer that carries the value. The interface note states it.
     - ``frame``

Notes that are not faults:

- An edge snapshot waiting at a port head for a free buffer cannot deadlock,
  provided that the loop-filter engine's ``edgeK_ack`` never waits for a later
  request of that tile. The interface note states this condition.
- The 730 um hops fit in one cycle only with LVT repeaters. The SLVT share of
  28% is not needed for them.
- The reviewers found sound: the 8-cycle count of a single read, the A, R and
  W forwarding with one write register, the credit loop of four cycles at
  depth 4, the two-entry input buffer, the tag range, the partition area at
  54%, the macro stack, the strip's proportions, the bank pins against the M3
  and M5 tracks, the east-west wires against the tracks, and the IR split.
