Run N: the clock tree rebuilt at its causes
===========================================

Run N rebuilds the base revision's clock tree on the placement of release 1.0, and the routed repair stage
around it. Nothing in the RTL, the scan chains, the macro placement, the pins, the outline, the power grid
or the latency constant changes. Synthesis, floorplan and placement were made again from an empty build
folder (``make place NUM_CORES=14`` at 1f6a064, 71 minutes); their settings are release 1.0's and stay so
in 3a4d2f1.

What the clock pins over 0.5 ns had in common
---------------------------------------------

Release 1.0's base had 42 pins over 0.5 ns at ss by sign-off (``runs/reports/signoff_release1.txt``). The
29 on clock nets lie on three nets, and each of those nets is an upper level of the tree driven by a
``clkbuf_16``:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Pins over 0.5 ns
     - Worst (ns)
   * - ``clknet_2_2_0_pclk``
     - ``clkbuf_2_2_0_pclk``
     - 15 leaf buffers, a trim buffer, a dummy load
     - 21 with the driver's output and three diodes
     - 0.568
   * - ``clknet_0_clk_lanes``
     - ``clkbuf_0_clk_lanes``
     - two buffers and five diodes
     - 9 with the driver's output
     - 0.588
   * - ``clknet_0_clk_regs``
     - ``clkbuf_0_clk_regs``
     - two buffers
     - 2
     - 0.503

The driver's own output is over the limit on the first two, so the net's load is what the ``clkbuf_16``
cannot drive, not the wire's resistance. A ``clkbuf_16`` at ss rises in about 0.04 ns plus 1.4 ns/pF
(Liberty table), and 0.55 ns at its output means about 0.36 pF, some 1.5 mm of met3 and met4. The tree
script held only the leaves to its 0.16 ns estimate. The builder's own estimate at the tree step already
read these nets far over it: in run N's rebuild of the old tree (trial A below) ``clknet_2_2_0_pclk`` read
0.913 ns with its ``clkbuf_8`` and eight ``clk_lanes`` nets of the third level 0.52 to 0.60 ns.
``u_cg_lanes`` sat 777 um from the centre of its 5,945 registers, ``u_cg_mom`` and ``u_cg_match`` about
320 um from theirs.

Trials at the tree step
-----------------------

Four trials were made on the same placement, each in its own variant folder with 3 or 4 threads:

* A: the tree of release 1.0 (the scripts of 1f6a064);
* B: the scripts of 3a4d2f1: gates at the centre of their registers, a trunk buffer at least every
  300 um (``-distance_between_buffers 300``), every clock net held to 0.16 ns by larger drivers and by
  splits (``hold_clock_slew``), the final upsizing pass and the clock-net report;
* C: B with the trunk rule (``assign_trunk_rule``, twice the default width and spacing on every net
  whose loads are all clock buffers);
* D: B with ``hold_clock_slew`` run twice, so that the parent of a split net is split again.

The builder's ``-balance_levels``, tried first in B and C, is obsolete in this OpenROAD (CTS-0132) and does
nothing, so it was left out. D reached 27 nets over the target instead of 47 after its slew step, but
``clknet_2_2_0_pclk`` still read 0.483 ns and the trim then needed 3,352 delay buffers (B 1,521). It was
stopped after the tree step.

``make clock-report``'s script (``flow/scripts/report_clock_tree.tcl``) on each tree, placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - A (release 1.0's tree)
     - B (3a4d2f1)
   * - ``clk`` skew, ss / ff (limit 0.30 / 0.15 ns)
     - 0.402 / 0.145
     - 0.292 / 0.113
   * - ``u_cg_lanes`` span at ss
     - 0.402
     - 0.230
   * - ``pclk`` skew, ss / ff
     - 0.117 / 0.051
     - 0.187 / 0.078
   * - ``clk`` insertion, ss (limit 8 ns)
     - 4.651
     - 5.834
   * - SRAMs off their registers, ss / ff
     - 3 / 2
     - 1 / 0
   * - clock nets over 0.25 ns at ss
     - 39 of 3,465
     - 6 of 4,037
   * - clock buffers split or added by the slew step
     - none
     - 158 nets split, 30 size steps

At global routing
-----------------

