Back end: sampler, matcher and formatter
----------------------------------------

The back end turns the microsequence's results into a record. The bit sampler collects the 36 cell centres
from the emit bus and reads one tile bit per cell, the code matcher compares the payload with every
dictionary word, and the output formatter gathers the pose words, the match and the status flags of each
candidate and sends the record. Every step takes a fixed number of cycles, so the record keeps its constant
latency. Cycle numbers in this section count from the cycle named in each table (cycle 0 there).

Bit sampler
~~~~~~~~~~~

The centres arrive on tags 1 to 18, four cells a tag. Each emit with a tag from 1 to 18 shifts the four lane
words into a chain of 18 stages, so the microprogram must emit these tags exactly once per candidate and in
the order 1, 10, 2, 11 and so on up to 9, 18, which gives the x and then the y of each group of four cells.
After tag 18 the x words of group 0 sit at the chain's end and its y words one stage before them, and the
chain shifts twice for every group it hands on.

We keep 21 bits of each centre. A centre that is negative or at least 2^21 (8,192 pixels in Q15.8) is stored
as 2^21 - 1. No such centre can fall inside a tile, because ``origin + 90 * scale`` stays below 7,718 pixels,
and 2^21 - 1 converts to a coordinate above 89 for every origin and scale, so the stored value gives the same
payload bit and the same ``ST_OUTSIDE`` as the full centre.

One multiplier of 21 by 9 bits converts a coordinate in two cycles, the low nine bits of ``R(scale)`` first and
the high eight second. Its first stage reduces the nine partial products to a sum and a carry word in a
carry-save tree, and the next stage adds the two words, so only that stage has a carry chain. The x and y
of a cell are converted one after the other, then the bit address ``90*v + u`` is formed and the word is read
from the head tile's buffer. The whole readout runs whether or not the tile is complete, so its timing never
changes.

.. list-table:: Sampler timing, cycle 0 is the cycle in which tag 18 is on the emit bus
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - ``head_present``, ``head_complete``, ``head_buf`` and ``head_geometry`` are sampled
   * - 1
     - ``consume`` pulse with ``consume_used`` = 0, only if the tile was not complete
   * - 11 + 4c
     - tile read for cell c (``tbuf_re`` one-hot), only for a complete tile and a cell inside it
   * - 154
     - ``payload_valid`` pulse, ``payload`` and ``sample_status`` valid until the next candidate's cycle 154
   * - 154
     - ``consume`` pulse with ``consume_used`` = 1, only if the tile was complete

The head tile must not change from cycle 0 until the ``consume`` pulse. The chain is read until cycle 144,
so tag 1 of the next candidate may come from cycle 145 on.

Code matcher
~~~~~~~~~~~~

A scan reads all 1,024 words whatever ``code_count`` is, one a cycle, and a four-stage pipeline compares
each word with the payload in its four turns. Per word it forms six 6-bit group counts for each turn, adds
them into the four distances, keeps the smallest distance (the lower q on a tie) and then updates the running
best only on a strictly smaller distance, so the lower code wins a tie. ``code_count`` and ``max_distance`` are
sampled with the payload in the ``payload_valid`` cycle.

.. list-table:: Scan timing, cycle 0 is the ``payload_valid`` cycle
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - payload, ``code_count`` and ``max_distance`` taken
   * - 1 + i
     - word i read (``dict_cs`` high, ``dict_addr`` = i), i = 0 to 1,023
   * - 3 + i
     - word i on ``dict_rdata``
   * - 1,031
     - ``match_valid`` pulse, result held until the next scan ends

The result gives the best code, its q and its distance even when ``match_found`` is 0. With ``code_count`` = 0
nothing is compared and the result is code 0, q 0, distance 63, not found. A ``code_count`` above 1,024
compares every word.

The comparison pipeline runs on the gated clock ``clk_match``. The read sequencer, the dictionary port and
the access path for APB run on the free clock, so ``clk_en`` is ``payload_valid`` or a scan in progress,
which opens the gate from cycle 0 to cycle 1,030 of every scan and keeps it shut otherwise. A dictionary
access needs no gated flop.

Dictionary port arbitration
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A ``dict_req`` pulse in cycle c is served when, in cycle c - 1, ``engine_idle`` was high, no scan was running
(cycles 1 to 1,030 of a scan) and ``payload_valid`` was low, and the port has been out of reset for at least
one cycle. The idle decision is registered in a flop of the synchronously reset port path, because
``engine_idle`` and the scan state clear asynchronously when ``rst_n`` falls. Deciding from them directly
could load ``dict_we`` and ``dict_addr`` from a decision that changed within the cycle and write a mixed
address. The port is used in cycle c + 1 only, so requests may follow each other in consecutive cycles.

.. list-table:: Dictionary access outcomes, request in cycle c
   :header-rows: 1

   * - Case
     - Macros
     - Answer in cycle c + 4
   * - served write
     - all five macros written in cycle c + 1
     - ``dict_ack``, ``dict_ack_error`` = 0, ``dict_ack_rdata`` = 0
   * - served read
     - read in cycle c + 1
     - ``dict_ack``, ``dict_ack_error`` = 0, the 40-bit word
   * - refused
     - untouched
     - ``dict_ack``, ``dict_ack_error`` = 1, ``dict_ack_rdata`` = 0

