Lane pipeline and sequencer
---------------------------

The sequencer (``pose_sequencer``) fetches one microinstruction a cycle from the microcode ROM and holds it in
the ``uinst`` register, where every lane (``mac_lane``) executes it in the same cycle. Each lane holds its own
copy of ``uinst``, loaded from the sequencer's ``uinst_next`` at the same edge as the sequencer's register, and
beside it the operand selects of that instruction, decoded from ``uinst_next`` a cycle ahead. The exchange
registers its own selects in the same way. Copies and selects equal ``uinst`` and its decode in every cycle in
which they are used (see Issue register copies and operand selects), so the instruction leaves registers beside
each lane's register file instead of crossing the die from the sequencer.
The next address comes from the fetched instruction's own ``sq`` field, so loops and calls cost no cycle and
there are no delay slots. At ``mom_valid`` the word of address 0 comes from a constant output of the ROM, and the
ROM gives each word's input-word index beside it, so that neither ``mom_valid`` nor the index decode follows
the ROM's own decode in the same cycle.
Each lane reads its operands in the issue cycle, multiplies in two stages, accumulates and then writes a window
of the accumulator back to its register file. The operand exchange (``operand_exchange``) lets operand A come
from the same register of any lane. Its data path is combinational and its selects are registered.

Issue
~~~~~

The moment bank is valid in cycle ``T_MOM_DONE`` (530). The sequencer fetches address 0 in the next cycle and
issues it in ``T_SEQ_START`` (532). From then on one instruction is issued every cycle up to and including
``END``.

.. list-table:: Start of a microsequence (cycles after the last contour beat)
   :header-rows: 1

   * - Cycle
     - Sequencer
     - Lanes
   * - 1
     - ``admit``, intrinsics copied into the pending set
     -
   * - 530
     - ``mom_valid``, pending intrinsics become the active set, pc = 0
     -
   * - 531
     - fetch of address 0, input words selected
     -
   * - 532
     - instruction 0 in ``uinst`` and its words in ``in_data``
     - operands of instruction 0 read
   * - 533
     - instruction 1
     - instruction 0 in multiply stage 1

The instruction that carries an ``sq`` code is executed like any other. The code only chooses the address fetched
after it.

.. list-table:: Next address
   :header-rows: 1

   * - ``sq``
     - Next address
     - Stacks
   * - ``NEXT``
     - pc + 1
     -
   * - ``LOOP``
     - pc + 1
     - pushes a loop frame (start pc + 1, count ``imm``)
   * - ``ENDLOOP``
     - frame start while the count is above 1, else pc + 1
     - decrements the count, or pops the frame
   * - ``CALL``
     - ``imm``
     - pushes pc + 1 on the return stack
   * - ``RET``
     - top of the return stack
     - pops it
   * - ``END``
     - none, fetching stops
     -

A loop body runs ``imm`` times, and a count of 0 runs it once like a count of 1. Loops and calls have separate
stacks of two entries each. A third push drops the oldest entry, and the assembler rejects such a program.

Each lane gets one input word per instruction, ``IN[i]`` with ``i = (asel == ASEL_IN) ? srca[3:0] : srcb[3:0]``.
When both operands name the input bank they therefore read the same word. Words 0 to 8 come straight from
``mom_bank``, so the moment accumulator must hold the bank from ``mom_valid`` until ``done``. Input words are
read as 24-bit two's complement like every other lane word, so an intrinsic must stay below 2^23 (8192 pixels in
Q14.10) to read as positive.

For ``RCP`` and ``RSQ`` the sequencer asserts ``rcp_start`` in the issue cycle, with ``rcp_func`` = 1 for ``RSQ``
and ``rcp_tag = {rmask, dst}``. All three come from flip-flops. ``rcp_operand`` is ``R[srca]`` of lane ``rlane``,
read combinationally in the issue cycle, so the reciprocal unit registers it at its input. The result is
expected with ``rcp_valid`` in issue + 13.

``done`` is asserted for one cycle in cycle ``max(t_END + 6, t_RCP + 14)``, where ``t_END`` is the issue cycle of
``END`` and ``t_RCP`` that of the last reciprocal. Every emit, saturation pulse and reciprocal result of the
candidate therefore comes strictly before ``done``. ``busy`` is high from the cycle after ``mom_valid`` up to and
including the ``done`` cycle. The admission interval keeps ``mom_valid`` away from a running sequence. If one came,
the sequence would restart at address 0.

Lane stages
~~~~~~~~~~~

