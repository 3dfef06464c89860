Run O: the first routed base of the new clock tree, and the tree step's estimates
================================================================================

Run O routes run N's trial B (the clock tree of 3a4d2f1 on run N's placement), takes it through the
routed repair stage with its per-corner extraction for the first time, and signs it off. Beside it, the
tree step is tried again on the same placement (trials E to I), after a fault in its own estimates was
found. All figures are at ss_100C_1v60 unless a corner is named.

Detailed routing of trial B
---------------------------

``make route NUM_CORES=10`` in the base folder, from trial B's ``5_1_grt.odb`` and guides (run N), with
no other run beside it for the first 40 minutes and a tree trial of 3 to 4 threads after that:

* 2 h 17 min (``Elapsed time: 2:16:53``, peak 9.3 GB), twice the 1 h 04 min that release 1.0's base took
  on this machine's kind;
* iteration 0 left 89,226 violations; the fifth iteration 55; the last three 27 each; after the router's
  own antenna repair and a second detailed route, 27 again (``5_route_drc.rpt``);
* the 27 are 23 shorts and 4 spacing violations on met1, all within 3 um of (473, 752) um, between three
  nets of ``u_moment`` (``net2397``, ``_10302_``, ``_14634_``, ``_14636_``): one place where the pins of
  neighbouring cells could not all be reached;
* the router's antenna check then found 8 nets (9 pins).

The routed repair stage now routes the nets of such violations again with its edits (``ECO_DRC_REPORT``,
first pass only; ``flow/scripts/eco.tcl``), since a violation on a net that no edit reaches would
otherwise stay to sign-off.

A fault in the tree step's estimates
------------------------------------

In trial B four leaf-level nets stayed over the slew target through the tree step although each was
driven by a ``clkbuf_16`` with 15 to 18 loads, which ``hold_clock_slew`` splits
(``clknet_6_59__leaf_clk_regs`` 0.330 ns estimated before the step, 0.335 after). A probe on the
builder's tree (written at the start of the tree step's own script, trial F) showed why:

.. list-table:: Slew at the loads of ``clknet_6_59__leaf_clk_regs``, estimated placement parasitics
   :header-rows: 1

   * - State
     - Worst slew (ns)
   * - fresh estimate
     - 0.330
   * - its driver resized to ``clkbuf_8``
     - 0.550
   * - its driver back to ``clkbuf_16``
     - 0.330
   * - one of its loads (a leaf buffer) resized to ``clkbuf_16``
     - 0.149
   * - estimated again
     - 0.335

Resizing a cell keeps the estimate of the net that the cell drives, but drops the estimate of the net at
its input until ``estimate_parasitics`` runs again; timing then sees that net without its wire. Two steps
read such nets:

* ``hold_clock_slew`` walked all clock nets in one pass, upsizing as it went, so a net whose loads had
  just been upsized read as within the target and was neither upsized nor split;
* the leaf trim resized leaf buffers one after another and read each leaf's arrival after the others on
  the same parent net had been resized, so every leaf after the first read early by its parent net's wire
  delay.

Both now read their figures on fresh estimates: ``hold_clock_slew`` works in rounds, each listing the nets
over the target before it changes any, and the trim judges each leaf by its delay from its own input added
to its input's arrival before any leaf was resized. An estimate of the whole design takes 7 to 9 s, so a
fresh estimate for every trial size (1,629 leaves, four sizes) was not an option.

Tree trials on run N's placement
--------------------------------

Each trial starts from run N's ``3_place.odb`` in a variant folder of its own (``run_trial.sh`` as in run N,
3 or 4 threads). Trial B of run N is the reference.

