Third full pass: lane copies of the issue register, RTL freeze
==============================================================

Run D takes the RTL of 5639f20 (the lanes and the exchange load their own copies of ``uinst``; the ROM gives
word 0 and each word's input index as outputs; the moment bank's ``bank_xx`` and ``bank_yy`` packed) through
the whole flow with the global-routing adjustments of b477a19 (met1 0.5, met2 0.3), and then through the
whole sign-off run. The other flow settings are a74bce0's (run C). Commands, from a checkout with ``build``
linked to a folder of its own::

    make synth NUM_CORES=8
    make place NUM_CORES=7                       (beside a trial at PLACE_DENSITY=0.70, below)
    make final NUM_CORES=14
    signoff run signoff/ersa_fpe.toml --record -j 11

Why this RTL
------------

The routed sign-off of run C (a74bce0, ``runs/route_second.rst``) missed setup by 2.674 ns. Its 1,986
failing endpoints, grouped by launch and capture register with OpenSTA on sign-off's database and SPEF
(a script outside the repository, not kept)::

    -2.674    15  u_sequencer/uinst[] -> g_lane[3].u_lane/factor_a[]
    -2.310    44  u_moment/mom_valid -> u_sequencer/fetched[]
    -1.690    20  u_sequencer/uinst[] -> g_lane[0].u_lane/factor_a[]
    -1.636    85  u_sequencer/fetched[] -> u_sequencer/in_data[]
    -1.590   623  g_lane[1].u_lane/wb_amount[] -> g_lane[1].u_lane/registers[][]
    -1.559    21  u_sequencer/uinst[] -> g_lane[1].u_lane/factor_a[]
    -1.533    32  u_moment/job_step[] -> u_moment/acc_xy[]
    -1.501    16  u_sequencer/uinst[] -> g_lane[2].u_lane/factor_a[]
    ...

The ``uinst`` paths spent 4.3 ns in repeaters from the sequencer to a lane, ``mom_valid`` 1.4 ns before the
ROM's address, and the ``in_data`` paths started with the input-index decode after ``fetched``. A pipelined
lane was also tried as a way out: the microprogram assembled with one more lane stage (write-back 6, E stage
4, reciprocal 15) needs 1,065 words, more than the ROM's 1,024, so the issue timing stays and the copies of
the register carry the change. ``make bench`` (12 of 12, latency 2,176), pytest (61) and lint pass on
5639f20; synthesis gives 122,429 cells (124,527 before).

Placement, and a denser trial
-----------------------------

The same netlist was placed twice side by side at 7 threads, at the committed density of 0.60 and at 0.70
(variant ``d70``, not kept). The resize step's own report (flow SDC, ``scan_en`` free)::

    density 0.60:  worst slack max -0.14   tns max -22.35
    density 0.70:  worst slack max -0.36   tns max -221.59

The denser placement was worse, so 0.60 stays. ``make place-report`` on the 0.60 placement
(``runs/reports/placed_runD.txt``, picture ``runs/img/placed.png``)::

    period 12.345 ns    worst slack max -0.070   tns max -0.3
    period 11.851 ns    worst slack max -0.545   tns max -26.4
    congestion estimate: 12 overflowed edges (met2 8, met4 4)

against -0.331 / -21.5 and -0.825 / -228.3 for run C. The worst placed path at 11.851 ns is now inside
lane 1: its copy of ``uinst`` through its read port and the exchange into its own ``factor_a``.

Clock tree and global routing
-----------------------------

The tree step took 15.5 minutes. Global routing with met1 0.5 and met2 0.3 kept back ended without overflow
and with met1 below half its capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            592401        263998           44.56%             0 /  0 /  0
    met2            700818        235357           33.58%             0 /  0 /  0
    met3            698291        267138           38.26%             0 /  0 /  0
    met4            446643         73940           16.55%             0 /  0 /  0

