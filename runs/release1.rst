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
