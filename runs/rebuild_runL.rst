Run L: the design rebuilt from the repository
=============================================

Run K's databases were lost with the machine that held them, so every result was built again from the
committed files in an empty build folder. We call this build run L. It also serves as the first run of
``make final`` from a clean checkout.

Base flow
---------

``make route NUM_CORES=14`` at 4217355 (RTL 5a2bc5e, the flow settings of run K). Run K ran placement and
global routing at 7 threads and detailed routing at 14. Every figure that both runs report came out the same:

.. list-table::
   :header-rows: 1

   * - Step
     - Run K
     - Run L
     - Time (run L)
   * - synthesis
     - 121,258 cells, 760,211 um2
     - 121,258 cells, 760,211 um2
     - 2 min
   * - placement, repair (``3_4_place_resized``)
     -
     -
     - 42 min
   * - clock tree
     -
     -
     - 10 min
   * - global routing, setup repair table (func)
     - +0.321 ns, no overflow
     - +0.321 ns, no overflow
     - about 15 min
   * - global routing, hold (flow SDC)
     - +0.040 ns
     - +0.040 ns
     -
   * - detailed routing, iteration 0
     - 87,338 violations
     - 87,338 violations
     -
   * - detailed routing, end
     - 0 violations, 9 antenna nets
     - 0 violations, 9 antenna nets
     - 51 min

The flow therefore repeats at 7 and 14 threads up to the routed database, and run K's records stand for
run L's base flow.

The routed repair stage
-----------------------

