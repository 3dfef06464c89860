Release run: one make signoff from a clean checkout
===================================================

This record holds the whole ``make signoff`` of 4f33e78 from a clean checkout in an empty build folder,
and the probes made beside it.

The stage's hold figure
-----------------------

The routed repair stage's report reads hold -0.067 ns on run M's final base, where sign-off reads
+0.0046 ns at ff. ``flow/scripts/hold_rc_probe.tcl`` (OpenROAD, 2 threads, on run M's
``repaired/5_2_route.odb`` with ``5_route.sdc``, the ff library and the SRAMs' typical views, scan_en and
scan_mode at 0) times the fast corner twice::

    == stage SPEF (max-RC rules), ff library
    worst slack min -0.0664
    == min-RC extraction, ff library
    worst slack min 0.0079

The stage extracts once, with the max-RC rules, and reads that SPEF for both of its corners, so its fast
corner sees slow wires. The worst path on the stage's SPEF is ``u_sequencer/intrinsics_active[83]`` to
``g_lane[0].u_lane/fields[2][3]/SCD``: its capture clock runs through the gated lane tree (2.098 ns to
the pin) and its launch through the free register tree (1.774 ns), and the longer capture tree gains more
from the max-RC wires than the 0.24 ns data path does. With a min-RC extraction the worst hold is +0.0079 ns
(``u_sequencer/in_data[38]`` to ``g_lane[3].u_lane/factor_a[20]``), within 4 ps of sign-off's +0.0046 ns.
The stage's hold repair at the fast corner (ECO round 1) therefore works to a pessimistic figure, which
costs buffers but no hold margin; its tt corner is not timed at all. The stage was left as it is, since the
release run was already building with it.

The release bars on run M's databases
-------------------------------------

``signoff run signoff/ersa_fpe.toml --release -j 5`` from a clean checkout of 4f33e78, on run M's final
base (the build folder's flow results of run M), 44 minutes, beside the release run's placement and clock
tree: **SIGNOFF FAIL**, 29 checks pass and only electrical fails, on the 42 slew pins at ss of its pending
row (the release bars fail an open item). lock, design, size, structure, bench, equiv, coverage, gatesim,
antenna, placement, mutants, rtl, crossings, lvs, parasitics, slack, corners, power, grid, constrained,
clocks, exceptions, sdc, macros, ir, routing, drc, goals and record pass; frozen, rebuilt, levels and
faults have nothing to judge. Excerpt: ``runs/reports/signoff_release_bars.txt``.

``signoff run signoff/ersa_fpe_eco.toml --release -j 5`` on run M's ECO revision, from the same checkout,
was killed by the out-of-memory killer after 30 minutes (its Python process held 17 GB while the release
run's detailed routing held about 9 GB); lock, design, size, bench, structure, equiv, coverage, placement,
frozen, gatesim, mutants, power and rtl had passed. It was not run again: a sign-off needs the machine's
memory to itself or beside one run of at most about 11 GB.

make signoff
------------

``make signoff NUM_CORES=14`` in a clean clone of 4f33e78, its build folder an empty directory, started at
09:25 with nothing else of the project's on the machine but the probes and the release bars above. Since
4f33e78 the target runs the base's sign-off (6 jobs) and its own checks beside the ECO rounds (8 threads),
and the ECO's sign-off after them (14 jobs).

.. list-table::
   :header-rows: 1

   * - Step
     - End
     - Result
   * - base flow (synthesis to detailed routing, ``make route``)
     - 11:40 (2 h 15 min)
     - 121,258 cells at synthesis; router 87,338 violations at iteration 0, then 0; as runs K, L and M
   * - routed repair stage, first pass (``make eco-first``)
     - 12:44
     - DRT-1231 on the same two reset pins as run L, resumed by ``eco_edit_step.sh``; stage report setup
       +0.052 ns, hold -0.067 ns, 62 slew pins, as run L
   * - second pass, fill, GDS (``make eco-second``)
     - 13:10
     - 19 nets buffered by 43 buffers, as run M
   * - base sign-off (``signoff run signoff/ersa_fpe.toml -j 6``)
     - 13:55 (44 min)
     - **SIGNOFF OPEN**, 29 pass, electrical open
   * - base, own checks (``make own-checks FLOW_VARIANT=repaired``)
     - 14:02
     - all pass but the clock report (skew 0.900 ns at ss, 0.392 ns at ff, four SRAM offsets)
   * - ECO rounds 1 to 3 and ``make eco-share`` (``make eco84``, 8 threads, beside the two rows above)
     - 14:33 (1 h 23 min)
     - stage reports: setup -0.446 ns (TNS -13.59) before round 1, -0.226 after it, -0.226 after round 2
       (slew 50 to 31), +0.026 after round 3; hold -0.067 throughout; 314 of 147,213 instances touched
       (0.213%), as run M
   * - ECO sign-off (``signoff run signoff/ersa_fpe_eco.toml -j 14``)
     - 15:21 (48 min)
     - **SIGNOFF OPEN**, 30 pass, electrical open (31 slew pins at ss)
   * - ECO, own checks (``make own-checks FLOW_VARIANT=eco84``)
     - 15:28
     - all pass but the clock report (skew 0.902 ns at ss, 0.392 ns at ff, four SRAM offsets)

The release's routed base equals run M's: ``scripts/eco_compare.tcl`` with ``WIRES_EXACT=1`` on run M's
``repaired/5_2_route.odb`` and the release's reads 0 of 147,213 instances touched and 0 nets with new
wiring. The base sign-off's figures are run M's to the last digit (setup +0.04488 ns, hold +0.004631 ns,
170.86 mW, cell area 1.1989e6 um2, wire length 6.7174e6 um), its record check passes against
``runs/signoff.csv``, and its slew pins and worst paths are run M's (``runs/reports/signoff_release1.txt``).
Run M's records therefore stand for the release's base.

The base sign-off and the ECO rounds side by side left as little as 6.2 GB of the machine's 47 GB free
(13:33: the sign-off's Python process at 14 GB and two OpenROAD processes at about 10 GB each), sampled
every 30 seconds.

The ECO revision equals run M's too: ``scripts/eco_compare.tcl`` with ``WIRES_EXACT=1`` on run M's
``eco84/5_2_route.odb`` and the release's reads 0 of 147,227 instances touched and 0 nets with new wiring.
Its sign-off figures are those of run M's ECO sign-off at ba9624d (setup +0.022826 ns at 11.851 ns, hold
+0.001944 ns, 175.95 mW, cell area 1.2003e6 um2, sign-off's ECO share 0.310%), and its record check
passes against ``runs/signoff.csv``. lock and record, not applicable in that run, pass here: 30 classes
pass and only electrical is open, on its pending row.

The whole run took 6 h 3 min, from 09:25 to 15:28, and ``make`` ended with status 2: the project's own
clock report fails on both revisions (its pending row ``clock-report``), and the target reports that,
after running every other step. Both sign-off verdicts are SIGNOFF OPEN, so neither revision is signed
off. Release 1.0 is this commit with these verdicts and the open items that the README lists.