In the full block ``engine_idle`` is low from admission until the cycle after the last record beat is sent,
so a refused access is the only outcome while candidates are in flight and no scan can meet a served access.

Output formatter
~~~~~~~~~~~~~~~~

Each admitted candidate takes the next of two record slots. Four slot pointers step once per candidate in
admission order: the slot allocated at ``admit``, the slot of the running microsequence, the slot that takes
the next ``match_valid`` and the slot being sent. The sequence number is ``candidate_count`` at ``admit``.

.. list-table:: What a slot takes, cycle 1 is the ``admit`` cycle
   :header-rows: 1

   * - Input
     - Taken
   * - ``admit_status`` bits 0 to 2
     - in the cycle after ``admit``, as ``ST_FEW_CORNERS``, ``ST_OVERFLOW``, ``ST_SHORT``
   * - ``rcp_degenerate``, ``lane_saturated``
     - ORed from cycle ``T_SEQ_START`` to the ``seq_done`` cycle, both included
   * - tags 19 to 22
     - into the slot of the latest microsequence, also after ``seq_done``
   * - match and ``sample_status``
     - in the ``match_valid`` cycle

The column turn is applied only when the match is found. Without a match the pose is sent as computed and
``ST_NO_MATCH`` is set. All inputs of a candidate must have arrived by cycle ``LATENCY`` - 3, because the
formatter stages beat 0 at the end of cycle ``LATENCY`` - 2.

The beats pass a staging register and then the two-entry output register. The staging register is filled one
beat ahead of the output register, from the end of cycle ``LATENCY`` - 2 for beat 0, and the turn's negation
is applied after it. ``m_pose_tready`` advances the output register directly, and that is its only use
within the cycle. The late check, the counters and the slot release work from a registered copy of the
transfer (``m_pose_tvalid`` and ``m_pose_tready`` sampled at the clock edge), so they see a transfer one
cycle after it happens.

Beat 0 is presented in cycle ``LATENCY`` (``m_pose_tvalid`` high with beat 0 on ``m_pose_tdata``) exactly
when, in cycle ``LATENCY`` - 1, all beats of earlier records have already entered the output register, its
entry 1 is empty, and its entry 0 is empty or transfers in that cycle. Otherwise the record is late. Then
``ST_RECORD_LATE`` is set in beat 0, ``late_count`` is incremented at the end of cycle ``LATENCY``, and
beat 0 enters the output register as soon as it has room. For example, a sink that stalls on the previous
record's beat 7 in cycle ``LATENCY`` - 1 makes the record late, and beat 0 is then presented in the cycle
after that beat is taken.

Whether entry 0 transfers in cycle ``LATENCY`` - 1 is known only in cycle ``LATENCY``. In that case beat 0
is pushed in cycle ``LATENCY`` - 1 anyway, into entry 0 if it is freed and into entry 1 otherwise. A beat 0
left in entry 1 is marked late in cycle ``LATENCY`` and takes the mark with it into entry 0. In every other
late case beat 0 is still in the staging register at the end of cycle ``LATENCY`` - 1 and is marked when it
is pushed.

.. list-table:: Formatter counters and flags
   :header-rows: 1

   * - Output
     - Rule
   * - ``inflight``
     - candidates admitted whose beat 7 has not been transferred, 0 to 2, lowered one cycle after the
       transfer
   * - ``record_slot_free``
     - flip-flop, high while ``inflight`` is below 2
   * - ``candidate_count``
     - counts ``admit`` pulses, 16 bits, wraps
   * - ``record_count``
     - counts beat 7 transfers one cycle after each, 16 bits, wraps
   * - ``late_count``
     - counts late records, 16 bits, wraps

Schedule margin
~~~~~~~~~~~~~~~

The back end adds 154 cycles from tag 18 to ``payload_valid`` and 1,031 cycles from there to ``match_valid``,
and ``match_valid`` must come by cycle ``LATENCY`` - 3. Tag 18 must therefore be on the emit bus by cycle
``LATENCY`` - 1,188, which is cycle 988 with ``LATENCY`` = 2,176.

Resets
~~~~~~

The three units use ``rst_n`` (``rst_clk_n`` at the top), which clears every control flop at once. Data flops
have no reset.

.. list-table:: Effect of a reset on the back end
   :header-rows: 1

   * - Unit
     - Outcome
   * - bit sampler
     - readout abandoned, no ``payload_valid`` and no ``consume`` for it, ``payload`` and ``sample_status``
       cleared
   * - code matcher
     - scan abandoned without ``match_valid``, acknowledgements in flight lost, result cleared
   * - dictionary port
     - ``dict_cs`` and ``dict_we`` take only ``rst_sync_n``, whose assertion is synchronous, and the address
       and data flops take no reset. They clear on the first clock edge after ``rst_n`` falls, because
       everything that drives them is cleared by ``rst_n``. An access whose macro cycle has begun ends
       with the same address and data, so a word is written whole or not at all and no other word is
       touched. Its acknowledgement is lost, so the APB access ends with ``pslverr`` although the write
       may have taken place. Requests are refused until ``rst_sync_n`` has been high for one cycle.
   * - output formatter
     - ``m_pose_tvalid`` drops at once, both slots and the output register are emptied, the counters and
       the sequence number restart at 0

``presetn`` does not reach the back end.
