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
