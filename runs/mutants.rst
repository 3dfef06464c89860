Mutants
=======

``signoff run signoff/ersa_fpe.toml --only mutants -j 6`` at 51fddcb, 437 s::

    FAIL  mutants      1 of 2 items passed, 437 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

Control logic passed with 17 of 20. The seven survivors in the general draw were a sampler centre bit, the
tile-complete condition, a constant in lane 3's saturation test, the crossing's ``busy`` synchronizer, the
clock-gate test enable (twice) and the synchronously asserted reset of the dictionary path. Each got a test
where one could be written from the specification (67c94f6): a tile still arriving when the sampler starts,
a glancing corner that saturates lane 3, tiles whose origin puts a cell centre 1/256 pixel from a pixel
edge, and back-to-back crossing accesses with ``clk`` slower than ``pclk``. The rerun gave 27 of 30 and
17 of 20, 454 s, which passes both bars.

Three survivors remain in the general draw and three in control, and no bench can see them at the ports:
the clock gates forced open only cost power; the dictionary path's synchronous reset is covered by the load
of those flip-flops during ``rst_n``; ``consume_used`` and its reset are covered by the drop path freeing the
tile in the same cycle; and the bank's exponent word is never read by the microprogram.

Reciprocal unit after the timing merges
---------------------------------------

The same command at 1037b7f, after the timing changes to the reciprocal unit, the moment accumulator and the
sequencer, passed both bars in 241 s but left one new survivor::

    PASS  mutants      2 of 2 items passed, 241 s
            note: survivor 8 (all): rtl/recip_unit.sv:178: u_recip.low_part_5[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 30)

The bit has weight 2^9 in the low partial product of ``D0``, the product ``m * N0`` times the multiplier's low
five bits. Only ``RSQ`` has such bits, since the ``RCP`` multiplier is 2^9. Losing the bit lowers ``d0`` by
one unit only when the bits of ``m * b`` below ``d0`` are under 2^9, and that moves the rounded result only
near a rounding step, for about 3 in 10,000 random operands. The unit bench sees it on its worst-error
operands. The top-level runs did not, because the microprogram takes ``1/sqrt`` of each side's anisotropy,
which is close to 2^22 for a straight side (where the multiplier's low five bits are 0 or 2), and of the pose
columns' squared length, below 2^19, where 150,000 random operands showed no such case. None of the 462
``RSQ`` operations of the 66 existing candidates reached it.

The fix is stimulus in the ``geometry`` run (5a9871f). Small markers with jittered sides and at most two
corner candidates have their corners at fixed points, so the sides bend and the anisotropy spreads well below
2^22. ``scripts/gen_cases.py --search-recip`` tries such markers against the model with bit 8, 9 or 10 of the
low partial product forced to 0 and to 1, and keeps those whose record changes. In 210,000 trials 22
qualified, two of them for bit 9 at 0. Five markers cover all six forced bits, and the generator checks them
each time it runs. The cases of the other runs are unchanged.

The mutant was applied by hand to a copy of the RTL outside the repository, and the bench built from it fails
the ``geometry`` run on exactly the two markers chosen for it::

    FAIL  test=geometry,seed=4  0.2 s  (ERROR cycle 20725: candidate 68 seq 10: record beats 1 2 3 4 5 6 7 differ (first difference 0x000000680000002b))
    ERROR cycle 22325: candidate 69 seq 11: record beats 1 2 3 4 5 6 7 differ (first difference 0x000003a900000013)

The other eleven runs pass on that copy. A second copy, with the forced bit chosen by a plusarg, failed the
``geometry`` run for each of the six forced bits on the markers the generator names, and passed with bit 5
or 7 forced, which the markers do not aim at. On the real RTL ``make test`` passes (61 model tests, 12 of
12 runs, 4.9 s of runs, the ``geometry`` run up from 0.1 to 0.2 s), and ``signoff run signoff/ersa_fpe.toml
--only lock,design,bench`` passes design (14 of 14) and bench (16 of 16, 26 s with the build). The lock
check was not applicable in the working copy used, which has no lock folder beside it.

The rerun of the mutant check on the new bench and cases, as committed in 5a9871f::

    PASS  mutants      2 of 2 items passed, 213 s
    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - 1037b7f
     - 5a9871f
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)

