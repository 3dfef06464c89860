Ersa-FPE specification
======================

Ersa-FPE is the square-fiducial pose engine of a vision companion chip. For each marker candidate the contour
tracer on the west side sends the closed edge contour and a 90x90 binarized tile around it. The engine fits a line
to each side of the contour, intersects the lines, forms the square-to-quad homography, derives both planar pose
solutions, refines each by three Gauss-Newton steps and keeps the better one. It reads the 6x6 payload from the
tile, matches it in four rotations against a dictionary of up to 1,024 codes and sends an 8-beat pose record east,
exactly ``LATENCY`` cycles after the candidate's last contour beat.

The block is one flat level, ``ersa_fpe``, in sky130hd with nine SRAM macros. The main clock ``clk`` runs at
81 MHz (12.345 ns) in the base revision and at 84.375 MHz (11.851 ns) after the timing ECO. The APB clock ``pclk``
runs at 50 MHz and is asynchronous to ``clk``. Port tables, the register map and the record layout are in
the interface document (Ersa-FPE interface). This document gives the function, the number formats, the schedule,
the microsequence and the physical plan.

Sizing
------

``LANES`` in ``fpe_pkg`` sets the number of multiply-accumulate lanes. Each lane serves one side of the square,
so the microprogram is written for four lanes, and the candidate interval is ``6400 / LANES`` cycles (1,600 at four
lanes).

