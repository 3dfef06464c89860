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