A and B were taken through the global-routing step (``flow/scripts/global_route_step.tcl``: global routes,
repair on them, antenna diodes) and read again with global-route parasitics. The clock figures are
``report_clock_tree.tcl``'s; setup and hold come from the flow SDC with ``scan_en`` and ``scan_mode`` at 0, as
sign-off's functional mode holds them, at 12.345 ns (a session of its own with both corners and
``set_rc.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - A (release 1.0's tree)
     - B (3a4d2f1)
   * - ``clk`` skew, ss / ff
     - 0.657 / 0.240
     - 0.654 / 0.228
   * - free ``clk`` registers' span at ss
     - 0.366
     - 0.523
   * - ``u_cg_lanes`` span at ss
     - 0.541
     - 0.331
   * - ``pclk`` skew, ss / ff
     - 0.132 / 0.058
     - 0.233 / 0.093
   * - ``clk`` insertion, ss
     - 5.320
     - 6.507
   * - SRAMs off their registers, ss / ff
     - 3 / 2
     - 3 / 0
   * - clock nets over 0.25 ns at ss
     - 54
     - 16
   * - worst clock net at ss
     - not listed
     - ``clknet_2_2_0_pclk`` 0.545 ns (8 loads)
   * - setup at ss, functional (WNS / TNS, ns)
     - -0.655 / -0.655
     - -0.172 / -0.870
   * - hold at ff, functional
     - -0.006
     - -0.028

The slew step holds: 16 clock nets over 0.25 ns against 54. The gated lanes branch holds too, 0.331 ns
against 0.541. The skew of the whole clock does not. B's tree spread 0.292 ns on
the placement estimate and 0.654 ns on the global routes, the same as A's 0.657, so the gain at the tree
step is lost between the estimate and the routes. Two causes show in B's report. First, the leaf trim's
last move feeds a late leaf from the net one level up, and the final slew pass only upsizes: on the global
routes ``clknet_1_1_1_clk`` carries 23 loads at 0.438 ns and ``clknet_1_0_1_clk`` 0.425 ns, and these feed the
free registers, whose span grew from 0.292 to 0.523 ns. Second, ``clknet_2_2_0_pclk`` keeps one group of
loads some 700 um south of the others (a group buffer at (2,268, 24) um against the rest near (2,700,
650)), and a split by place leaves the driver's wire to that group as long as before. Trial D split the
parents again and still read 0.483 ns there at the tree step.

Since the spread lies between leaves (B's leaf buffers' mean arrivals span 5.854 to 6.507 ns at ss on the
global routes, 0.653 ns of the 0.654), 3a4d2f1 gave the repair stage's first pass a trim that sized every
leaf buffer anew on the extracted wires, towards the middle of its clock's spread and within 0.22 ns of
slew (``trim_routed_leaves``). Tried on B's global routes (one OpenROAD session, 2 threads, 367 s), it
resized 639 of 1,629 leaves and left their means spread from 5.750 to 6.449 ns, 0.699 ns, wider than
before: each leaf is judged alone, while its new input load moves its siblings too, and the earliest and
latest leaves had no size left within the slew limit. The trim was taken out again, and the stage repairs
the clock tree as before, by upsizing for slew, now before its timing repair. The repair stage's
per-corner timing has not run yet, since no base of the new tree has been routed and repaired.

The trunk rule (trial C) passed global routing and its repair without GRT-0183, where run E0 stopped. The
router dropped the rule on congested clock nets (GRT-0273, "Disabled NDR (to reduce congestion)"), among
them split nets and leaf nets. The trial was stopped in its antenna repair, so its detailed routing and its
effect on slew and skew were not seen.

B's global-routing step first stopped after its antenna repair with EST-0005 (no global routes left for
the estimate), after GRT-0243 on a net that already had diodes. ``flow/scripts/antenna_repair.tcl`` now
routes the design again when that happens (FLW-0971). In B's second try it did: the step ended with 539
nets over an antenna ratio by the check after the fresh routes (A's step ended with 6), which the
router's own repair after detailed routing must take.

Detailed routing of trial B's global routes was started in the base folder (``make route NUM_CORES=11``,
04:42) and stopped at 05:24 in its second iteration, 89,226 violations after the first, so that the run
could land. The routed base of the new tree, its repair stage and its sign-off are the next steps.

A release build that fits a session
-----------------------------------

Release 1.0's ``make signoff`` took 6 h 3 min on this machine's kind, and 6 h 15 min only to the repaired
base's GDS on another machine of the same size, where the base flow took 3 h 25 min and the repair stage's
first pass 1 h 52 min. Three changes shorten the stages that repeat work, and one lets a stopped build
carry on:

* The antenna rounds of the repair stage and of every ECO round stop at the first round that finds no
  violation. Before, all five rounds ran, and each loaded the 147,000-instance database and checked it
  even when the round before had left nothing to repair.
* The extraction that opens a pass or round is taken from the previous pass's extraction after its edits
  where the database is the same (checked by its SHA-256), as between the two passes of the repair stage
  and between ECO rounds.
* The three corners' extractions run side by side, so the stage's new tt and ff extractions cost no more
  wall time than the one max-rule extraction did.
* ``make signoff`` runs by stages (``scripts/stage.sh``). It keys the build folder to the content of every
  input (sources, scripts, sign-off configuration, bench), the tool versions and the thread counts. A
  build folder with the same key takes the finished stages as done: the checkout's files are dated back, so
  the flow's own make sees its results as current, and a finished sign-off stage prints its kept verdict
  instead of running again. A stage that a session's end interrupted runs again from its start. The stage
  times are printed at the end and kept in ``build/stamps/times``.

``stage.sh`` was tried on an empty folder with a stage that passes and a sign-off stage that fails with
status 1. Run again, the sign-off stage was skipped and repeated its kept output and status 1, ``resume``
found the key unchanged and listed both stages, and ``times`` gave both. The whole ``make signoff`` has not
been run with it yet.