.. list-table:: Lane pipeline, instruction issued in cycle t
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
     - Registered at the end of the cycle
   * - t
     - issue
     - register file read ports A and B, exchange, A and B operand selection
     - operands A and B
   * - t+1
     - multiply 1
     - radix-4 Booth recoding of B, 13 rows reduced to a sum and a carry row
     - sum and carry rows
   * - t+2
     - multiply 2
     - 48-bit add of the two rows, inverted for ``MSU``, and the window amount from the E of cycle t+3
     - product, window amount
   * - t+3
     - accumulate
     - ``ACC`` loaded with the product plus the rounding constant, or added to, or subtracted from, E written
       by ``SETE``, window amount decoded
     - ``ACC``, ``E``, window selects and mask
   * - t+4
     - writeback
     - window shift and saturation of ``ACC``, write of ``R[dst]``
     - ``R[dst]``, emit word and saturation flag
   * - t+5
     -
     - ``emit_valid``, ``emit_tag``, ``emit_data`` and ``saturated`` are presented
     -

The window shift is ``s = shift + (use_e ? E : 0)`` as a 9-bit signed sum. We place ``ACC`` above 24 zero bits
and shift that 76-bit frame right by ``s + 24``, clamped to 0 to 77, which gives both shift directions from one
shifter. A clamp at 0 stands for every larger left shift, because any nonzero accumulator already saturates there.
A ``MUL`` loads ``P + 2^(s-1)`` for ``1 <= s <= 52`` and ``P`` otherwise, the 52-bit accumulator wrapping in
either case. The adder in the accumulate loop is the only one in that cycle. The carry-in completes the negation
of the product that stage two inverted for ``MSU``, and the rounding bit is decoded from the registered window
amount.

The window amount is already registered in the accumulate cycle, so the lane decodes it there and the
writeback cycle only selects bits. With the amount written as ``8h + l`` (``h`` from 0 to 9, ``l`` from 0 to
7), a one-hot coarse select picks frame bits ``j + 8h`` for the 31 positions ``j`` that the word can still
need, and a one-hot fine select picks ``j = i + l`` for word bit ``i``. Frame bits above 75 read as the sign.
Word bit ``i`` is therefore frame bit ``i + 8h + l``, the same bit that the arithmetic shift by the amount
gives. The word fits when every frame bit from ``23 + amount`` to 75 equals the sign. A registered
thermometer mask has bit ``n`` set when ``n < amount``, and the test is the AND over the frame bits 23 to 74
of (bit equals sign) OR mask bit ``n = bit - 23``. Bit 75 is the sign itself. From an amount of 52 upward the
mask is all ones and the word always fits, as the range then holds the sign bit or nothing. The result is bit-identical to the plain shift and mask
for every amount from 0 to 77, the range that the clamp allows. Each select register has one copy per slice
of eight output bits, so that no select drives more than about ten gates.

Writeback is not tied to the opcode. Any instruction with ``wb`` set writes the window of ``ACC`` as it stands
after that instruction's own accumulate cycle, so a ``NOP`` with ``wb`` writes the same accumulator again with
another shift. ``emit`` without ``wb`` is ignored. The ``saturated`` pulse marks every clamped writeback, emitted
or not, and a reciprocal write is never reported as saturated.

Operand A decodes only ``asel[3]`` and ``asel[0]`` above 7, so 10 to 15 behave as 8 or 9. The assembler rejects
them.

Exponent register
~~~~~~~~~~~~~~~~~

``E`` is read and written in the accumulate cycle. An instruction issued in t with ``use_e`` uses the ``E`` that
stands in cycle t+3, for both its rounding constant and its writeback. A ``SETE`` issued in t writes ``A[7:0]``
at the end of t+3, so an instruction issued in t+1 already sees the new value and one issued before it never does.
A reciprocal issued in t writes ``R[dst]`` and adds its shift to ``E`` of every lane in ``rmask`` at the end of
t+13. When a ``SETE`` and a reciprocal step meet in one cycle the lane takes ``A[7:0] + shift``. The lane forms the
window amount in t+2 from the ``E`` that will stand in t+3, including a reciprocal step arriving in t+2, so the
accumulate loop does not wait for the exponent adder.

Hazard rules
~~~~~~~~~~~~

There are no interlocks. With u the issue cycle of a later instruction and t that of an earlier one, the assembler
rejects a program that breaks any rule below. A program that keeps them gives the same results executed in issue
order, with every effect applied at issue, as on the pipeline. ``SETE`` and ``ACC`` need no spacing.

