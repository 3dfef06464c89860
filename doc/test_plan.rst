Ersa-FPE test plan
==================

The top-level testbench ``ersa_fpe_tb`` drives ``ersa_fpe`` only at its ports and checks every pose record
against the Python reference model. It was written from the specification and the interface document, not from
the RTL. The reciprocal unit has its own unit bench, and the model has its own tests. Neither is described here,
except where a model test holds the same rule as a bench check.

Testbench
---------

The bench is in ``tb/``, one module per file:

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``ersa_fpe_tb``
     - clocks, resets, the design, the case data and the runs
   * - ``axis_source``
     - contour and tile streams, with random idle cycles between beats
   * - ``axis_sink``
     - ``m_pose_tready`` pattern: random stalls of one cycle upwards, and forced stalls of a given length
   * - ``apb_master``
     - APB accesses on ``pclk``, abandoned when ``presetn`` is asserted
   * - ``pose_checker``
     - record contents, latency, admission spacing and pose stream protocol

``clk`` takes its period from ``+period_ns`` (12.345 ns by default). ``pclk`` runs at 20 ns and starts at an
offset drawn from ``+seed`` that is never a whole number of nanoseconds, so every run sees another phase
relation between the clocks. Resets are asserted at times that fall between clock edges. The reset runs use the minimum lengths of the
specification (two ``clk`` periods for ``rst_n``, three ``pclk`` periods for ``presetn``, both together at the
longer one), each plus a random part of a period.

Every run starts from four states of the registers and memories (``scripts/run_bench.sh``): all zeros, as
sign-off's bench runs it, all ones, and two random states that Verilator draws (``+verilator+rand+reset``, a
seed of their own for each), so the twelve entries of ``design.json`` give 48 runs. The bench is built with
``--x-initial unique`` and ``--x-initial-edge``: the start state is set at time zero, and every process that waits
on an edge runs once there, so that a reset held low from time zero clears the flops at once, as the cells'
level-sensitive clear does, also behind a clock gate that starts closed. The design's assertions are judged from
the first rise of ``rst_n``. A register that the design reads before it loads it, or never loads, shows in the
records only when its start value is not the one the design needs, which all zeros can hide.

