Second full pass: routing the timing RTL
========================================

Both placements of ``runs/placed_merged.rst`` went on through the clock tree and the global routing step
(``flow/scripts/global_route_step.tcl``). With the microcode ROM spread and its word registered, global
routing now ends without overflow on both. Run C (a74bce0, density 0.6) is the pass that was finished;
run B (1037b7f, density 0.5) was stopped in detailed routing.

Global routing
--------------

Run C, after 30 rounds, with the capacity that ``global_route.tcl`` keeps back (met1 0.3, met2 0.2,
met3 and met4 0.1)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            812088        338713           41.71%             0 /  0 /  0
    met2            821177        248150           30.22%             0 /  0 /  0
    met3            698291        217219           31.11%             0 /  0 /  0
    met4            446643         49622           11.11%             0 /  0 /  0
    Total          2778199        853704           30.73%             0 /  0 /  0

The repair with global-route parasitics moved setup little. These are the flow SDC's figures, with
``scan_en`` free, so the TNS counts the scan enables of every flop::

    worst slack max -2.515    tns max -20159.082   (before repair)
    Took 978 seconds: repair_timing -setup_margin 0.5 -hold_margin 0.05 -repair_tns 100 -verbose
    worst slack max -2.360    tns max -20339.924   (after repair)

Antenna repair took the nets over the ratio from 1,270 to 2 (``ANT-0002 Found 2 net violations``).

Detailed routing
----------------

Detailed routing is slow to converge although global routing fits. Run B's first two rounds, on 8 threads::

    [INFO DRT-0199]   Number of violations = 115796.     (round 0, 11 min 39 s)
    [INFO DRT-0199]   Number of violations = 80863.      (round 1, 11 min 2 s)
    Viol/Layer        mcon   met1    via   met2   met3   met4
    Metal Spacing        0  13693      0   1971   1180     14
    Short                0  58901      3   3964   1012     22

Three quarters of the violations are met1 shorts, and the counts rose evenly as the router's workers went
across the die, so they are spread out, not in one crowded field. Global routing puts more demand on met1
(42 to 45% of its capacity) than on met3 (28 to 31%) or met4 (10 to 11%), and the router still needs met1 for
the pin access that global routing does not count. Run B was stopped after its second round to free the
cores for run C.

A trial that kept back 0.7 of met1 and 0.4 of met2 overflowed: after 20 rounds 9,513 congested gcells were
left with a total overflow of 22,588, so it was stopped and the committed adjustments kept for run C. A
global route alone on run C's database with 0.5 on met1 and 0.3 on met2 ended without overflow and moved a
fifth of the met1 demand up (met1 270,845, met3 285,326, met4 97,275). That setting is the next change, and
it has not been tried through detailed routing.

Run C's detailed routing ran rounds 0 to 8 on 10 threads in 75 minutes (``make final NUM_CORES=10
DETAILED_ROUTE_END_ITERATION=8``; 8 is now the committed default)::

    [INFO DRT-0199]   Number of violations = 132679.     (round 0, 12 min 27 s)
    [INFO DRT-0199]   Number of violations = 96772.
    [INFO DRT-0199]   Number of violations = 92343.
    [INFO DRT-0199]   Number of violations = 28870.
    [INFO DRT-0199]   Number of violations = 8718.
    [INFO DRT-0199]   Number of violations = 3449.
    [INFO DRT-0199]   Number of violations = 1855.
    [INFO DRT-0199]   Number of violations = 976.
    [INFO DRT-0199]   Number of violations = 586.
    Viol/Layer        met1   met2
    Metal Spacing      178     33
    Short              333     42

The rounds after the third clear most of the met1 shorts, so the count at round 1 says little about where
the run ends. The 586 left are in the lanes' and the moment accumulator's fields. Filler cells, the final
database and DEF, extraction and the GDS followed. Utilization as the plan defines it is 46.56% at the start
and 53.10% in the routed database (cells, taps and macros; filler left out).

Clock trees
-----------

``make clock-report`` on run C's tree (placement parasitics, 4_cts.odb)::

    PASS clk insertion: min 4.280, mean 4.509, max 5.100 ns over 11280 sinks, limit 8.00
    FAIL clk skew: 0.820 ns, limit 0.30
    PASS pclk insertion: min 1.511, mean 1.685, max 1.923 ns over 304 sinks, limit 8.00
    FAIL pclk skew: 0.412 ns, limit 0.30
    FAIL clk skew: 0.326 ns, limit 0.15       (ff_n40C_1v95)
    FAIL pclk skew: 0.167 ns, limit 0.15      (ff_n40C_1v95)

The widest spans are the ungated registers (0.625 ns) and the SRAM read clocks ``clk1`` (4.791 to
5.365 ns). Six SRAMs sit more than 0.10 ns from the registers that face them, ``u_cbuf0`` the furthest
(+0.549 ns from its launch registers).

