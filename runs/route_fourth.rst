Fourth full pass: lane cluster, registered selects, extracted wire RC
=====================================================================

Run D (``runs/route_third.rst``) missed setup by 2.156 ns after routing, 2.1 ns worse than its placement
had predicted, and left clock slew, skew, antennas, slew and two SRAM outputs open. This pass takes the
causes in turn: the floorplan (the lanes spread over 2.5 mm), the read selects and the write-back window in
the lanes, the wire RC that placement and repair assume, the mode in which the flow repairs setup, and the
clock tree. The machine was new, so run E0 first rebuilt the last state (cbcc5e9) to have a placement and
tree to measure the changes against.

Run E0: the last state on the new machine
-----------------------------------------

RTL of cbcc5e9, flow of b477a19, ``make synth NUM_CORES=6`` and ``make final NUM_CORES=6``. Synthesis gave
123,391 cells. The placement is not run D's: with six threads in place of run D's seven and fourteen, the
placed slack at 12.345 ns came out at -0.641 ns against run D's -0.070. ``make endpoint-trace`` (the twenty
worst endpoints, followed through the stages) and the placed report at 11.851 ns::

    period 11.851 ns    worst slack max -1.135   tns max -251.5
    g_lane[k].u_lane -> g_lane[k].u_lane     -1.135    542
    u_contour_intake -> u_formatter          -0.995      2
    g_lane[k].u_lane -> u_sampler            -0.859     50
    u_moment -> u_moment                     -0.592     14
    port -> u_formatter                      -0.532     13
    u_sequencer -> u_sequencer               -0.479     13

The worst lane path is now the write-back: ``wb_amount[2]`` (fan-out 17 and 1.1 ns of wire buffers) through
the window shifter (about 6.7 ns), the reciprocal write mux, and a chain of seven wire buffers (3.2 ns)
that carries the write data bit to the 32 words of the register file. The tree step and its repair worked
on 13,748 setup endpoints, most of them scan-enable pins that sign-off, with ``scan_en`` at 0, does not time
at 12.345 ns. Global routing left 21 overflowed edges after its rounds, and its repair took 1,604 s and
ended at -2.817 ns on the flow SDC. The antenna repair then stopped::

    [INFO GRT-0015] Inserted 1195 diodes.
    [ERROR GRT-0183] Net clknet_5_24_0_clk_lanes: heap underflow during 3D maze routing.

The net is a trunk of the lane clock that carries the tree script's double-width rule ``clock_trunk``.
Run D had passed the same step with the same scripts. The global router is known to fail this way on nets
with a non-default rule, so the trunks now keep the default rule (2edddef), and run E0 went no further.

RTL changes, each for a path of run D or run E0
-----------------------------------------------

None of them adds a stage or changes what the ports see, except where noted. ``make test`` (pytest and the
twelve bench runs, latency 2,176), lint, the reset check and ``signoff --only lock,design,bench`` pass on
each, and the mutant draw is 27 or 28 of 30 and 17 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Path that called for it
   * - c43c2c8
     - read selects of the register files and of the exchange registered one-hot from ``uinst_next``, one
       copy per 8 data bits
     - run D: ``uinst`` through 2.2 ns of select fan-out and a 1.4 ns read mux, -2.156 ns routed
   * - d6bd852
     - write-back window: coarse and fine shift selects and the ``fits`` mask registered from
       ``window_amount`` a cycle ahead, a copy per 8 bits
     - run E0: ``wb_amount`` to the register file, -1.135 ns at 11.851 ns placed
   * - 022e580
     - moment accumulator: Booth digits and the first-step flag registered a cycle ahead
     - run E0: ``job_step`` to ``acc_xy``, -0.592 ns
   * - 593e605
     - formatter: only the output register's advance sees ``m_pose_tready``; counters and the slot
       release follow a registered copy of the transfer (``late_count``, ``record_count`` and
       ``engine_idle`` change a cycle later)
     - run D: ``m_pose_tready`` through nine cells to ``late_count``, -0.317 ns at 11.851 ns
   * - 06d9be3
     - bit sampler: scale multiply as a carry-save tree, one carry chain in the next stage
     - run D: sampler internal paths, -0.515 ns at 11.851 ns
   * - 79a8bc1
     - ``admit_status`` leaves the intake from a register and the formatter takes it a cycle after
       ``admit``
     - run E0: intake to ``slot_admit_status``, -0.995 ns, 2.8 ns of logic and 7.5 ns of wire