The first synthesis at four lanes gave 99,197 cells and 726,000 um2 of standard cells, against the 38,000
cells the requirements plan (counts by unit in the runs record, first synthesis). Three lanes would come
nearer, at about 87,000, but the microprogram maps side k onto lane k and the lane fields of the
microinstruction are sized for four, so ``LANES`` is 4. The overrun comes from storage that the function
needs (lane register files, the moment bank, the sampler's centre words) and from the area script's small
cells, not from padding. The outline follows from this synthesis at 46% utilization, cells and macros over
the core: a core of 3,419.6 x 1,710.9 um. Pipeline stages added later in the sequencer, the reciprocal unit
and the moment accumulator bring the frozen RTL to 124,527 cells and 757,623 um2, or 46.6% of the same core.

Candidate flow
--------------

Cycle numbers below count from the cycle in which the candidate's last contour beat is transferred at the port
(cycle 0). The ``admit`` pulse that starts every downstream unit is asserted in cycle 1.

.. list-table:: Candidate schedule (``fpe_pkg``)
   :header-rows: 1

   * - Step
     - Cycle
   * - last contour beat transferred
     - 0
   * - ``admit`` pulse, contour buffer handed to the moment accumulator
     - 1
   * - moment pass reads the buffer (512 reads, whatever the length)
     - ``T_MOM_START`` = 2 to 513
   * - moment bank valid (``mom_valid``)
     - ``T_MOM_DONE`` = 530
   * - microsequence issues its first instruction
     - ``T_SEQ_START`` = 532
   * - cell centres emitted, sampler starts
     - fixed by the microprogram
   * - dictionary scan (1,024 codes)
     - starts when the payload is ready
   * - record beat 0 presented (``m_pose_tvalid`` high)
     - ``LATENCY`` = 2176

Admission
~~~~~~~~~

The contour's last beat is accepted only when all of the following hold:

* at least ``INTERVAL`` cycles have passed since the previous accepted last beat;
* a record slot is free (fewer than two candidates in flight, ``record_slot_free``).

The gate is ``s_cnt_tready = ready & (!s_cnt_tlast | admit_ok)``, where ``ready`` and ``admit_ok`` are
flip-flops. This is the only path from an input port to an output port on the west side. Every other input is
registered at once and every other output comes from a flip-flop, apart from ``m_pose_tready`` (below).

Contour intake
~~~~~~~~~~~~~~

A contour is one AXI4-Stream packet. Each beat holds one point:

.. list-table:: Contour word
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - x, image column, unsigned
   * - 21:11
     - y, image row, unsigned
   * - 22
     - corner candidate
   * - 30:23
     - corner score, unsigned
   * - 31
     - reserved, ignored

The contour must run clockwise on screen (x to the right, y downwards). A counter-clockwise contour gives the
mirrored pose, and nothing flags it. Intake writes the points into the free contour buffer of the ping-pong pair. It keeps the four corner candidates
with the highest score. On equal scores the earlier point wins. The four kept candidates are sorted by point
index to give corners 0 to 3. Side k runs from corner k (inclusive) to corner k+1 (exclusive), and side 3 wraps
from corner 3 through the end of the contour to corner 0.

Special cases, each flagged in the record status:

* fewer than four corner candidates (``ST_FEW_CORNERS``): corner k is taken at point ``(len * k) >> 2``;
* more than 512 points (``ST_OVERFLOW``): the first 512 are kept and the rest are accepted and dropped;
  candidates among the dropped points are ignored;
* fewer than 8 points (``ST_SHORT``): processed by the same rules.

A contour that has started is always received to its end. The enable bit gates only the first beat of a new
contour. The second contour buffer must have been released by the moment pass before a new contour starts, so
a new first beat waits (``s_cnt_tready`` low) until then.

Moment accumulator
~~~~~~~~~~~~~~~~~~

The moment pass reads all 512 buffer words in 512 cycles, ignoring words past the length, so its timing is fixed.
Coordinates are taken relative to the contour's first point ``(x0, y0)``: ``dx = x - x0``, ``dy = y - y0``. For
each side k it sums ``n``, ``Sx = sum dx``, ``Sy``, ``Sxx = sum dx*dx``, ``Syy`` and ``Sxy`` in wide integers, and
centres them exactly::

    Cxx = n*Sxx - Sx*Sx      Cyy = n*Syy - Sy*Sy      Cxy = n*Sxy - Sx*Sy

These are ``n*n`` times the centred second moments, up to about 2^41. The side's exponent ``e`` is the smallest
``e >= 0`` for which ``Cxx >> e``, ``Cyy >> e`` and ``Cxy >> e`` (arithmetic shifts) all lie in the signed 24-bit
range. The moment bank gives each lane k the words of side k:

.. list-table:: Input bank of lane k (``IN_*`` in ``fpe_pkg``)
   :header-rows: 1

   * - Index
     - Word
     - Format
   * - 0 ``IN_N``
     - point count n of side k
     - integer
   * - 1, 2 ``IN_SX``, ``IN_SY``
     - Sx, Sy
     - signed integer
   * - 3, 4, 5 ``IN_CXX``, ``IN_CYY``, ``IN_CXY``
     - ``C >> e``
     - signed integer, scale ``2^e``
   * - 6 ``IN_EXP``
     - e
     - integer
   * - 7, 8 ``IN_X0``, ``IN_Y0``
     - first contour point (same in every lane)
     - integer
   * - 9 to 12 ``IN_FX``, ``IN_FY``, ``IN_CX``, ``IN_CY``
     - intrinsics in force at admission (same in every lane)
     - Q14.10 pixels, below 8,192 (bit 23 clear), fx and fy at least 512
   * - 13 ``IN_LANE``
     - lane index k
     - integer
   * - 14, 15
     - zero
     -

``mom_bank`` carries words 0 to 8 of every lane (lane k at bits ``k*9*24``, word w at ``w*24`` within it). The
sequencer adds words 9 to 15. Intrinsics are latched at ``admit`` and made active at ``mom_valid``, so a candidate
always uses the complete set that was committed before its admission.

Lanes and microinstructions
---------------------------

Every lane executes the same microinstruction in the same cycle on its own data. A lane holds a 32-entry
register file ``R`` of 24-bit two's complement words, a 52-bit accumulator ``ACC`` and an 8-bit two's complement
exponent register ``E``. The microinstruction (``uinst_t``) has these fields:

.. list-table:: Microinstruction
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``op``
     - 4
     - ``NOP``, ``MUL``, ``MAC``, ``MSU``, ``SETE``, ``RCP``, ``RSQ``
   * - ``asel``
     - 4
     - operand A: 0 to 3 ``R[srca]`` of lane ``(k + asel) mod LANES``; 4 to 7 ``R[srca]`` of lane ``asel - 4``;
       8 ``ONE`` (2^22); 9 ``IN[srca]``
   * - ``srca``
     - 5
     - register or input index of A
   * - ``bsel``
     - 2
     - operand B: 0 own ``R[srcb]``; 1 ``CONST[k][srcb]``; 2 ``+2^22`` if own ``R[srcb] >= 0``, else ``-2^22``;
       3 ``IN[srcb]``
   * - ``srcb``
     - 5
     - register, constant or input index of B
   * - ``wb``
     - 1
     - write the accumulator window to ``R[dst]``
   * - ``use_e``
     - 1
     - add ``E`` to the window shift
   * - ``shift``
     - 7
     - signed window shift
   * - ``dst``
     - 5
     - destination register (also of ``RCP`` and ``RSQ``)
   * - ``emit``
     - 1
     - present the written value on the emit bus with ``tag``
   * - ``tag``
     - 6
     - emit tag
   * - ``rlane``
     - 2
     - lane whose ``R[srca]`` is the reciprocal operand
   * - ``rmask``
     - 4
     - lanes that receive the reciprocal result
   * - ``sq``
     - 3
     - sequencer control: ``NEXT``, ``LOOP``, ``ENDLOOP``, ``CALL``, ``RET``, ``END``
   * - ``imm``
     - 10
     - loop count or call target

Arithmetic, with ``s = shift + (use_e ? E : 0)`` taken as a 9-bit signed sum and ``P = A * B`` the exact 48-bit
product:

* ``MUL``: ``ACC = P + (s > 0 ? 2^(s-1) : 0)``. The rounding constant is loaded with the product, so the
  accumulate loop holds no incrementer.
* ``MAC``: ``ACC = ACC + P``. ``MSU``: ``ACC = ACC - P``. The accumulator is 52 bits and wraps.
* Writeback, when ``wb`` is set, after the instruction's own accumulation: ``v = ACC >>> s`` for ``s >= 0`` and
  ``v = ACC << -s`` for ``s < 0``, then ``R[dst] = sat24(v)``. A clamped value raises the lane's ``saturated``
  pulse. All instructions of one accumulation chain carry the same ``shift`` and ``use_e``.
* ``SETE``: ``E = A[7:0]``.
* ``RCP`` and ``RSQ``: the reciprocal unit takes ``R[srca]`` of lane ``rlane`` and returns ``mant`` and ``shift``
  (below). Each lane in ``rmask`` writes ``mant`` to ``R[dst]`` and adds the shift to ``E``.

Pipeline and hazards
~~~~~~~~~~~~~~~~~~~~

An instruction issued in cycle t reads its operands in cycle t, multiplies in t+1 and t+2, accumulates in t+3 and
writes back in t+4. A written register is visible to instructions issued from t+5 (``WB_LATENCY``). A reciprocal
issued in cycle t is written in cycle t+13 and visible from t+14 (``RCP_LATENCY``). ``E`` is read and written in
the accumulate cycle (t+3), so an instruction with ``use_e``, or a ``SETE``, issued in t+11 or later sees the
reciprocal's ``E`` update, and a ``SETE`` needs no spacing. The reciprocal unit accepts one operation every cycle.
There are no interlocks. The microprogram assembler rejects a program that
reads a register, or depends on ``E``, before the value is visible, and one in which a lane writeback and a
reciprocal write the same lane's register file in the same cycle. Under these rules the reference model executes
instructions in order and matches the RTL bit for bit.

Emit bus
~~~~~~~~

A writeback with ``emit`` set presents the written words of all lanes, with the tag, in the cycle after the
register write (``emit_valid``, ``emit_tag``, ``emit_data``).

.. list-table:: Emit tags
   :header-rows: 1

   * - Tag
     - Lane k carries
   * - 1 to 9
     - x of payload cell ``4*(tag-1) + k``, signed Q15.8 image pixels
   * - 10 to 18
     - y of payload cell ``4*(tag-10) + k``, signed Q15.8 image pixels
   * - 19, 20, 21
     - row ``tag-19`` of ``[R | t]``: lanes 0 to 2 ``R[row][k]`` (Q1.22), lane 3 ``t[row]``
   * - 22
     - lane 0 residual of the chosen solution, lane 1 residual of the other

Payload cell ``i = 6*row + col`` lies in the tag's frame as seen from corner 0. The centres are emitted in the
order of tags 1, 10, 2, 11 and so on to 9, 18, and tag 18 is the sampler's start. The sampler needs 154 cycles
and the dictionary scan 1,031, and the formatter takes every input of a candidate up to cycle ``LATENCY - 3``.
So tag 18 must be on the emit bus by cycle ``LATENCY - 1188`` (988); the microprogram puts it at 929.

Reciprocal unit
~~~~~~~~~~~~~~~

The shared unit computes ``1/X`` (``RCP``) and ``1/sqrt(X)`` (``RSQ``) of the 24-bit two's complement operand X by
Goldschmidt iteration from a seed table, with two iterations. It returns ``mant`` and ``shift`` such that
``1/X`` (or ``1/sqrt(X)``) is approximately ``mant * 2^-shift``, with ``2^22 <= |mant| < 2^23``. ``mant`` has the
sign of X for ``RCP`` and is positive for ``RSQ``. ``X = 0``, and ``X < 0`` for ``RSQ``, set the record's
``ST_DEGENERATE`` bit. Then ``RSQ`` uses ``|X|``, and ``X = 0`` returns ``mant = 2^23 - 1`` and ``shift = 0``.
The exact rounding is that of ``model/recip.py``.

.. include:: spec/recip_unit.rst

Tile intake and bit sampler
---------------------------

A tile is one AXI4-Stream packet of 254 beats. The 8,100 tile bits are packed row-major, bit ``i = 90*v + u`` in
word ``i >> 5`` at bit ``i & 31``, where u is the tile column and v the tile row. A set bit is dark. The last word
carries the tile's place in the image:

.. list-table:: Tile word 253
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - tile bits 8096 to 8099
   * - 14:4
     - ``origin_x``, image column of tile pixel (0, 0)
   * - 25:15
     - ``origin_y``, image row of tile pixel (0, 0)
   * - 31:26
     - ``scale``, image pixels per tile pixel (0 is read as 1)

The tracer keeps the tile inside the image, so the origin is never negative. Tiles are paired with contours in
order of arrival. A tile is written into the free tile buffer of its pair while the stream may run ahead of the
contours by at most one tile.

When tag 18 is emitted the sampler looks at the oldest tile. If it is complete, the sampler converts each cell
centre ``(x, y)`` (Q15.8) to tile coordinates::

    u = ((x - 256*origin_x) * R(scale)) >>> 24      R(s) = floor(65536 / s) + 1

(likewise v), reads bit ``90*v + u`` and releases the buffer. A cell outside ``0 <= u, v <= 89`` reads as 0 and
sets ``ST_OUTSIDE``. If the tile is not complete, the payload is zero, ``ST_TILE_LATE`` is set and the tile is
dropped as soon as it completes. Payload bit i is the bit read at cell i.

Code matcher
------------

The dictionary holds 1,024 words of 40 bits, byte j in macro ``u_dict<j>``. Bits 35:0 are the code, bit
``6*row + col`` in the tag's frame, and bits 39:36 are spare. The matcher reads all 1,024 words, one a cycle, and
compares the first ``code_count`` of them with the payload turned by 0 to 3 quarter turns::

    rot(P)[6*r + c] = P[6*(5 - c) + r]        D(q, code) = popcount(rot^q(P) xor code)

The smallest D wins. Ties go to the lower code index, then to the lower q. The match is found when
``D <= max_distance``, else ``ST_NO_MATCH`` is set. Dictionary reads and writes from APB are served only while
the engine is idle (disabled, no contour in progress and no candidate in flight), else they end with ``pslverr``
and change nothing. A code is written to all five macros in one cycle.

Output formatter
----------------

The tag's frame has its origin at the tag centre, x along increasing tile column, y towards row 0 and z out of
the printed face. Lengths are in tag sides. The formatter collects the pose words (tags 19 to 22), the match and the status of each candidate into one of two
record slots. It turns the first two columns of ``R`` by the matched rotation q, so that the pose is in the tag's
own frame:

.. list-table:: Column turn
   :header-rows: 1

   * - q
     - new column 0
     - new column 1
   * - 0
     - c0
     - c1
   * - 1
     - c1
     - -c0
   * - 2
     - -c0
     - -c1
   * - 3
     - -c1
     - c0

Negation saturates (-2^23 gives 2^23 - 1). Beat 0 of the record is presented in cycle ``LATENCY`` when the
output register is free. The output register has two entries and ``m_pose_tready`` advances it directly, so
``m_pose_tdata``, ``m_pose_tvalid`` and ``m_pose_tlast`` still come from flip-flops. Nothing else in the
formatter depends on ``m_pose_tready`` within the cycle. A record that cannot be
presented in its cycle, because the stream is stalled, leaves as soon as it can with ``ST_RECORD_LATE`` set.
A beat enters the output register in every cycle that begins with at most one beat in it, so with
``m_pose_tready`` high the eight beats leave in consecutive cycles.

.. include:: spec/front_end.rst

.. include:: spec/lanes.rst

.. include:: spec/microsequence.rst

.. include:: spec/back_end.rst

.. include:: spec/clocking.rst

.. include:: spec/floorplan.rst

.. include:: spec/clock_tree.rst

.. include:: spec/eco.rst