The six survivors left are the ones listed in the Ersa-FPE test plan (Mutation check), and none shows at the
ports: ``gate_test`` inverted and the test enable of ``u_cg_match`` inverted (the gates stay open, which costs
only power), ``assert_sync_stage2`` of ``u_rst_clk`` stuck at 1 (the matcher's port flops are loaded with 0
during ``rst_n`` anyway, and no dictionary request reaches them until long after the reset), ``consume_used``
of the sampler never reset and ``late`` stuck at 1 in its logic (a complete tile is freed in the same cycle
either way), and ``bank_write`` stuck at 0 for ``bank_exp`` (the microprogram never reads ``IN_EXP``). The
timing changes to the moment accumulator and the sequencer left no survivor in this draw.

Survivors proved equivalent
---------------------------

The same command with ``-j 3`` at 1f6a064, whose RTL and bench are those of a1ad578, passed both bars in 544 s and
left four survivors::

    PASS  mutants      2 of 2 items passed, 544 s
            note: survivor 21 (all): rtl/ersa_fpe.sv:78: gate_test inverted
            note: survivor 23 (all): rtl/reset_sync.sv:33: u_rst_clk.assert_sync_stage2 stuck at 1
            note: survivor 94 (control): rtl/bit_sampler.sv:407: u_sampler.consume_used is never reset
            note: survivor 100 (control): rtl/bit_sampler.sv:433: u_sampler.late stuck at 1 in '!late', in the logic of u_sampler.consume_used

None of the four changes an output while ``scan_en`` and ``scan_mode`` are low. The inverted test enable opens
the three clock gates, which costs power, and in scan shift it would close them, which only a netlist with
stitched chains can show. The stuck assertion stage takes the synchronous reset off the matcher's port flops,
which load the reset values anyway whenever that reset would act. Both ``consume_used`` mutants make the tile
intake doom a sampled head instead of freeing it, and a doomed complete tile is freed in the same cycle. A
better bench can't catch what never reaches a port, so each survivor got a formal proof instead, in
``tb/formal`` and run by ``make mutant-proofs``. The Ersa-FPE test plan (Mutation check) gives the proofs, their
assumptions and the argument that completes them for the moment accumulator and the lanes.

``make mutant-proofs`` at 3a4d2f1 with the harnesses added, 49 s::

    PROVED  consume_used_never_reset  1 s
    PROVED  consume_used_held  2 s
    FAILED AS IT MUST  consume_used_set  1 s
      step 3: consume_used_check.v:27  assert (outputs_equal);
    PROVED  assert_stage_stuck  2 s
    FAILED AS IT MUST  assert_stages_skipped  1 s
      step 5: reset_stage_check.v:32  assert (state_equal);
    PROVED  gate_match_open  12 s
    FAILED AS IT MUST  gate_match_late_enable  1 s
      step 1: gate_match_check.v:52  assert (state_equal);
    PROVED  moment_gate_quiet  1 s
    FAILED AS IT MUST  moment_gate_tag_left  0 s
      step 0: moment_quiet_check.v:18  assert (quiet);
    PROVED  lanes_gate_quiet  15 s
    FAILED AS IT MUST  lanes_gate_late  9 s
      step 1: lanes_quiet_check.v:18  always @* assert (quiet);
    mutant proofs pass

The script stops when a text that it replaces to make a mutant no longer occurs exactly once. It did so on a
copy of the RTL with the ``consume_used`` assignment reordered, and it reported ``consume_used_held`` as failed
(unproved) on a copy whose tile intake never frees a doomed tile.

The bench did not change, so the draw gives the same result. The rerun at 3a4d2f1 with ``-j 3`` took 592 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1f6a064)
     - After (3a4d2f1)
   * - all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - control logic
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)
   * - survivors with a proof
     - 0 of 4
     - 4 of 4
   * - ``make bench`` (``BENCH_JOBS=3``)
     - 4 min 40 s (build 264 s, runs 15.8 s)
     - 4 min 0 s (build 229 s, runs 10.0 s)

The two bench times differ only by the load of the machine, which was shared with a place-and-route run.

Two attempts did not close. A proof of the sampler survivors by ``abc pdr`` on the two copies alone, without
stated invariants, was stopped after 30 minutes at frame 29. A full comparison of the moment accumulator on its
gated and its open clock, with the pass schedule as the induction invariant, did not close within ten minutes of
Yices. For that domain and the lanes we prove instead that every control register is clear while the gate is
closed, and the test plan argues that the data registers an extra edge changes are loaded again before they are
read. Left unchecked are the netlists, any mode other than ``scan_en`` and ``scan_mode`` low, and start states
other than all zeros. The proofs also rest on the stated input assumptions: starts 160 cycles apart at the
sampler, admissions ``INTERVAL`` cycles apart at the moment accumulator, and ``payload_valid`` low for 8 cycles
after ``rst_n``.