With the final database and its SPEF the skew is 0.750 ns at ss and 0.307 ns at ff, the insertion delay of
``clk`` 4.261 to 5.011 ns at ss; ``u_cbuf0`` is still the furthest SRAM (+0.484 ns from its launch
registers).

Sign-off on the final database
------------------------------

``signoff run signoff/ersa_fpe.toml --record -j 14`` ran in full on run C's final database, both modes
(figures in ``runs/signoff.csv``)::

    PASS  lock, design, bench, structure, equiv, coverage, crossings, mutants, placement, gatesim, grid,
          parasitics, corners, power, macros, constrained, exceptions, sdc, ir
    FAIL  size         fail cells: 1.1757e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
    OPEN  antenna      171 nets break an antenna rule
    OPEN  electrical   slew/func/ss_100C_1v60: 3905 pins over; worst u_sequencer/u_rom/_6262_/A 0.8394 ns
    OPEN  slack        setup/func/ss_100C_1v60: -2.6741 ns, u_sequencer/uinst[47]$_DFF_PN0_/Q to
                       g_lane[3].u_lane/factor_a[1]$_DFF_P_/D; 1986 of 23396 endpoints miss
    FAIL  rtl          81 of 11648 registers' next states differ from the RTL: u_moment.bank_xx[1][0], ...
    OPEN  clocks       slew/func/tt_025C_1v80: 182.87 ps (at most 150); 1722 of 11575 pins over
    OPEN  routing      171 + 31 spacing, 309 + 38 shorts on met1 and met2; 112 shorts between nets
    OPEN  lvs          11 of 12 items passed; fail shorts: 63 shorts
    OPEN  drc          3 of 6 items passed; 122 m1.2, 2 m1.7, 25 m2.2
    FAIL  record       nothing fails under the pending row ersa_fpe:record: remove the row
    SIGNOFF FAIL ersa_fpe (not signed off): 20 passed; failed: size, rtl, record; open: routing, antenna,
          drc, lvs, slack, clocks, electrical

The run took 39 minutes, most of it the kit's DRC deck (2,345 s). It read the pending list of the first
pass, so size and rtl were failures off the list and the record row was stale; ``signoff/pending`` now
lists every item with this run's figure. Run again with that list on the same database (``signoff run
signoff/ersa_fpe.toml --record -j 14``, 42 minutes), the verdict is::

    SIGNOFF OPEN ersa_fpe (not signed off): 20 passed; open: size, rtl, routing, antenna, drc, lvs, slack,
          clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Power on the workload is 158 mW and the static drop 0.52% (9.4 mV) on either rail, fed at the 62 ends of
the met5 straps. Hold passes at every corner in both modes, and so does setup in ``shift``.

The worst setup path crosses the die twice in one cycle. The sequencer's ``uinst[47]`` reaches lane 2
after 3.6 ns of repeaters, selects lane 2's operand, and that operand goes through ``u_exchange`` and on
into lane 3's ``factor_a``, another 2.6 ns of repeaters. The next class is ``u_moment/mom_valid`` into the
ROM's fetch register (-2.310 ns). At placement the same classes were within 0.3 ns; routing detours and
the clock tree's skew (the launching ``uinst`` register is clocked 0.5 ns after the gated lane clock) take
the rest. Sizing can't recover that much wire, so the next step is RTL: a register for the decoded lane
controls near each lane and one at the exchange's far side, with the schedule moved to match.

The ``rtl`` failure is a naming mismatch. The final netlist names the moment bank's words
``bank_xx[0][0..47]`` and ``bank_xx[1][0..47]`` (four 24-bit words in two names), and the check pairs
``bank_xx[1]`` of the netlist with ``bank_xx[1]`` of the RTL, although those bits hold another side;
65 netlist registers are reported without partner. ``equiv`` (final netlist against synthesis) and the
gate-level bench on the final netlist both pass.

ECO stage, first try
--------------------

``make eco`` (``flow/scripts/eco.tcl``) ran on run C's routed database in a variant folder of its own, on
8 threads. Extraction gave the flow SDC's figures before the repair::

    eco before:
    worst slack max -2.433
    tns max -17838.564
    worst slack min 0.028
    [INFO RSZ-0034] Found 713 slew violations.

Setup repair took 440 s, legalization and the incremental global route passed this time (the try on the
first pass's database had stopped with ``GRT-0232 Routing congestion too high``), and 2,257 cells were new
or moved, with 2,661 nets to route again. Detailed routing then stopped on wires that the edit had left
askew::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3439.42, 1163.14) end=(3140.42, 1164.5),
                     layer met3 on net m_pose_tdata[16]

82 such wires were reported. The script strips the wires of nets whose pins changed or moved, so the
askew ones belong to nets that this test misses; which edit bends them has not been found yet.
The stage is committed as it stands (``make eco``), and is not part of ``make final`` or the sign-off
above.