.. list-table:: Tree step, estimated parasitics, slow corner
   :header-rows: 1

   * - Trial
     - Change against B
     - Nets over 0.16 ns after the slew step
     - Gated branches against the free registers before balancing (ns)
     - Leaf trim: target, delay buffers
   * - B (run N)
     - reference
     - 47 (158 splits)
     - lanes +0.091, match -0.389, mom +0.071
     - 5.681 ns, 1,521
   * - E
     - split buffers put on the way to far groups (at most 400 um divided by the count of groups from the
       driver), eight passes; raised leaves kept off nets they take over the target
     - 16 (252 splits)
     - lanes +0.617, match -1.627, mom -0.081
     - 7.797 ns, 6,185
   * - G
     - E with the builder's ``-branching_point_buffers_distance 150``
     - 33 (213 splits)
     - free registers' mean at 8.997 ns; lanes -0.198, match -2.362, mom -2.534
     - 9.814 ns, 7,879
   * - H
     - E with the slew step in rounds on fresh estimates, a late gated branch delaying the free registers'
       root, the trim's input correction
     - 331 (1,810 splits)
     - free root delayed by 8 buffers (mean 7.089 -> 8.598 ns); lanes +0.062, match -0.437, mom -1.788
     - 9.872 ns, 12,122
   * - I
     - H without the buffers on the way to far groups: groups at their centres, a net split only where
       each group gathers at least two loads, four rounds
     - 494 right after the step (400 splits); 44 at the end of the tree step (B: 50)
     - free root delayed by 1 buffer (mean 5.207 -> 5.407 ns); lanes -0.213, match -0.318, mom -0.385
     - 5.732 ns, 3,101

E, G and H were stopped after the tree step. Buffers on the way to far groups shorten the driver's net,
but give some branches several stages more than their neighbours: the leaf trim then evened them out with
6,000 to 12,000 delay buffers and an insertion delay near the 8 ns limit. In H the rounds found the nets
that the single pass had missed, and split them again and again: a group of one load gets a buffer in
front of it and keeps its wire, so the net stays over and is split once more (16 nets of such chains at
0.447 ns). I therefore keeps B's groups at their centres and leaves a net that a split cannot shorten (a
trunk between two far buffers) listed over the target.

The builder's ``-branching_point_buffers_distance`` (G) puts a buffer at every branching point of its
trunks: the free registers' tree then reached a mean insertion of 9.0 ns, against 5.5 in B.

Trial I was taken to the end of the tree step and stopped in global routing. Its tree, timed by the
project's clock report on the tree step's database (placement parasitics), against B's:

.. list-table:: Clock report after the tree step (``report.sh``, ``flow/scripts/report_clock_tree.tcl``)
   :header-rows: 1

   * - Figure
     - B (run N)
     - I
   * - clk skew, ss / ff (ns)
     - 0.292 / 0.113
     - 0.313 / 0.140
   * - pclk skew, ss / ff (ns)
     - 0.187 / 0.078
     - 0.173 / 0.076
   * - clk insertion at ss, mean (ns)
     - 5.83
     - 5.75
   * - clock nets over 0.25 ns at ss
     - 6 of 4,037
     - 3 of 6,030
   * - SRAM clock offsets over 0.10 ns at ss
     - 1
     - 2

I is no better than B where it counts, skew, and spends twice the delay buffers, so the flow keeps B's
tree step; the trials' scripts are kept as differences in ``runs/trials/``. What the trials show:

* The estimate's fault is real, but mending it alone moves the tree little at the tree step, since the
  tree step's final figures were always read on a fresh estimate.
* Nets that a split cannot shorten (trunks of two to four loads, 400 to 850 um) are where the tree's
  slews and, at global routing, its delays drift; run N's trial B read clk skew 0.292 ns after the tree
  and 0.654 ns on global routes. Buffers on the way to far loads shorten them but unbalance the tree
  (E, H), and the builder's branching-point buffers deepen it (G).