The sequencer's own path (``fetched`` through the next-address logic into the ROM, -0.479 ns in run E0)
is left to repair. Fixing it at the cause means storing decoded next-address selects in the ROM.

Floorplan: the lane cluster
---------------------------

After the second global placement the lanes are drawn 2x2 around the exchange, with the sequencer to the
west and the reciprocal unit to the east, and the SRAM read-data capture cells are held at their pins
through global placement (``runs/placed_lane_cluster.rst``). On run E0's netlist the placed slack at
11.851 ns went from -1.135 to -0.492 ns, the lane route from 3.00 to 1.99 mm (budget 2.5 mm) and the
farthest capture cell from 811 to 34 um, while the congestion estimate rose from 13 to 50 overflowed edges.

Clock tree and repair mode: trial on run E0's placement
--------------------------------------------------------

The tree script of 9807587 (leaves of at most 12 registers within 40 um on ``clkbuf_8``, early leaves
trimmed with ``clkbuf_2`` chains, SRAM ``clk0`` matched to launch and capture registers) and the repair
with ``scan_en`` and ``scan_mode`` held at 0 for setup were tried on run E0's placement with
``make do-cts NUM_CORES=4``, both read with ``make clock-report`` at the extracted wire RC
(``flow/scripts/set_rc.tcl``, from the kit's OpenRCX rules, max for ss and min for ff; met1 and met2 at
1.67 ohm/um against the platform's 0.89)::

    figure                               run E0's tree     9807587
    clk skew ss / ff (0.30 / 0.15)       0.473 / 0.204     0.323 / 0.140
    pclk skew ss / ff                    0.421 / 0.171     0.168 / 0.060
    clock pins over 150 ps at tt         2,169             0 (worst 127 ps)
    setup endpoints under repair         13,748            1,668
    repair time                          987 s             about 300 s
    func setup at ss, WNS / TNS          -1.397 / -342.3   -1.024 / -42.9

The skew at ss stayed over the limit by 0.023 ns: the registers alone span 0.293 ns, and ``u_cbuf0``'s
``clk0`` arrives 0.10 ns early.

Run F: the whole flow on the changed RTL and settings
------------------------------------------------------

Run F is the RTL and flow of 2edddef, from a worktree with ``build`` linked to a folder of its own::

    make synth NUM_CORES=9
    make cts NUM_CORES=9                        (floorplan, placement and the tree)
    make final NUM_CORES=12                     (global and detailed routing, fill, final database, GDS)

Later commits change reports, checks and the ECO stage but no step that made run F's database, except that
e82ddd6 connects the port buffers' supplies at the end of the cluster step, which the flow does later in
any case. Synthesis gave 121,439 cells (763,976 um2; lanes 55,392, moment accumulator 20,313).

Placement took 45 minutes, 25 of them in ``repair_design``: with the extracted wire RC the placer's repair
buffers more (area +7.6% in that step against run E0's +4.9%). The placed report, now with the same RC::

    period 12.345 ns    worst slack max -0.434   tns max -3.3
      u_moment -> u_moment          -0.434    16
      u_sequencer -> u_sequencer    -0.106     1
    period 11.851 ns    worst slack max -0.928   tns max -17.6
      u_moment -> u_moment          -0.928    35
      u_sequencer -> u_sequencer    -0.600     6

No lane path fails any more. The worst path runs from ``u_moment/square_side[3]`` through 2.4 ns of wire
buffers and a fan-out tree into the side-sum adders (``sum_xx``), and the sequencer's from ``loop_count``
through the next-address logic into the ROM. The tree step took 11 minutes and its repair, now only on the
functional paths, 57 s for setup. After it, with propagated clocks and placement parasitics
(``make endpoint-trace``)::

    period 12.345 ns    worst slack max +0.460   tns max 0.0
    period 11.851 ns    worst slack max -0.034   tns max -0.1    (u_moment 3, u_sequencer 3)

``make clock-report`` on the tree (estimated wires at the extracted RC)::

    FAIL clk skew: 0.582 ns, limit 0.30          (ff: 0.215 ns, limit 0.15)
    PASS clk insertion: min 4.131, mean 4.321, max 4.713 ns over 12631 sinks
    FAIL SRAM u_dict0, u_dict1, u_dict2, u_dict3, u_dict4, u_tbuf0: 0.11 to 0.19 ns from their registers

Global routing ended its 30 rounds with 513 overflowed edges (met3 272, met4 134, met2 80, met1 27)::

    Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    met1     589299     300034    50.91%      1 /  0 /  27
    met2     700818     309419    44.15%      1 /  1 /  80
    met3     698291     308705    44.21%      2 /  1 / 272
    met4     446643     123152    27.57%      1 /  2 / 134

Nearly all of it lies in and around the crossing between the four lane boxes (x 1,400 to 2,000 um, y 600
to 1,000 um in the tenth round's report), where the exchange, the sequencer's ``in_data`` and the
reciprocal results meet the lanes, and a smaller part over the microcode ROM (around (600, 400) um). The
cluster's gaps are 133 um across and 101 um high, sized for the exchange's cells rather than for the wires
that cross there. The flow SDC's slack after global routing (``scan_en`` free) was -8.585 ns.

The repair at global routing then ran ``repair_design`` for 2,207 s, and the legalization after it
stopped::

    [INFO DPL-0034] Detailed placement failed on the following 6 instances:
    [INFO DPL-0035]  u_sequencer/u_rom/wire18509
    ...
    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route_step.tcl, 52 DPL-0036

Six wire buffers that the repair put on the microcode ROM's nets found no legal site within the
legalizer's window (500 sites by 100 rows). On the tree database the ROM's 4,900 gates sit at y 400 to 600 um and x 400 to
1,000 um, around the mouth of the channel between ``u_cbuf1`` and ``u_tbuf1`` (tops at about 470 um), where
the congestion reports also show the second cluster of overflow. The step now writes its database when legalization fails
(ce3c69e). Run again on the same tree database with the same thread count, it stopped at the same six
cells, so the step repeats. The database shows where the repair had put them: six ``buf_16`` wire
buffers on the core's bottom edge at x 50 to 150 um and one at (10.6, 57.1) um, under ``u_cbuf1``, whose
halo and outline leave no row within the window. Legalizing that database again with a window four times
as wide and high (``detailed_placement -max_displacement {2000 400}``) succeeded, moving them to the
channel at about (720, 25) um and to the strip west of the macro (max displacement 690.6 um). The step now
takes that second try before it gives up; the buffers then sit far from where the repair meant them, so
the timing repair that follows sees their nets again. Run F therefore has no routed database, and no detailed routing, sign-off run or
ECO ran on it. Even without that failure, detailed routing would have started from 513 overflowed edges.

Endpoints followed through the stages
-------------------------------------

``make endpoint-trace`` takes run F's worst placed endpoints and reports the same ones on each later
database, at ss with the functional SDC and the flow's extracted wire RC (placement parasitics; propagated
clocks after the tree). Slack in ns; five of the twenty::

    endpoint                          placed 12.345   tree 12.345   placed 11.851   tree 11.851
    u_moment/sum_xx[0][30]/D              -0.434         +0.522         -0.928          +0.028
    u_moment/sum_xx[3][30]/D              -0.389         +0.611         -0.883          +0.117
    u_moment/sum_xx[1][29]/D              -0.356         +0.531         -0.850          +0.037
    u_sequencer/in_index[1]/D             -0.106         +0.497         -0.600          +0.003
    u_moment/job_x[13]/D                  -0.037         +0.598         -0.531          +0.104

The repair after the tree, with its 0.5 ns margin, gained about 1 ns on each of them. The columns for
global routing and the sign-off SPEF, which would show where run D's 2.1 ns went, are missing, since
run F stopped in global routing. The flow's own report after global routing, on the flow SDC with
``scan_en`` free, read -8.585 ns before repair; on what paths is not known, since the database was lost.
What run F changed against run D's loss is the wire RC: the flow now estimates met1 and met2 at
1.67 ohm/um (the platform's figure was 0.89) and met3 and met4 at 0.233 (0.157), from the rules that
sign-off extracts with, so placement and the tree repair against wires as slow as sign-off will see them.

A third start of the step with the second try in it (7ecf7f9, 12 threads) gave the same 513 overflowed
edges and was stopped by hand inside ``repair_design``, after 105,000 of about 139,000 nets in 50 minutes,
so the second try has legalized only the kept database, not yet inside the flow.
