Front end: intake, admission and moment pass
--------------------------------------------

The front end takes the two streams from the tracer and prepares each candidate for the lanes. Contour intake
writes the points into one of the two contour buffers, keeps the corner candidates and decides when the last
beat may be accepted. The moment accumulator then reads the buffer in a pass of fixed length and leaves the
moment bank for the sequencer. Tile intake fills the two tile buffers independently of the contours and
hands the oldest tile to the bit sampler. Cycle numbers count from the transfer of the candidate's last
contour beat (cycle 0), as in the candidate schedule.

Contour intake
~~~~~~~~~~~~~~

Every beat is registered at the port and written into its buffer in the next cycle, at the address given by
its index in the contour. The port is ready while a contour is in progress. Between contours it is ready
when ``enable`` is set and the buffer for the next contour is free, so ``enable`` gates only a first beat.
A last beat is held back by the one gate ``s_cnt_tready = ready & (!s_cnt_tlast | admit_ok)``, in which both
terms are flip-flops.

.. list-table:: Contour timing
   :header-rows: 1

   * - Cycle
     - Event
   * - t
     - beat transferred at the port
   * - t+1
     - beat written into the buffer (``cbuf_we``, ``cbuf_waddr``, ``cbuf_wdata``)
   * - 0
     - last beat transferred
   * - 1
     - last beat written, ``admit`` high with ``admit_buf``, ``admit_len`` and ``admit_corners``, which
       are valid in this cycle only
   * - 2
     - ``admit_status`` valid, from a register loaded at ``admit``; it holds until the next ``admit``
   * - 1
     - first cycle in which the first beat of the next contour can be transferred
   * - ``INTERVAL``
     - first cycle in which the next last beat can be transferred
   * - T+3
     - first cycle in which a last beat held back only by the record slots can be transferred, after beat 7 of
       a record was transferred in cycle T

``admit_ok`` is set in cycle c when at least ``INTERVAL`` cycles have passed since the previous accepted last
beat and ``record_slot_free`` was high in cycle c-1. After ``rst_n`` the interval counts as elapsed. A tracer
that is faster than the interval waits on its last beat, and nothing else of the contour is held.

The admit outputs other than ``admit`` itself and ``admit_status`` are combinational in cycle 1, because the last beat can still
be one of the four strongest candidates. ``busy`` is high from the cycle after the first beat's transfer up
to and including cycle 1, so the engine never looks idle between the last beat and the moment the formatter
counts the candidate in flight. ``admit_status`` crosses the core to the formatter, at the far end of the
spine, so it leaves the intake from a register and the formatter takes it in cycle 2.

.. list-table:: ``admit_status``
   :header-rows: 1

   * - Bit
     - Record status bit
     - Set when
   * - 0
     - ``ST_FEW_CORNERS``
     - fewer than four candidates among the kept points
   * - 1
     - ``ST_OVERFLOW``
     - more than 512 beats
   * - 2
     - ``ST_SHORT``
     - fewer than 8 points
   * - 3
     - none
     - always 0

Corner candidates
^^^^^^^^^^^^^^^^^

Intake holds up to four candidates, always in point order. A new candidate is appended while fewer than four
are held. After that it replaces the weakest held candidate only if its score is strictly higher; the weakest
is the one with the lowest score, and the later point among equal lowest scores. The entries after the
replaced one move down and the new point goes to the end, which keeps the order. This gives the four highest
scores with ties going to the earlier point, as the specification asks. Beats past the 512th are accepted and
dropped, and their flags are ignored. With fewer than four candidates, corner k is ``(len * k) >> 2``.

Contour buffers
^^^^^^^^^^^^^^^

The contours alternate between the two buffers, and the buffer changes at every accepted last beat. A buffer
is owned from the first beat of its contour until the moment accumulator releases it with a one-cycle
``cbuf_release`` pulse in cycle 514, after the last read. A new contour waits for its first beat while its
buffer is owned. Because the interval (at least 1,280 cycles) is longer than the pass, that wait cannot
occur in normal operation. Intake never writes the buffer that the pass reads.

Moment accumulator
~~~~~~~~~~~~~~~~~~

The accumulator runs on ``clk_mom``. Its enable is ``admit | run``, where ``run`` is set by the first gated
edge (the start of cycle 2) and cleared after ``mom_valid``. Because ``admit`` itself opens the gate in cycle
1, the edge that starts cycle 2 already samples ``admit`` and the hand-over. The gate is open in cycles 1 to
530 and closed otherwise.

Read order
^^^^^^^^^^

The pass reads one word per cycle in cycles 2 to 513 (slot s in cycle 2+s) and reads every address once.

.. list-table:: Pass slots
   :header-rows: 1

   * - Slot
     - Address
     - Use
   * - 0
     - 0
     - point 0 gives the reference (x0, y0); its offsets are zero, so it adds nothing to the sums
   * - 1 to len-1
     - the walk below
     - one point each
   * - len to 511
     - the slot number
     - ignored

Let L be the side with the most points (the lowest index among equal counts). The walk starts at the corner
that follows side L, runs up to point len-1, wraps to point 1 and stops just before its start, so side L is
read last and every side is read without a break. For example, a 512-point contour with corners 0, 100, 200
and 300 reads sides 0, 1 and 2 and then side 3 (points 300 to 511). With L read last, the other three sides
end by slot 384, since L has at least a quarter of the points.

Pipeline
^^^^^^^^