* The leaf trim on global routes that run N tried (and took out) sized leaves one after another, the
  pattern that the estimate's fault spoils. It was tried again on trial B's global routes with the
  correction (each leaf judged from its own input's arrival before the round, a fresh estimate of the
  global routes before each round and after the last; a probe outside the flow, 3 threads, 546 s):
  1,094 of 1,629 leaf buffers resized, and the leaves' mean arrivals spread 5.854 to 6.535 ns after it
  against 5.854 to 6.507 before. The project's clock report on that database read clk skew 0.682 ns at ss
  and 0.241 ns at ff (0.654 and 0.228 before), 16 clock nets over 0.25 ns. The earliest leaves cannot be
  slowed by a smaller leaf buffer, and the spread lies between whole branches (the lanes branch's mean
  0.30 ns after the free registers' on the global routes, against +0.09 ns at the tree step), so sizing
  leaves does not reach it.

What global routing adds to the tree
------------------------------------

A probe on trial B's global routes (``wire_delay.tcl`` and ``wire_cal.tcl``, outside the flow, 2 threads)
read every clock net twice, on the tree step's placement estimate and on the global routes:

* over the 3,917 clock nets, the delays of the stages that drive them sum to 1,009.0 ns on the estimate
  and 1,049.9 ns on the global routes (+4.0%), and the wire delays from driver to load to 1.32 and 5.72 ns
  (4.3 times);
* the registers' mean clock arrival reads 5.626 ns on the estimate and 6.116 ns on the global routes. With
  the clock estimate's capacitance scaled by 1.10 it reads 5.808 ns; with resistance x3 and capacitance
  x1.15, 5.955 ns;
* by branch (project's clock report), the global routes add 0.63 ns to the lanes branch's mean, 0.53 to
  the moment branch's, 0.45 to the matcher's and 0.35 to the free registers': the branches that the tree
  step balanced to within 0.03 ns of each other part by 0.3 ns, and the free registers' own span grows
  from 0.29 to 0.53 ns.

The estimate thus reads the clock wires too light, and by a share that differs from branch to branch, since
the lanes' trunks are the longest. Trial J builds and balances the tree on a clock estimate scaled to the
global routes' reading (resistance x3, capacitance x1.25 on the met3 and met4 figures, at both corners;
``set_wire_rc -clock`` at the top of the tree script, patch ``runs/trials/runO_J_cts_clk.patch``). On the
tree step's own (scaled) estimate its branches came out within 0.1 ns of the free registers after
balancing (lanes -0.165 -> +0.025 ns behind one buffer, match -0.856 -> +0.093 behind five, mom -0.704 ->
+0.034 behind four). Read back on the unscaled estimate (``report.sh``) it shows clk skew 0.793 ns at ss
and 0.286 ns at ff and a mean insertion of 6.44 ns, as a tree balanced for heavier wires should. Its
global routing was started at 3 threads and stopped unfinished when this stop landed; it is judged at
global routing next.

The routed repair stage on the new base
---------------------------------------

``make final NUM_CORES=11`` in the base's build folder (variant ``repaired``), three starts:

1. The first stopped in the edit step at ``check_placement`` (DPL-0033, padding): the routed base held the
   tie cell ``u_moment/_36936__337`` (``conb_1``) inside its padding, and the stage had locked it. Tie
   cells now stay out of the lock (9a0d529).
2. Restarted by hand to pass the router's violation report to the first pass (``ECO_DRC_REPORT``).
3. Extraction at ss, tt and ff side by side took 2 minutes. The report before the edits read setup
   -0.378 ns (TNS -2.373 ns) at ss and hold -0.130, -0.129 and -0.105 ns at ss, tt and ff, 2,801 slew
   pins; the clock repair upsized no buffer and listed 29 clock nets over 0.22 ns on the extraction
   (worst ``clknet_2_2_0_pclk`` 0.500 ns, ``clknet_1_0_1_clk`` 0.498 ns). The edits: repair_design resized
   8,053 cells and added 1,005 buffers (9,002 slew violations on the global routes with the 20% margin),
   setup repair resized 128 cells and added 70 buffers, hold repair added 26 buffers; 9,282 cells new,
   resized or moved and 25,328 nets to route, 2 of them only from the violation report (the others were
   already reached by edits). Detailed routing stopped after its first iteration with DRT-1231
   (``u_matcher/step[3]`` ``RESET_B``) as release 1.0's did, and ``eco_edit_step.sh`` resumed it with that
   net released: 84,795 violations, then 39,209, 34,876, 7,036 ... 0 (09:34 to 10:37). Antenna rounds then
   found 39, 7 and 1 nets.

A fourth antenna round found none. The report after the first pass (extraction at the three corners
again, ``5_2_route_eco_report.log``), functional mode, and with ``scan_en`` and ``scan_mode`` at 1 the same:

.. list-table:: Routed repair stage, first pass, run O (stage's own figures, not sign-off's)
   :header-rows: 1

   * - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - ss (max rules)
     - -0.378
     - +0.122
     - -0.130
     - +0.182
   * - tt (nom rules)
     - +1.572
     - +1.572
     - -0.129
     - +0.012
   * - ff (min rules)
     - +1.751
     - +1.751
     - -0.105
     - +0.003

Slew pins at ss by the stage's count: 2,801 before, 57 after; no capacitance pin. The database was kept as
``5_2_route_first.odb`` (11:40). The second pass, the final database and sign-off had not been reached when
this stop landed; the build folder keeps the run's databases, and ``make final`` starts again at the second
pass.