The candidates, the dictionary and the expected records come from ``scripts/gen_cases.py``, which builds
synthetic markers (a square tag seen by a pinhole camera, its contour with corner flags and a rendered 90x90
tile) and runs each through ``model.engine``. It writes ``tests/cases/*.hex``, which the bench reads with
``$readmemh``. Each candidate has seven expected records: intrinsics set A, set B, a late tile (all with the
first 64 codes loaded), the full dictionary of 1,000 codes, the full dictionary after the dictionary run has
rewritten three words, one of them the code that its third candidate matches, all 1,024 codes compared after
those rewrites, and intrinsics set C with the first 64 codes. The bench inserts the sequence
number and the record-late bit itself. The script also checks that the tag rolling across the contour start
gives the same attitude from every start point, and that each edge tile (run ``extent``) samples exactly its
code and has its centre one LSB below a pixel edge. Run ``make cases`` after any change of the model or the
microprogram.

Checks
------

These checks are active in every run once the first reset has acted:

* Every record is compared beat by beat with the expected one. A wrong record is reported once, with the
  beats that differ and the decoded match fields.
* In every record without ``ST_DEGENERATE`` or ``ST_SATURATED``, R (beats 1 to 5, read as Q1.22) must be a
  rotation within the bound of the specification (Ersa-FPE specification, section Pose microsequence). The bench
  computes ``R^T R`` and ``det R`` from the beats as they leave the port, so the check does not rest on the model.
  Each run prints how many rotations it checked and the largest defect.
* Beat 0 of every record is presented exactly ``LATENCY`` cycles after the cycle in which the contour's last beat
  was transferred. A later record must carry ``ST_RECORD_LATE``, must have seen a pose stream stall (tvalid high,
  tready low) while it was in flight, and must follow the record ahead of it in the next cycle. An on-time
  record must not carry the bit.
* ``m_pose_tvalid``, ``m_pose_tdata`` and ``m_pose_tlast`` hold while stalled, ``m_pose_tlast`` is set on beat 7
  and only there, and no beat appears without a candidate in flight.
* Two accepted last contour beats are never closer than ``INTERVAL`` cycles. In the workload run they must be
  exactly ``INTERVAL`` apart, as the tracer always has the next last beat waiting.
* While ``rst_n`` is low and for the two ``clk`` edges after it rises, ``s_cnt_tready`` and ``s_tile_tready`` are
  low and ``m_pose_tvalid`` is low.
* APB accesses end with the expected ``pslverr``, and every access must end within 4,000 ``pclk`` cycles. A local
  access completes without wait states, and at 81 MHz an access that crosses to the ``clk`` side takes 8 or 9
  ``pclk`` cycles from its setup phase. Within 6 ``clk`` and 3 ``pclk`` periods after ``rst_n`` ends a crossing
  access may end with ``pslverr`` and is repeated, and later it must be served.
* While ``presetn`` is low, ``pready``, ``pslverr`` and ``prdata`` are low.
* At the end of every run ``CANDIDATES``, ``RECORDS`` and ``LATE`` must equal the candidates admitted, the records
  received and the late records seen at the ports since the last ``rst_n``. ``CTRL`` and ``STATUS`` must read their
  reset values after the first reset.
* Every run has a watchdog, and at its end no contour beat, tile beat or record may be outstanding.

The moment accumulator carries two assertions of its own (``bank_held`` and ``bank_side_held``): the moment bank
must not change except in the cycle after its write. With the scan inputs low the sequencer reads the bank only at
fixed cycles after that write, while ``clk_mom`` is stopped, so a bank that keeps loading passes every port check
there. These assertions are active in every run. The second half of the ``backtoback`` run holds the clock gates
open, and there such a bank also shows in the records.

The model tests hold the microprogram to the same bound on the 128 synthetic markers of
``tests/test_microprogram.py``, on the small marker of the ``intrinsics`` run and on every expected record in
``tests/cases``. They also give ``orthonormalise`` of ``model/reference.py`` column pairs with cosines from -0.82
to 0.82 and lengths from 0.8 to 1.25, and require a rotation whose first two columns are placed symmetrically
about the bisector of the pair.

The workload run prints ``FIGURE candidate_interval``, ``FIGURE lanes``, ``FIGURE latency``,
``FIGURE max_latency`` and ``FIGURE min_latency`` for the sign-off goals.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 15

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - Nine markers of 60 to 512 points sent back to back at the admission limit, with no idle cycles and no
       stalls. Gives the throughput and latency figures and the activity for power.
     - R1
   * - ``backtoback``
     - 512-point and 12- to 40-point contours alternating back to back, latency checked on every record. Then
       the same six candidates with ``scan_mode`` high and ``scan_en`` low, which holds every clock gate open as
       in scan capture. The records must not change.
     - R1
   * - ``order``
     - Contour first (the tile starts only after the contour's last beat is taken), tile first, both together,
       then a tile that starts 1,400 cycles after its contour was admitted (``ST_TILE_LATE``, zero payload) and one
       more candidate after it. Then a tile that starts about 800 cycles after the last contour beat and is
       still arriving at tag 18 (cycle 929), which must count as late as well, and a candidate after it.
     - R2
   * - ``geometry``
     - Three, two and no corner candidates, 700 points (``ST_OVERFLOW``), five points and one point
       (``ST_SHORT``), 64 collinear points (``ST_DEGENERATE``), and a triangle whose third edge is one diagonal
       run of pixels split into sides 2 and 3, with one pixel moved off the run. Lines 2 and 3 then meet at a
       glancing angle, and lane 3 writes a corner offset whose accumulator lies just above the word range
       (``ST_SATURATED``). Then five small markers with jittered sides and at most two corner candidates, so
       that the corners fall at fixed points and the sides bend. Each puts a line fit's ``RSQ`` operand where
       one bit of weight 2^8, 2^9 or 2^10 in the low partial product of ``D0``, lost or added, borrows or
       carries into ``d0`` and moves the rounded result, and with it the record. Between them the five cover
       each of the three bits forced to 0 and to 1, and ``scripts/gen_cases.py`` checks this against the model.
     -
   * - ``stalls``
     - Random single-cycle stalls on 30% of the cycles, then stalls of up to 200 cycles, then one stall of 3,500
       cycles from beat 1 of a record, which makes the next record late and holds admission. Then two directed
       stalls hold beat 7 of a record alone in the output register until cycle 2,175 of the next record, whose
       beat 0 is pushed behind it in that cycle. With ``m_pose_tready`` still low in cycle 2,175 the next record
       must leave late at 2,177, from the second entry, and with it high there the record must leave on time at
       2,176. Each prints the cycle in which its beat 0 was presented.
     - R9, R10
   * - ``dictionary``
     - Loads and reads back all 1,024 words. Writes and reads while enabled and while disabled with candidates
       still in flight must end with ``pslverr`` and change neither the word nor the staging registers, and
       ``STATUS`` reads busy. ``STATUS`` is then polled, must not read idle before the last record, and three
       words are rewritten at once, one of them the code of the next candidate. The whole dictionary is read
       back and the later records must use the new words. The rules of the register map are checked here:
       identity, refused writes to read-only and unmapped addresses, a ``code_count`` above 1,024, the reserved
       dictionary command, write-only registers reading 0, and ``paddr[1:0]`` ignored. At the end ``clk`` runs
       at a fifth of its rate, slower than ``pclk``, and crossing accesses go back to back: every control write is
       read back at once, and every dictionary write command is followed at once by a read command of the same
       word. Each must be carried out once and answered with its own result. Before that phase ``code_count`` is
       set to 1,024 and sixteen markers are sent, one for each of codes 0, 1, 1,022 and 1,023 at each rotation q.
       ``scripts/gen_cases.py`` picks each marker's tile turn so that the model matches it at that q, and
       checks that the rewrites leave these four words alone. No other run compares words 1,000 to 1,023. The
       markers go into this run because it already holds the whole dictionary, and sign-off allows no more than
       the twelve runs listed here.
     - R4
   * - ``intrinsics``
     - FX and FY of set B written before a candidate, CX, CY and the commit after its admission, so it must run on
       set A and the next one on set B. Set A is committed again while that candidate is in its microsequence.
       Then set C is committed while the engine is idle, and an ordinary marker and a 14.8 px marker of 55 points
       are sent with it. The small marker has an empty tile (``ST_NO_MATCH``), and the first two rotation columns
       that its homography gives have a cosine of -0.82.
     - R11
   * - ``extent``
     - Small markers at the four image corners, a 512-point marker spanning the image, one near x = 2,047, tiles
       at the left and bottom image borders with scale 2 and 3, a marker larger than its tile (``ST_OUTSIDE``),
       one tag sent three times with the contour's start point moving across corner 0, and three edge tiles. In
       each, the tile origin and scale (3 or 4) put one cell centre one LSB (1/256 pixel) below a tile pixel edge,
       in y for a lane 3 and a lane 0 cell and in x for a lane 2 cell. The code is forced into the sampled pixels
       and the pixel beyond that edge is inverted, so a centre or conversion that is off by one LSB changes the
       distance.
     - R5, R6, S1, S2
   * - ``reset_clk``
     - ``rst_n`` alone while one candidate is in its microsequence and the next contour is half sent. A control
       read during ``rst_n`` must end with ``pslverr``. A contour is offered from the first cycle after
       ``rst_n``. The first control write after ``rst_n`` either takes effect or ends with ``pslverr``. Then four
       dictionary writes are cut by ``rst_n`` at different points, and all 1,024 words are checked.
     - R3, S3
   * - ``reset_apb``
     - ``presetn`` alone while three candidates run. All three records must arrive unchanged. The first accesses
       after ``presetn`` must find the identity, the shadows at their reset values and ``CTRL`` as the ``clk`` side
       holds it. Then four dictionary writes are cut by ``presetn`` and all words are checked.
     - R3, S4
   * - ``reset_sweep`` (two seeds)
     - Each of ``rst_n``, ``presetn`` and both together at its minimum length at a random point of a candidate's
       flight, then at every ``clk`` cycle of a dictionary write crossing (about 26 steps for each), each from
       a random idle time and after random local accesses. The word must read old or new, and new when the
       access completed without ``pslverr``. All words are checked at the end, and a last candidate must give
       its record.
     - R3, S3, S4

Each check was seen to fail once: a build with a fault inserted between the bench and the design (tready high
in reset, a last beat taken early, tdata moving while stalled, a wrong record word, an early tlast, pslverr
lost, a late bit without a stall, beat 0 one cycle late, a contour port that never takes a beat, a wrong
counter and ``pready`` high in reset) failed the
matching check in each case. The read-back checks of the slow ``clk`` phase failed on a design whose ``busy``
synchronizer was held at 0. The end-code markers failed on a matcher that compares one word fewer than
``code_count`` (the dictionary run alone, at the marker of code 1,023), and ``bank_held`` failed in every run on a
moment bank that loads ``bank_yy`` in every cycle of its gated clock. The same bank with the assertions removed
failed the ``backtoback`` run at all six records of its ``scan_mode`` phase and passed the other eleven runs.
The directed stalls of the ``stalls`` run failed on a formatter that drops the late mark of a beat 0 waiting in
the second entry (a late record without ``ST_RECORD_LATE``, and ``LATE`` one short), and with the first stall one
cycle shorter (the port check in cycle 2,175 and the presentation cycle).

``make bench-broken`` (in CI) runs the bench on a copy of the RTL in which no lane loads ``sete_value[3]``,
the copy of the SETE value that sets the exponent ``E``. Every SETE of the microprogram writes ``ONE``, whose low
byte is 0, so from all zeros ``E`` is set right and that copy passes all twelve runs. From all ones and from the
random starts it failed all 36 runs (CI on a clean clone of 947f8e4), each at its first record, with the
pose, match and status wrong::

    ERROR cycle 4699: candidate 0 seq 0: record beats 0 1 2 3 4 5 6 7 differ; beat 0 status 0x1a0 found 0 code 58 q 0 distance 10, expected status 0x000 found 1 code 1 q 0 distance 0

The rotation check failed on the microprogram of ef03c35, which made the columns orthonormal with one symmetric
step and one Newton step. With that ROM and its model, and the cases generated from that model, the records still
matched their expected ones, and four runs failed on the rotation check alone: ``workload`` (one record),
``geometry`` (seven), ``intrinsics`` (two) and ``extent`` (five). In the ``intrinsics`` run the small marker gave::

    ERROR cycle 13758: candidate 87 seq 5: R is not a rotation, max |R^T R - I| 0.108, det R 0.8924653

The model tests failed on the same version. There 56 of the 128 markers and 158 of the 581 expected records were
out of bound, and ``orthonormalise`` failed at every cosine.

Not covered
-----------

* R7 is covered by the unit bench of ``recip_unit``, not here. The top-level runs give the unit only the
  microprogram's operands, and a fault in the last bits of its products reaches a record only when an operand
  sits on a rounding step, as in the five chosen markers of the ``geometry`` run. R8, R12 and R13 are timing
  and floorplan results in the runs record and the floorplan check. The error bound of R5 and R6 against
  double precision is a model test. The bench checks the RTL against the model bit for bit on those cases.
* Only dictionary write crossings are swept cycle by cycle. Control and commit crossings meet a reset only at
  random points, and the outcome of a commit cut by a reset is not observed, because every run commits a known
  set again before the next candidate.
* A candidate admitted while a commit crosses (either set is allowed) is not tested.
* A tile stream that runs more than one tile ahead of the contours, and a tile with no contour, are not tested.
  The enable bit is checked only on the contour stream.
* ``scan_en`` and ``scan_in`` are held at 0. ``scan_mode`` is high only in the second half of the ``backtoback``
  run, with no reset applied, and at the functional ``clk`` period, which sign-off does not time with
  ``scan_mode`` high. That phase checks the logic with the clock gates open, not a mode of operation. Scan
  shift is covered by its own simulation.
* ``clk`` runs slower than its target only in the last phase of the dictionary run. No other clock ratio and
  no other ``pclk`` period is tested.
* Matcher ties, two codes at the same distance, are not produced at the ports.
* The start states are all zeros, all ones and Verilator's random draws, two-state values all. Unknown values
  that propagate are simulated only by the four-state reset check (``make reset-check``), and there only for
  the control outputs after reset, not for records.

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 in control logic. The runs above catch 28
of the 30 and 18 of the 20 (``signoff run signoff/ersa_fpe.toml --only mutants -j 3`` on 1f6a064, 544 s, whose RTL
and bench are those of a1ad578). Before the ``scan_mode`` phase and the directed stalls were added, the same draw
gave 28 and 17 (the same command on 4217355). Earlier draws gave 27 of 30 and 17 of 20 (69668e8 and cbcc5e9) and
16 of 20 (5639f20). The draw follows the text of each expression, so the survivors move a little with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10

   * - Draw
     - all modules
     - control logic
   * - 4217355, bench before
     - 28 of 30
     - 17 of 20
   * - a1ad578 and 1f6a064, bench as described
     - 28 of 30
     - 18 of 20

The four survivors of this draw change nothing that the ports show under the specified clocks, resets and scan
inputs, and for each we have a formal proof of that (Equivalence proofs, below). Sign-off counts only what a run
catches, so they stay survivors. The numbers are those of the draw in ``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Why the ports don't show it
     - Proof
   * - ``gate_test`` inverted (``rtl/ersa_fpe.sv:78``, number 21 of all modules)
     - With ``scan_en`` and ``scan_mode`` low the three gates are open all the time. Every register behind them
       either holds or loads a value that nothing reads before it is loaded again while the gate is open.
     - ``gate_match_open``, ``moment_gate_quiet``, ``lanes_gate_quiet``
   * - ``assert_sync_stage2`` of ``u_rst_clk`` stuck at 1 (``rtl/reset_sync.sv:33``, number 23 of all modules)
     - ``rst_clk_sync_n`` never asserts, so the matcher's port flops are not reset. Whenever they would be, the
       crossing holds no transfer, ``dict_req`` is low and the matcher is idle, so ``dict_cs`` and ``dict_we``
       load 0 as in reset, and ``port_ready`` and ``port_idle`` agree again before the first request.
     - ``assert_stage_stuck``
   * - ``consume_used`` of the sampler never reset (``rtl/bit_sampler.sv:407``, number 94 of control logic)
     - It is loaded at the same edge as ``consume``, which is reset, and the tile intake reads it only with
       ``consume``.
     - ``consume_used_never_reset``
   * - ``late`` stuck at 1 in the ``!late`` of ``consume_used``, so ``consume_used`` is held at 0
       (``rtl/bit_sampler.sv:433``, number 100 of control logic)
     - A sampled head is complete. Marking it doomed instead of free frees it in the same cycle.
     - ``consume_used_held``
   * - ``bank_write`` stuck at 0 for ``bank_exp`` (earlier draws)
     - The microprogram never reads ``IN_EXP``. The line fit works on the scaled moments, whose common scale
       cancels.
     -

Equivalence proofs
~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` runs the proofs with SymbiYosys (k-induction with Yices) and takes about a minute. Four of
them put the design's logic beside the mutant's, give both the same inputs, and prove that their outputs agree in
every cycle. Two prove a property of the design alone, for the clock gate below. The RTL is read as sign-off reads
it, with ``read_slang`` and without its assertions, and every register starts from zero, as in sign-off's own
proofs. The script derives each mutant from a copy of the RTL by replacing one text that must occur exactly once,
so that a change in the RTL stops the proof instead of proving something else. The harnesses in ``tb/formal`` also
state invariants that let the induction close, and these are proved with the outputs. Each proof is also run on a
broken copy, which must fail with a counterexample from the start state, and the target passes only if every proof
passes and every broken copy fails. It is not part of ``make test``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Proof
     - Logic
     - Assumed of the inputs
   * - ``consume_used_never_reset``, ``consume_used_held``
     - ``bit_sampler`` and ``tile_intake``, with the mutant's sampler in the second copy
     - tag 18 at least 160 cycles after the last one
   * - ``assert_stage_stuck``
     - ``reset_sync``, ``config_sync`` and ``code_matcher``, with the mutant's synchronizer in the second copy
     - ``payload_valid`` low in reset and for 8 cycles after it
   * - ``gate_match_open``
     - ``code_matcher`` on its gated clock, and on a gate whose test enable is high
     - inputs change only with a rising edge of ``clk``
   * - ``moment_gate_quiet``
     - ``moment_accumulator`` alone
     - admissions at least ``INTERVAL`` cycles apart
   * - ``lanes_gate_quiet``
     - ``pose_sequencer``, ``recip_unit`` and lane 0, alone
     - none

**Sampler.** ``consume_used`` tells the tile intake whether the head tile that ``consume`` takes was sampled,
which frees it, or given up, which dooms it to be freed once complete. A sample starts only on a complete head and
holds it until the consume that follows, so the intake frees the same tile in the same cycle either way. The
proofs take ``bit_sampler`` and ``tile_intake`` twice. The mutant's sampler takes the design's head signals, which
is its own loop for as long as the two tile intakes agree, and that is what is proved. The mutant copy differs
from the sampler only in the ``consume_used`` flip-flop, which nothing inside the sampler reads. Tag 18 comes once
per candidate and candidates are admitted ``INTERVAL`` cycles apart, so the proofs allow a start 160 cycles after
the last one, just past a sample and its consume. The assumption is needed, because a start in the cycle of the
consume would begin a sample on a head that the consume then frees.

**Reset synchronizer.** The proof takes the synchronizer, the ``clk`` half of ``config_sync`` and the matcher
twice, with the mutant's synchronizer in one copy. ``request`` and the payload registers of the ``pclk`` half are
cut to free values in every cycle, which covers every ``pclk`` rate and phase, and ``rst_n`` is free in every
cycle, so resets of a single cycle are covered too. ``payload_valid`` is a sampler flip-flop cleared by
``rst_clk_n``, and it rises 154 cycles after a tag 18 at the earliest. The proof holds it low for 8 cycles after
the release. ``dict_req`` clears at the first edge of a reset, two edges before the assertion stages reach the
port flops. After the release the ``clk`` half takes no transfer before it has read ``request`` low, and the first
dictionary request comes three edges after the port flops leave their reset at the earliest. The matcher runs on
``clk`` in this proof. Its gate is covered by ``gate_match_open``, in which ``rst_sync_n`` is a free input. The
mutant would show if ``scan_mode`` fell while ``rst_n`` is low with a dictionary write in its first cycle, or
within two ``clk`` edges after an ``rst_n`` pulse given under ``scan_mode``. Neither is a specified sequence, and
with ``scan_mode`` high both designs hold ``rst_clk_sync_n`` released.

**Clock gate test enable.** The mutant opens all three gates, so each gated domain must give the same outputs with
its gate open. ``gate_match_open`` proves this for the matcher as a full comparison. The gate is the kit cell's
function, the enable latched while ``clk`` is low and ANDed with ``clk``, and ``clk`` is a signal of the global
clock. The inputs change only with a rising edge, ``rst_n`` may also fall between edges, and the macro's read data
may change at any step. The comparison stages load on every edge of the open gate and differ while the matcher is
idle, but a scan loads them again before the running best reads them.

A full comparison of the moment accumulator, with its pass schedule as the induction invariant, did not close
within ten minutes of Yices, so for the moment accumulator and the lanes we prove a property of the design alone
and argue the rest. ``moment_gate_quiet`` proves that whenever the moment gate is closed no pass is under way and
``reading``, ``cbuf_re``, ``cbuf_release``, every side and origin tag, ``job_active``, ``result_pending`` and
``mom_valid`` are 0. An extra edge in that state leaves these at 0 and the registers loaded only on ``admit``
unchanged. It runs the pass counters, the offset and square stages and the job units on. The offsets and squares
are read only under their side tags, the job units only after the first job load of the next pass (cycle
``FIRST_JOB - 1``), which starts every job register again before it is read, and the results only under
``result_pending``. ``last_side`` reloads from the same corners. The read address moves, but with ``cbuf_re`` low
the contour buffer's chip select is off.

``lanes_gate_quiet`` proves for the sequencer, the reciprocal unit and lane 0 that whenever ``lanes_clk_en`` is
low, ``uinst_next``, the lane's instruction copy, its three stage flags, ``wb_valid``, ``wb_emit``,
``emit_valid``, ``saturated`` and ``rcp_valid`` are 0. An extra edge then loads the same values again, into those
registers and into the selects of the lane and the exchange, which hold the decode of a zero word. It holds the
exponent, the accumulator, the register file and the emit registers. The stage data (operands, product, window
amount, writeback word, destination and tag) changes, but each is read only under its stage's flags, and an
instruction brings its flags through every open edge that loads its data. Every lane takes the same instruction
word, so lane 0 stands for all four.

The second half of the ``backtoback`` run holds the gates open with ``scan_mode``, the mutant's condition with the
resets held released, and its records match. In scan shift the mutant's gates follow their functional enables,
which would stop the gated parts of the chains. The scan flush of the stitched netlist would show that, but the
mutants are drawn from the RTL, which has no chains.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Broken copy
     - Change
     - Counterexample
   * - ``consume_used_set``
     - ``consume_used`` stuck at 1, which frees a late head while it still arrives
     - step 3, the outputs and the tile states differ
   * - ``assert_stages_skipped``
     - ``rst_clk_sync_n`` taken from ``release_sync_stage2``
     - step 5, the port flops differ
   * - ``gate_match_late_enable``
     - matcher gate enable without ``payload_valid``
     - step 1, ``payload_word`` is not loaded behind the gate
   * - ``moment_gate_tag_left``
     - ``tag_origin`` reset to 1
     - step 0
   * - ``lanes_gate_late``
     - ``lanes_clk_en`` without ``running``
     - step 1, the first instruction issues behind a closed gate

The proofs cover the RTL from a start of zeros, not the netlists, and only with ``scan_en`` and ``scan_mode`` low.
The broken copies of the reset and gate proofs fail on a register, not yet on an output. Their outputs would
differ only after a dictionary handshake or a full scan of 1,030 cycles, beyond the proof depth.

``bank_write`` stuck at 1 for ``bank_yy`` (``rtl/moment_accumulator.sv``, the condition of ``if (bank_write)`` in
the logic of ``bank_yy``) survived every draw up to 4217355 and is now caught by the ``backtoback`` run. With the
scan inputs low no stimulus shows it. ``bank_yy`` then loads on every edge of ``clk_mom``, which runs from the
``admit`` cycle (1) to the edge at the end of cycle 530, one edge after the bank write in cycle 529. That last
edge loads the same words, because the last job's accumulators and exponent hold from the write on. The
microprogram reads ``IN_CYY`` at addresses 1 and 24, which take the bank word in cycles 532 and 555. The next
``admit`` comes at cycle 1,601 at the earliest (``INTERVAL``), and ``rst_n`` stops the sequencer together with
the moment pass, so no read falls in a window in which the mutant's bank differs.

With ``scan_mode`` high the gate stays open after the write. The Booth units then repeat the last side's job
every 16 cycles from the held sums, and the last side's ``bank_yy`` word follows their partial results from
cycle 535 on. It equals the written word again in only 6 of every 16 cycles, and the read in cycle 555 takes a
partial result. The mutant was applied by hand to a copy of the RTL outside the repository, with the
assertions removed as the sign-off check reads the RTL. ``make bench`` on that copy::

    FAIL  test=backtoback,seed=2  0.4 s  (ERROR cycle 15785: candidate 9 seq 6: record beats 1 2 3 4 5 6 7 differ (first difference 0x00032219003c46c9))

All six records of the ``scan_mode`` phase differed (two of them also lost their match), the six before it
were right, and the other eleven runs passed. The real RTL passes all twelve runs. In the sign-off check the
mutant (number 113 of the control draw) is caught by ``test=backtoback,seed=2``.