Every side has its own set of sum registers, cleared at the hand-over. For a word read in cycle t the data
arrives in cycle t+2 and is handled as follows.

.. list-table:: Point pipeline, word read in cycle t
   :header-rows: 1

   * - Cycle
     - Step
   * - t+2
     - ``dx = x - x0``, ``dy = y - y0`` and their magnitudes registered
   * - t+3
     - ``dx``, ``dy`` added to the side's ``Sx``, ``Sy``; the squares ``dx^2``, ``dy^2`` and the product
       ``|dx|*|dy|``
   * - t+4
     - ``Sxx``, ``Syy`` updated; ``Sxy`` plus or minus ``|dx|*|dy|``, plus when ``dx`` and ``dy`` have the
       same sign
   * - t+5
     - all sums of the point visible

For the last word (cycle 513) ``Sx`` and ``Sy`` are final in cycle 517; the job that loads them in cycle 516
takes the sum being written. The second moments are final in cycle 518.

.. list-table:: Side registers
   :header-rows: 1

   * - Sum
     - Width
     - Range
   * - ``Sx``, ``Sy``
     - 21, signed
     - below 511 * 2047 in magnitude
   * - ``Sxx``, ``Syy``
     - 31, unsigned
     - below 511 * 2047^2
   * - ``Sxy``
     - 32, signed
     - below 511 * 2047^2 in magnitude
   * - ``n``
     - 10
     - from the corners: ``c1-c0``, ``c2-c1``, ``c3-c2``, ``len-c3+c0``

Centring
^^^^^^^^

Three shift-add units compute ``n*Sxx - Sx*Sx``, ``n*Syy - Sy*Sy`` and ``n*Sxy - Sx*Sy`` for one side at a
time, in 44-bit accumulators. Each job takes 12 cycles. In step i (0 to 10) every unit shifts its accumulator
left by two bits, subtracts radix-4 Booth digit 10-i of the second factor (``Sx``, ``Sy`` and ``Sy``) times
the first (``Sx``, ``Sy`` and ``Sx``), and from step 5 on adds digit 10-i of n times the second moment. The sums are taken from the side registers at the job's start and
the second moments two cycles later, which is what lets the last job start before the last squares have
settled. Each step's digits and the first-step flag are registered in the cycle before, the first digit from the
value that the job load takes, so a step starts from registers and not from a decode of the step counter.

.. list-table:: Jobs (cycle E is the job's step 0)
   :header-rows: 1

   * - Job
     - Side
     - E
   * - 0, 1, 2
     - the three sides other than L, lowest index first
     - 481, 493, 505
   * - 3
     - L
     - 517

The accumulators hold n*n times the centred moments in cycle E+11, where the common exponent e is found and
registered. In cycle E+12 the three values are shifted right by e and cut to 24 bits. An early job writes
them, with e, over its side's second-moment registers at the end of that cycle. The last job writes the bank
instead, together with the counts, the sums, the early results and (x0, y0), at the edge that starts cycle
530, and ``mom_valid`` is high in cycle 530. The exponent is the smallest e >= 0 for which all three values
shifted right by e lie in the signed 24-bit range, found from the OR of their magnitudes with negative
values inverted. The bank holds until the next candidate's ``mom_valid``, and lanes past the fourth read 0.

Tile intake
~~~~~~~~~~~

A tile beat is registered at the port and written into its buffer in the next cycle, at the beat's index.
``s_tile_tready`` comes from a flip-flop. It is high while a tile is in progress, and between tiles when
``enable`` is set and a buffer is free. Beats past the 254th are accepted and dropped until ``s_tile_tlast``.
A tile that ``s_tile_tlast`` ends early counts as complete, and its missing words are undefined; if word 253
did not arrive, ``head_geometry`` is undefined too. The geometry is bits 31:4 of word 253.

Tiles are kept in order of arrival. Each buffer is free, filling, complete, or waiting to be dropped. A new
tile takes the free buffer and goes behind the one already held. The head, which ``head_present``,
``head_complete``, ``head_buf`` and ``head_geometry`` describe, is the oldest tile that is not waiting to be
dropped. ``head_complete`` rises two cycles after the last beat's transfer, when the last word is in the
buffer.

.. list-table:: ``consume`` from the bit sampler
   :header-rows: 1

   * - ``consume_used``
     - Head
     - Effect
   * - 1
     - present
     - the head buffer is freed at the end of the cycle
   * - 0
     - present and complete
     - the head buffer is freed at the end of the cycle
   * - 0
     - present, not complete
     - the head waits to be dropped and is freed at the end of the cycle in which its last word is written
   * - 0
     - none
     - one drop is owed, and the next tile to start waits to be dropped

Owed drops are counted up to 15. Beyond that a tracer whose tiles fall more than 15 candidates behind loses
the pairing, which a spaced tracer that keeps the tile deadline never does.

Reset
~~~~~

``rst_n`` returns all three units to their idle state: both contour buffers and both tile buffers free, no
contour or tile in progress, no pass running, no owed drops, and the admission interval counted as elapsed.
``s_cnt_tready`` and ``s_tile_tready`` are low while the reset is asserted and can be high from the first
cycle after it ends. The clock gate of the moment accumulator closes, because ``admit`` and ``run`` are
reset. A pass cut by the reset gives no ``mom_valid`` and no release. Beats of a contour or tile cut by the
reset are lost, and the next beats are taken as a new packet. The buffers, the sum registers and the moment
bank keep their contents, since they hold data only.