.. list-table:: Hazard rules
   :header-rows: 1

   * - Earlier instruction (t)
     - Later instruction (u)
     - Rule
   * - writeback to ``R[d]``
     - reads ``R[d]`` (operand A of any lane, B from ``R`` or ``SIGN``, reciprocal operand)
     - u >= t + 5
   * - reciprocal to ``R[d]``
     - reads ``R[d]``
     - u >= t + 14
   * - reciprocal with ``rmask`` not zero
     - ``use_e`` set, or ``SETE``
     - u >= t + 11
   * - reciprocal
     - writeback on a lane in ``rmask``
     - u != t + 9
   * - reciprocal to ``R[d]``
     - writeback to ``R[d]`` on a lane in ``rmask``
     - u >= t + 10

The fourth rule exists because a lane has one register write port. If it is broken, the reciprocal result is
written and the lane writeback is lost, though it is still emitted. The fifth keeps the two writes in issue order.

Lane clock
~~~~~~~~~~

The lanes run on the gated clock ``clk_lanes``. The sequencer computes ``lanes_clk_en`` from its own registers
on the free clock. It is high in every cycle from ``T_SEQ_START - 1`` (the fetch of address 0) to ``t_END + 5``
and in cycles t+1 to t+13 of every reciprocal issued in t, and low otherwise. The clock gate latches the enable
while the clock is low, so the edge that ends each such cycle reaches the lanes. The edge that ends cycle
``T_SEQ_START - 1`` loads instruction 0 into the lanes' copies of ``uinst``; the lanes' pipeline flags are then
all clear, so that edge acts as a NOP. Cycle t+5 is included so that the emit and saturation pulses of the last
instruction return to zero. Every edge that the gate holds back comes after a cycle in which the sequencer was
neither fetching nor issuing, so ``uinst`` and its copies are both zero there. Between candidates the lanes hold
their register files, ``ACC`` and ``E``.

Issue register copies and operand selects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The issue stage reads the register file, passes operand A through the exchange and picks both operands. Its
selects do not come from ``uinst`` itself. Each lane and the exchange decode ``uinst_next`` into one-hot selects
and register them at the same lane clock edge that loads the lanes' copies of ``uinst``. Read port A, for
example, is an AND-OR of the 32 words with the registered one-hot ``srca``, so no binary address and no fan-out
tree sits between a register and the multiplexer.

Every select that drives a whole word is kept in three copies, one for each eight bits (a slice), and a copy
only drives the multiplexer gates of its own slice. One select bit therefore has eight gate loads. The copies
have equal inputs, and their ``always_ff`` carries a ``keep`` attribute, because Yosys would otherwise merge
them into one register. ``ONE`` and the ``SIGN`` words have bits 22 and 23 alone, so those two selects have one
copy each.

.. list-table:: Select registers, decoded from ``uinst_next``
   :header-rows: 1

   * - Register
     - Place
     - Decode
     - Copies
     - Bits per copy
   * - ``read_a``
     - lane
     - one-hot ``srca``
     - 3
     - 32
   * - ``read_b``
     - lane
     - one-hot ``srcb``
     - 3
     - 32
   * - ``a_in``
     - lane
     - ``asel[3] & asel[0]``
     - 3
     - 1
   * - ``b_rf``, ``b_const``, ``b_in``
     - lane
     - ``bsel`` is ``RF``, ``CONST`` or ``IN``
     - 3
     - 3
   * - ``a_one``, ``b_sign``
     - lane
     - ``asel[3] & !asel[0]``, ``bsel`` is ``SIGN``
     - 1
     - 2
   * - ``source``
     - exchange
     - one-hot source lane of each destination's operand A, zero for ``asel`` above 7
     - 3
     - 16
   * - ``rcp``
     - exchange
     - one-hot ``rlane``
     - 3
     - 4

That is 206 registers in a lane and 60 in the exchange. All of them are resetless. Because the exchange gives
zero when operand A is ``ONE`` or ``IN``, the lane forms A as the OR of the exchange word, the input word and
``ONE``, each but the first gated by its select. B is the AND-OR of read port B, the constant word and the input
word, with ``SIGN`` adding bit 22 and the read sign in bit 23. The constant ROM still decodes the lane's copy of
``srcb``, because that path does not pass the exchange.

The exchange has a multiplexer input only for the (source lane, destination lane) pairs that the microprogram
uses. ``scripts/gen_ucode.py`` lists them in ``exchange_pairs_pkg``: a pair is used when a ``MUL``, ``MAC``,
``MSU`` or ``SETE`` word's ``asel`` names it for that destination, and a reciprocal source lane is used when a
``RCP`` or ``RSQ`` word names it in ``rlane``. The present microprogram uses all 16 pairs and all four reciprocal
lanes, so nothing is left out yet. A microprogram that stops using a pair drops its input when the ROM is
generated again.