The repair there took 591 s (repair_design) and 688 s (repair_timing, 42 hold buffers); antenna repair
left 4 nets. With the sign-off SDC on that database and placement parasitics, 46 endpoints missed, worst
-0.460 ns (lane 1's ``uinst`` copy into its own ``factor_a``).

Detailed routing
----------------

Rounds 0 to 8 on 14 threads took 37 minutes (run C: 75 minutes on 10 threads, 586 left)::

    89605, 48482, 45156, 10514, 1788, 399, 110, 40, 33
    Viol/Layer        met1
    Metal Spacing        9
    Short               24

The 33 left sit in two spots, in lane 1 near (2,563, 611) um and lane 2 near (1,245, 616) um. Utilization
as the plan defines it (``make utilization``): 46.55% at the start (122,429 cells, 756,350 um2, and the nine
macros), 52.90% routed (138,890 cells and 50,861 taps).

Sign-off on the final database
------------------------------

``signoff run signoff/ersa_fpe.toml --record -j 11`` ran in full on run D's final database, both modes, in
43 minutes (the kit's DRC deck ends at 2,562 s). ``runs/signoff.csv`` holds its figures::

    PASS  lock, design, bench, structure, equiv, coverage, placement, gatesim, mutants, grid, power,
          crossings, parasitics, corners, macros, exceptions, constrained, sdc, ir, goals
    OPEN  size         1.1544e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
    OPEN  antenna      113 nets break an antenna rule (among them g_lane[1].u_lane/net2016, ratio 605.16
                       against 400 on met3)
    OPEN  electrical   slew/func/ss_100C_1v60: 3084 pins over; worst u_moment/fanout_tree3_341187/A 2.454 ns;
                       capacitance: u_dict3/u_macro/dout0[4] 35.07 fF, u_cbuf0/u_macro/dout0[11] 29.13 fF
                       (at most 27.56)
    OPEN  slack        setup/func/ss_100C_1v60: -2.1556 ns, g_lane[1].u_lane/uinst[47]$_DFF_PN0_/Q to
                       g_lane[1].u_lane/factor_a[20]$_DFF_P_/D; 981 of 23612 endpoints miss
    OPEN  rtl          57 of 11762 registers' next states differ from the RTL: u_moment.bank_xy[1][0], ...
    OPEN  clocks       slew/func/tt_025C_1v80: 248.9 ps (at most 150), u_sequencer/in_data[41]; 794 of
                       11683 pins over
    OPEN  routing      7 met1 spacing, 22 met1 shorts; 10 shorts between nets
    OPEN  lvs          11 of 12 items; 2 shorts (VPWR at a tap with a lane-1 net; two lane-2 nets)
    OPEN  drc          3 of 4 items; 6 m1.2
    SIGNOFF OPEN ersa_fpe (not signed off): 20 passed; open: size, rtl, routing, antenna, drc, lvs, slack,
          clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run read ``signoff/pending`` as it stood for run C: every open item had a row, and the verdict does not
depend on the rows' text. The rows now carry run D's figures.

Power on the workload is 156.3 mW, the static drop 0.51% (VGND) and 0.52% (VPWR). Hold passes at every
corner in both modes (worst 0.005 ns), setup passes in ``shift``. Mutants 27 of 30 and 16 of 20; coverage
94.3% of lines and 92.5% of branches.

Against run C: setup -2.674 to -2.156 ns, failing endpoints 1,986 to 981, router violations 586 to 33,
DRC errors 149 to 6, LVS shorts 63 to 2, antenna nets 171 to 113, slew pins at ss 3,905 to 3,084.

What is left in setup. The worst path starts at lane 1's own copy of ``uinst``, now clocked beside the
lane, but still crosses to ``u_exchange`` and back: about 3.5 ns of repeaters from lane 1's read port to the
exchange and 2 ns back into lane 1's ``factor_a``. Every operand A goes through the exchange's multiplexer,
the own lane's too, and the exchange sits between the four lanes, which span 2.5 mm of the core. Registering
the exchange needs one more lane stage, which the ROM can't hold (above). The ``rtl`` check now stops on
``bank_xy``, which synthesis stores as two words of 48 bits, as it did ``bank_xx`` and ``bank_yy``; the
other unpacked bank arrays are to be packed the same way, which needs a new synthesis and layout.

Own checks on the final database
--------------------------------

``make clock-report`` with ``6_final.odb`` and ``6_final.spef``::

    PASS clk insertion: min 4.350, mean 4.689, max 5.003 ns over 11388 sinks, limit 8.00
    FAIL clk skew: 0.652 ns, limit 0.30
    FAIL pclk skew: 0.364 ns, limit 0.30
    FAIL SRAM u_cbuf0/u_macro: -0.277 ns from its capture registers, -0.362 ns from its launch registers
    FAIL SRAM u_dict0/u_macro: -0.315 ns from its capture registers, -0.238 ns from its launch registers
    FAIL SRAM u_tbuf1/u_macro: +0.278 ns from its launch registers
    FAIL clk skew: 0.264 ns, limit 0.15                 (ff_n40C_1v95)
    PASS pclk skew: 0.146 ns, limit 0.15                (ff_n40C_1v95)

``make scan-flush`` on ``6_final.odb``: 9 of 9 chains, 11,669 scan flops, ``SCAN FLUSH PASS``.

ECO stage
---------

``make eco`` (``flow/scripts/eco.tcl``) was tried twice more. On run C's database again, with antenna repair
held to diodes, detailed routing stopped on the same 82 DRT-1010 wires as before, so jumpers were not the
cause. In run C's routed database every segment of those wires is orthogonal (a one-off scan of all 135,747
routed nets, not kept, found none askew), and each of the ten nets looked at has an extended point (POINT_EXT), as 1,323 of the
routed nets do. The stage now also takes the wires off every net with an extended point. On run D it then
stopped earlier, in the antenna repair's own global routing (GRT-0232, congestion too high, after two rounds
of 560 and 125 diodes); the antenna repair now allows congestion as the incremental route does.

The next try on run D (``make eco NUM_CORES=4``) got through every repair. Its own report, flow SDC with
``scan_en`` free::

    eco before:   worst slack max -2.982   tns max -13051.257   worst slack min -0.006
    repair_timing -setup: WNS -1.900; 615 resized, 389 cloned, 49 pin swaps (602 s); 40 hold buffers
    repair_antennas: 560, 125 and 117 diodes
    [INFO FLW-0960] eco: 2841 cells new or moved, 2831 nets to route again
    [INFO FLW-0961] eco: 1075 more nets with extended points to route again

Detailed routing then read the database without DRT-1010, but its first round ended far from clean::

    [INFO DRT-0199]   Number of violations = 1126709.
    Short        met1 115468   met2 494529   met3 162157   met4 30277
    Metal Spacing met1 7331    met2 190730   met3 40938    met4 703
    (20 min 41 s on 4 threads)

Run D's own detailed routing started at 89,605. A count that size means the rerouted nets collide with the
kept wires nearly everywhere, not only around the 2,841 moved cells, so the run was stopped before its second
round; the cause is not found.
