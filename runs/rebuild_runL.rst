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