Why the selects equal the decode of ``uinst``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Write ``D(w)`` for the decode of an instruction word ``w``. We claim that from the first lane clock edge after
reset onwards, every select register holds ``D(uinst)``, where ``uinst`` is the lane's copy, and that the
selects have no effect before that edge.

The select registers and the copies of ``uinst`` are clocked by the same gated clock ``clk_lanes``, from the
same clock gate, and both load at every edge it passes, with no enable, from the same ``uinst_next``. After any
lane edge the copy holds the ``uinst_next`` sampled at that edge and the selects hold its decode, so the
selects equal ``D(uinst)``. Between lane edges neither changes. This includes the cycles in which the gate holds
the edge back, because ``lanes_clk_en`` stops both or neither. The gating therefore needs no separate argument.

Reset clears the copy of ``uinst`` to zero and leaves the selects as they were, unknown after power-up. While
``rst_n`` is low and afterwards until the sequencer fetches, ``lanes_clk_en`` is low (its sources are cleared by
reset), so the lanes get no edge and no lane register loads anything read with those selects. The first lane
edge is the one that ends cycle ``T_SEQ_START - 1``. It loads instruction 0 into the copies and ``D`` of it into
the selects, and from then on the claim holds. At that same edge the operand registers (``factor_a``,
``factor_b``) take whatever the unknown selects gave, but ``flags[1]`` loads the decode of the copy's zero, a
``NOP``, so those operands move down the multiply stages with every flag clear and reach neither ``ACC``, ``E``,
the register file nor the emit bus. The reciprocal unit loads ``rcp_operand`` only with ``rcp_start``, which
first rises in an issue cycle, after that edge. The register file itself has no reset, so the words read at that
edge were unknown before these changes as well. A reset in the middle of a sequence is handled the same way,
because it also stops the lane clock until the next fetch. The four-state reset check (``make reset-check``)
covers the outputs after reset with the selects unknown.

Both modules check the claim in the benches. At every lane edge after the first, ``mac_lane`` asserts that each
copy of its selects equals ``D(uinst)`` and that read ports A and B equal ``R[srca]`` and ``R[srcb]``.
``operand_exchange`` holds a copy of ``op``, ``asel`` and ``rlane``, loaded and reset like the lanes' copies,
and asserts that its selects equal the decode of that copy. It also asserts that no ``MUL``, ``MAC``, ``MSU``
or ``SETE`` asks for a pair left out of the exchange, and that no ``RCP`` or ``RSQ`` names a lane left out.
Synthesis ignores the assertions and removes the registers that only they read.

Timing budget
~~~~~~~~~~~~~

At 84.375 MHz the period is 11.851 ns. Uncertainty takes 0.371 ns and the ss setup time about 0.3 ns, and with the
5% late derate and some clock skew about 9 ns are left for logic and wire in each stage. The estimates below come
from a synthesis of the lanes, the exchange and the sequencer together with the flow's settings (yosys, the area script of abc,
Kogge-Stone adders, no full-adder cell mapping) to ``sky130_fd_sc_hd`` at ss_100C_1v60, and OpenSTA at 11.851 ns
with the ``Small`` wire-load model, 5% late derate and ideal clocks. Arrival times include the clock-to-output
delay. They are estimates before placement.

.. list-table:: Worst arrival per stage at ss_100C_1v60
   :header-rows: 1

   * - Stage
     - Worst path
     - Arrival, ns
   * - issue
     - ``uinst.srca`` through read port A, the exchange and the A selection (before the lanes had copies of
       ``uinst`` and registered selects, which take the wire from the sequencer and the select fan-out out of
       this stage)
     - 5.4
   * - multiply 1
     - ``factor_b`` through Booth recoding and five compressor levels
     - 7.5
   * - multiply 2
     - sum and carry rows through the 48-bit add
     - 7.4
   * - window amount
     - ``rcp_shift`` through the stepped ``E`` and the amount clamp
     - 7.0
   * - accumulate
     - window amount through the rounding bit and the 52-bit add
     - 7.5
   * - writeback
     - window amount through the saturation test to the register file
     - 8.3
   * - sequencer fetch
     - ``pc`` through the ROM to the loop stacks and ``in_data``
     - 7.4
   * - sequencer issue
     - ``running`` through its fanout to the ``uinst`` load
     - 8.3

The issue figure was not measured again with the registered selects. A synthesis of one lane and of the
exchange on their own (yosys and abc to ``sky130_fd_sc_hd`` at ss_100C_1v60, RTL of c43c2c8, OpenSTA with no
wire load) gives five gate levels from a select or register-file flop through the read multiplexer, two in the
exchange (an ``a222oi`` and a ``nand2`` for each bit) and one in the lane in front of ``factor_a``. The stage
therefore holds eight gate levels plus the wires to the exchange and back.