``make final NUM_CORES=14`` at b605daa ran both passes of the stage on the routed base (``make eco-first``,
then ``make eco-second``). The first pass made run K's edits cell for cell (9,255 cells changed, 25,342
nets released), and the router stopped in its first iteration on the same two reset pins::

    [ERROR DRT-1231] Pin g_lane\[3\].u_lane/accumulator\[42\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_formatter/m_pose_tdata\[3\]$_DFFE_PN0P_/RESET_B does not have access point
    eco_edit_step: resume 1 of 5_2_route_eco's routing with 2 pins released

``flow/scripts/eco_edit_step.sh`` (60d0dda) resumed the routing from the released database with those two
nets released too, as the record of run K did by hand. The router then went from 81,411 violations to none
in twelve iterations, and the antenna rounds mended 51, 6 and 1 nets. The stage's report read setup
+0.052 ns and 62 slew pins at ss, as in run K. The second pass resized 173 drivers in three steps (209, 72
and 58 cells with a pin over 0.45 ns) and its report read setup +0.055 ns, hold -0.068 ns with the stage's
two corners, and 50 slew pins, again run K's figures. ``make final`` took 1 h 40 min, 1 h 10 min of it in
the first pass.

The second pass was meant to buffer the nets still over the target after resizing (a1ad578), but at
b605daa its edit step still timed on global routes. ``eco_edits`` in ``flow/flow.mk`` took no third
argument, so ``ECO_PARASITICS=spef`` never reached it, and the script printed::

    repair_slew: buffering skipped, the stage estimated parasitics (ECO_PARASITICS is not spef)

The base that sign-off judged is therefore the resize-only base, equal to run K's final base. 69ad843 passes
the argument on.

Buffering trial
---------------

The second pass with buffering (69ad843, ``make eco-second ECO_VARIANT=repairedb NUM_CORES=4`` on a copy of
the first pass's result) buffered 58 nets. 52 got a ``buf_8`` halfway from the driver, among them the
fourteen APB outputs, each placed at the top edge of ``u_dict3`` (y = 467 um), about half way along the
1.2 mm from its output buffer to its pin. Six clock nets got a copy of their driver beside their far
loads. The router took the 645 released nets to no violation, and the antenna rounds mended 9 nets. The
report after extraction::

    worst slack max -0.056
    tns max -0.188
    worst slack min -1.323
    slew violations 36, capacitance violations 0

Slew fell from 50 pins to 36, but hold broke. On three of the six clock nets (``clknet_0_clk_regs``,
``clknet_0_clk_lanes`` and ``clknet_0_clk_mom``, the roots below the clock gates) every load was nearer the
pins over the target than the driver, so the copy took all of them. That moved the root to the far side
of its tree's first level and shifted the whole tree. At ff, a lane's scan input from
``u_sequencer/intrinsics_active[83]`` then missed hold by 0.585 ns, with ``slew_copy_43`` (clk_regs)
adding 0.17 ns to the launch and ``slew_copy_45`` (clk_lanes) 0.25 ns to the capture. 786294e leaves clock
nets out of the buffering and lists them.

ECO rounds
----------

``make eco84 NUM_CORES=7`` at b605daa, on a copy of run L's final base (run K's rounds had started from the
first pass's database). Round 1 made run K's kind of repair: ``repair_design`` stopped at once with
RSZ-0074 on ``u_sequencer/u_rom/_0016_``, as in run K, and setup and hold repair resized 273 cells. The
router took 630 nets (19 of them ROM nets that the stopped ``repair_design`` had left without wires) to no
violation in seven iterations, and no antenna net was left.

Round 2 at b605daa would have copied clock drivers as in the trial above, so it was stopped in its routing
and run again from round 1's database at 786294e (``make eco84 ECO84_RESUME=round2``; round 1's script
and the stage did not change between the two commits, so ``make eco84`` at 786294e makes the same round 1).
It resized 19 drivers, found 61 nets still over 0.45 ns, left the clock nets among them and put a ``buf_8``
on 55 data nets (the lanes' operand and select nets, ``emit_data``, ``cfg_req_data`` and moment nets). The
router took 179 nets to no violation, and the antenna rounds mended 4 nets.

.. list-table:: Stage reports at 11.851 ns, ss, func
   :header-rows: 1

   * - Database
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns, stage's two corners)
     - Slew pins
     - Cells touched
   * - run L's final base
     - -0.439
     - -13.252
     - -0.068
     - 50
     -
   * - after round 1
     - -0.219
     - -2.971
     - -0.068
     - 52
     - 273
   * - after round 2
     - -0.219
     - -2.976
     - -0.068
     - 42 (and 1 capacitance pin)
     - 74

``make eco-share``: 351 of 147,173 instances touched (0.238%), macros in place, special wiring unchanged.
The project's own checks on the revision (``make own-checks FLOW_VARIANT=eco84``) pass but for the clock
report: skew 0.903 ns at ss and 0.392 ns at ff, and the four SRAMs' offsets as on the base.

Sign-off
--------

Both configurations ran in full on run L's databases, each from a clean checkout of the repository::

    signoff run signoff/ersa_fpe.toml --record -j 7            (b605daa, 66 minutes)
    SIGNOFF OPEN ersa_fpe (not signed off): 27 passed; open: electrical
    OPEN  electrical   fail slew/func/ss_100C_1v60: 50 pins over; worst prdata[7] 0.7714 ns (at most 0.5)

    signoff run signoff/ersa_fpe_eco.toml -j 8                 (75b7eb6, 49 minutes)
    SIGNOFF FAIL ersa_fpe_eco (not signed off): 27 passed; failed: record; open: slack, electrical
    OPEN  slack        fail setup/func/ss_100C_1v60: -0.22227 ns, u_sequencer/in_index[0]$_DFF_P_/Q to
                       u_sequencer/in_data[85]$_DFFE_PP_/D; 26 of 26098 endpoints miss, by 3.003 ns in all
    OPEN  electrical   fail slew/func/ss_100C_1v60: 42 pins over; worst u_sequencer/slew_buffer_4021199/A 1.564 ns
                       fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_sequencer/_5809_/Y 145.8 fF
    ERROR record       runs/signoff.csv has no row for ersa_fpe_eco: run once with --record, and commit it

The base's record (``runs/signoff.csv``) came out unchanged from run K's. The ECO revision passes hold at
every corner (+0.004 ns at ff), routing, drc, lvs, antenna, clocks, ir (0.59%), power (176.0 mW),
equivalence, rtl, gatesim, frozen and its goals. Its worst slew pin is round 2's repeater on the net of
``u_sequencer/_5809_`` (``a21oi_4``): the buffer stands 61 um from the driver, yet the net read 145.8 fF after
routing. That net was not looked into. The ECO configuration has no row in ``runs/signoff.csv`` yet, so its
record check fails until one run is made with ``--record`` and its row committed.
