Clock tree
----------

``clk`` enters at the centre of the south pin window (x = 1,845.7 um) and reaches 11,037 registers, the three
clock gates and the clock pins of the nine SRAMs. Of the registers, 4,683 hang on the free clock, 4,547 behind
``u_cg_lanes``, 1,612 behind ``u_cg_mom`` and 195 behind ``u_cg_match``. ``pclk`` enters beside it and has a
tree of its own over the 304 registers of the APB logic. The flow's tree builder lays out both trees, and
``flow/scripts/cts_clk.tcl`` sets its cells beforehand and finishes the trees afterwards, from
``flow/scripts/post_cts.tcl``.

Cells and wires
~~~~~~~~~~~~~~~

.. list-table:: Tree cells
   :header-rows: 1
   :widths: 30 30 40

   * - Use
     - Cell
     - Placed by
   * - root of each tree
     - ``clkbuf_16``
     - builder
   * - tree buffers
     - ``clkbuf_8``, ``clkbuf_16``
     - builder
   * - leaf buffers
     - ``clkbuf_8``
     - builder, sizes changed by the trim below
   * - delay in front of a clock gate
     - ``clkbuf_2``
     - ``balance_gated_branches``
   * - own leaf for registers on a trunk net
     - ``clkbuf_2`` to ``clkbuf_16``
     - ``trim_leaf_skew``
   * - SRAM ``clk0`` buffer, and its repeater
     - ``clkbuf_2`` to ``clkbuf_16``, ``clkbuf_4`` to ``clkbuf_16``
     - ``hang_sram_clocks``
   * - SRAM ``clk1`` buffer (port 1, unused)
     - ``clkbuf_8``
     - ``hang_sram_clocks``

The builder takes no slew target of its own. It reads the Liberty's default of 1.5 ns, and with its
default clusters of about 20 registers within 50 um it left 794 clock pins over 150 ps at the typical
corner in run D once the tree was routed. Clusters are therefore limited to 12 registers within 40 um,
each driven by a ``clkbuf_8``, and ``clkbuf_4`` is left out of the tree. Clock nets are routed on met3 and
met4, and the tree is estimated on those layers with the extracted figures of the next section while it
is built. The plan gives every clock net whose loads are all
clock buffers (the trunks, 111 nets in the run of dac9f2a) the rule ``clock_trunk``, twice the default
width and spacing on met1 to met4, and ``assign_trunk_rule`` in the tree script sets it. The flow does not
call it at present. In run E0 the antenna repair at global routing stopped on a trunk net with GRT-0183
(heap underflow during 3D maze routing), and OpenROAD's global router is known to fail that way on nets with
a non-default rule, so the trunks are routed at the default width and spacing until the rule can be
applied without it.

Slew target
~~~~~~~~~~~

Every clock net, trunks and roots included, is held to one slew at ss_100C_1v60. Sign-off allows 150 ps
at a clock pin at tt. A ``clkbuf_16`` at ss ramps about 1.5 times as slowly as at tt for the same load
(1.4 against 0.94 ns/pF in the Liberty tables), and the slow wires add a little more, so 150 ps at tt is
about 0.24 ns at ss. That is the target for the routed tree with the final SPEF, 0.26 ns under the
0.5 ns that sign-off allows any pin at ss. The routed slew reads about 1.5 times the estimate of the
tree step: run D held the estimate to 0.25 ns and its routed tree reached 248.9 ps at tt, about 0.40 ns at
ss. The tree step therefore holds its estimate to 0.16 ns.

In run M only the leaves were held to it. Three upper nets routed to 0.50 to 0.59 ns at ss and gave 29 of
the 42 pins that sign-off counted over 0.5 ns: the roots of the ``clk_lanes`` and ``clk_regs`` trees (a
``clkbuf_16`` driving two buffers and their diodes) and ``clknet_2_2_0_pclk`` (a ``clkbuf_16`` driving 15
leaf buffers). Each was a ``clkbuf_16`` whose net held about 0.36 pF, roughly 1.5 mm of met3 and met4.
A ``clkbuf_16`` at ss rises in about 0.04 ns plus 1.4 ns/pF, so 0.16 ns leaves it about 0.085 pF: a
buffer input of 7.5 fF and some 350 um of wire at 0.2 fF/um. Three steps now hold every net to that:

* each clock gate is put at the mean place of the registers it clocks before the builder runs
  (``centre_clock_gates``), since the builder roots the gated tree at the gate, and the placer had left the
  gates beside the logic of their enables;
* the builder puts a buffer at least every 300 um along its trunks (``-distance_between_buffers``); its
  ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and is not used;
* after the tree, every clock net whose estimated slew at a load is over the target gets a larger driver,
  up to ``clkbuf_16``, and a net that ``clkbuf_16`` cannot drive is split: its loads go into two to six
  groups by place, each behind a ``clkbuf_16`` of its own at the group's centre, so that every load of
  the net gains the same stage (``hold_clock_slew``). Once the tree is balanced, the same step only
  upsizes, and ``report_clock_nets`` lists what is left over the target.

Finishing the trees
~~~~~~~~~~~~~~~~~~~

The builder balances the branches behind the clock gates only coarsely. In the run of dac9f2a the
registers behind ``u_cg_mom`` came out 0.67 ns, those behind ``u_cg_lanes`` 0.31 ns and those behind
``u_cg_match`` 0.18 ns earlier than the free registers. ``balance_gated_branches`` puts a chain of
``clkbuf_2`` in front of each early gate, one buffer first to learn the step and then as many as the
offset needs. There one buffer each left every branch within 0.10 ns of the free registers.

``trim_leaf_skew`` then compares every leaf buffer's registers with the mean arrival of their clock and
gives early leaves a smaller buffer and late ones a larger, within the slew limit. It resized 745 of 884
leaves of ``clk`` and 12 of 32 of ``pclk`` in the run of dac9f2a, and the span of ``clk`` still came out at
0.663 ns at ss (below). With the lower slew target a smaller buffer has even less room, so the trim now
aims at the late end of the clock, the 95th percentile of the leaves' mean arrivals, and first puts a
chain of ``clkbuf_2`` in front of every leaf that arrives more than 0.05 ns before it. One buffer is tried
first to learn the step, and taken out again where it overshoots; the resizing then corrects what the
whole buffers leave. A leaf that is still more than 0.1 ns late is fed from the net one level up, which
saves it a tree stage, unless that leaves it further off. The insertion delay grows by about the old
span, well within its limit. A register
that the builder hung on a trunk net beside other tree cells is first moved behind a buffer of its own,
so that it can be trimmed alone (none in that run).

SRAM clock pins
~~~~~~~~~~~~~~~

Read data leaves a macro after the falling edge and is registered at once, and the macro's inputs are
checked against the rising edge at its ``clk0``. Both budgets are written for a macro that is clocked
together with the registers around it. The builder would instead put every macro clock pin on one tree
of its own, built first and balanced only roughly against the registers, so an SRAM could be clocked
hundreds of picoseconds before its registers. We therefore take both clock pins of every SRAM off ``clk``
before the builder runs and hang them on the finished register tree.

For ``clk0``, the registers that capture the macro's read data are found through any repair buffers
behind ``dout0``, and the leaf buffer that drives most of them is taken. The macro gets a buffer of its
own beside that leaf, fed from the leaf's own net or from a net up to eight levels above it, through the
leaf's delay chain and the tree. The wire to ``clk0`` then hangs on the new buffer and not on a trunk.
Where the capture registers stand so far from the macro that this wire would break the slew limit, the
buffer stands beside ``clk0`` and a repeater at the leaf drives the wire. Every feed and stage count is
tried with a ``clkbuf_8`` on all macros at once, then the other buffer sizes at each macro's best, and
last a ``clkbuf_4`` or ``clkbuf_8`` repeater in place of the ``clkbuf_16``, whose added delay is finer
than a level. Each macro keeps the choice whose larger offset, against the mean arrival of its capture
registers or of the registers that launch its inputs, is the smaller. A macro whose capture registers
hang behind a clock gate stops the flow, since its clock must not pass a gate.

Port 1 is unused and its clock pin has no timing path, but the wrappers clock it with the port deselected. Its pin
lies on the far side of the macro, often on the core edge, where the builder would put a buffer outside
every row. It gets a ``clkbuf_8`` placed beside the nearest buffer of the free ``clk`` tree, which drives
the long wire so that the tree does not.

.. list-table:: SRAM ``clk0`` against the mean of its capture and launch registers (ns), run of dac9f2a after the tree
   :header-rows: 1

   * - Macro
     - Capture registers
     - Buffer
     - capture, ss_100C_1v60
     - capture, ff_n40C_1v95
     - launch, ss_100C_1v60
   * - ``u_cbuf0``
     - 22
     - ``clkbuf_16`` beside the leaf
     - -0.029
     - -0.005
     - +0.024
   * - ``u_cbuf1``
     - 22
     - ``clkbuf_8`` beside the leaf
     - -0.022
     - -0.009
     - +0.171
   * - ``u_dict0``
     - 8
     - ``clkbuf_4`` behind a repeater
     - -0.078
     - -0.040
     - -0.283
   * - ``u_dict1``
     - 8
     - ``clkbuf_16`` beside the leaf
     - -0.066
     - -0.022
     - -0.185
   * - ``u_dict2``
     - 8
     - ``clkbuf_8`` beside the leaf
     - -0.101
     - -0.046
     - -0.221
   * - ``u_dict3``
     - 8
     - ``clkbuf_16`` beside the leaf
     - -0.042
     - -0.015
     - +0.019
   * - ``u_dict4``
     - 8
     - ``clkbuf_8`` beside the leaf
     - -0.086
     - -0.037
     - +0.024
   * - ``u_tbuf0``
     - 32
     - ``clkbuf_8`` beside the leaf
     - -0.061
     - -0.026
     - -0.167
   * - ``u_tbuf1``
     - 32
     - ``clkbuf_4`` behind a repeater
     - -0.066
     - -0.031
     - -0.086

Against the capture registers every macro is within 0.11 ns at ss. Against the registers that drive its
address and data the dictionary macros ``u_dict0`` to ``u_dict2`` and ``u_tbuf0`` are clocked 0.17 to
0.28 ns early, which costs their input paths that much. That run matched the capture registers alone,
which is why the launch registers now count as well. ``u_dict0`` and ``u_tbuf1`` need the repeater
because their capture registers were placed several hundred microns from the macro.

Results
~~~~~~~

``flow/scripts/report_clock_tree.tcl`` reads a database at one corner, with estimated or extracted
parasitics, and prints the latest rising arrival at every register and SRAM clock pin by branch, the
span over all of them, and each SRAM against its capture registers. Sign-off's clock figures leave the
macro pins out, so this is the report the tree is judged by. The figures below are for the database
after the tree and its repair, with placement parasitics.

.. list-table:: Clock arrival after the tree (ns), run of dac9f2a, placement parasitics
   :header-rows: 1

   * - Sinks
     - Count
     - ss min
     - ss mean
     - ss max
     - ss span
     - ff min
     - ff mean
     - ff max
     - ff span
   * - ``clk`` registers and SRAM ``clk0``
     - 11,046
     - 4.691
     - 4.989
     - 5.354
     - 0.663
     - 1.869
     - 1.985
     - 2.136
     - 0.267
   * - SRAM ``clk0`` alone
     - 9
     - 4.839
     - 5.028
     - 5.286
     - 0.447
     - 1.919
     - 2.002
     - 2.107
     - 0.188
   * - ``pclk`` registers
     - 304
     - 1.404
     - 1.513
     - 1.670
     - 0.266
     - 0.566
     - 0.611
     - 0.675
     - 0.109

``make clock-report`` holds the span of each clock to 0.30 ns at ss and 0.15 ns at ff, the latest
insertion to 8 ns and 4 ns, and each SRAM's ``clk0`` to within 0.10 ns (0.05 ns at ff) of the mean of both
its capture and its launch registers. At 11.851 ns, a stage of 9 ns of logic with 5% derate, about 0.9 ns
of flop delay and setup and the 0.371 ns uncertainty leave about 1.1 ns for the clock, of which skew gets
0.3 ns. The insertion bound follows from the 10% between early and late derates on the unshared part of
the tree. The fast limits are half the slow ones. Port 1's clock pins are listed and not judged, since
the port has no timing path. In the run of dac9f2a the check fails: the ``clk`` span is 0.663 ns at ss
and 0.267 ns at ff, and five SRAMs stand more than 0.10 ns from their launch registers (above).

The insertion delay is long because each clock gate sits at a leaf of the root tree and starts a full tree
of its own behind it, and the free registers are delayed by the builder to match. Most of the remaining
span of ``clk`` comes from the upper levels of the tree, where one ``clkbuf_16`` drives up to 21 leaves.
Cloning the clock gates per region, so that every gate sits at a leaf of one tree, would shorten the
insertion delay by about one gate and one subtree, and is not done yet.

Tree of 9807587 on the placement of runE0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step of 9807587 (``make do-cts`` of the flow, 4 threads, 13 minutes) was run on the placed
database of runE0, a run of 69668e8, beside the tree step of runE0 itself on the same placement. Both
databases were then read by ``make clock-report`` (placement parasitics, the platform's figures in that
report), by sign-off's functional SDC with ``set_rc.tcl`` at ss, and at the typical corner for the clock
pin slew. Routing has not been run on either.

.. list-table:: After the tree step, same placement
   :header-rows: 1

   * - Figure
     - 69668e8 (runE0)
     - 9807587
   * - ``clk`` span, ss / ff (limit 0.30 / 0.15 ns)
     - 0.473 / 0.204
     - 0.323 / 0.140
   * - ``pclk`` span, ss / ff
     - 0.421 / 0.171
     - 0.168 / 0.060
   * - SRAMs off their registers, ss / ff
     - 3 / 2 (worst -0.205 ns)
     - 4 / 2 (worst +0.150 ns)
   * - clock pins over 150 ps, typical corner
     - 2,169 of 11,701
     - 0 (worst 127 ps)
   * - clock buffers (``clkbuf_2``, 4, 8, 16)
     - 3, 344, 544, 382
     - 1,383, 72, 1,047, 425
   * - setup endpoints that the repair took on
     - 13,748 (ports free)
     - 1,668 (functional)
   * - repair time, setup and hold
     - 987 s
     - about 300 s
   * - functional setup at ss, WNS / TNS
     - -1.397 / -342.3 ns
     - -1.024 / -42.9 ns

The registers alone span 0.293 ns at ss; the rest of the 0.323 ns is ``u_cbuf0``'s ``clk0``, 0.10 ns
before its registers. ``u_cbuf1``, ``u_dict1`` and ``u_tbuf1`` are clocked 0.10 to 0.15 ns after the
registers that launch their inputs, although within 0.09 ns of their capture registers, since a level of
the delay chain or tree is about 0.15 ns at ss and no feed brings both means within 0.10 ns. The tree
script's own estimate, with the extracted figures, put ``u_dict3`` within 0.06 ns and ``u_cbuf0`` within
0.08 ns. Both skew checks still need the routed SPEF, which is how run D's figures were read.

Parasitics and repair
---------------------

The flow estimates wires with the extraction rules that sign-off uses, and repairs timing in the modes
that sign-off times. This section covers the wire figures, the repair modes, antennas and the repair of
the clock tree once it is routed.

Wire RC
~~~~~~~

``flow/scripts/set_rc.tcl`` gives each routing layer and via a resistance and capacitance for each corner,
together with the wire figures that placement and the tree builder use for nets that are not yet routed.
Every stage that loads a database reads it (``LAYER_PARASITICS_FILE``). ``flow/scripts/layer_rc.py``
writes it. For each layer, ``flow/scripts/layer_rc_probe.tcl`` lays a 200 um wire among parallel wires
on every second track of its own layer, under and over wires on every second track of the crossing
layers, and extracts it with the kit's OpenRCX rules: ``rules.openrcx.sky130A.max.calibre`` for the slow
corner and ``rules.openrcx.sky130A.min.calibre`` for the fast one, as sign-off does. Coupling counts in
full. Global routing of run D used 34 to 44% of the tracks on met1 to met3 and 17% on met4, so every
second track is somewhat more crowded than the average, as are the regions that long nets cross. Vias
take the kit's contact resistance from its magic technology file (9.3 ohm for mcon, 4.5 for via, 3.41
for via2 and via3, 0.38 for via4). To write the file again::

    FLOW_HOME=/opt/orfs/flow python3 flow/scripts/layer_rc.py \
      --rules $PDK_ROOT/sky130A/libs.tech/openlane --out flow/scripts/set_rc.tcl

.. list-table:: Wire figures per micron, written by ``layer_rc.py`` at 5fbfbdc, against the platform's ``setRC.tcl``
   :header-rows: 1

   * - Layer
     - ss R (ohm)
     - ss C (fF)
     - ff R (ohm)
     - ff C (fF)
     - platform R (ohm)
     - platform C (fF)
   * - met1
     - 1.666
     - 0.168
     - 0.937
     - 0.138
     - 0.893
     - 0.172
   * - met2
     - 1.666
     - 0.156
     - 0.937
     - 0.123
     - 0.893
     - 0.136
   * - met3
     - 0.233
     - 0.200
     - 0.127
     - 0.157
     - 0.157
     - 0.215
   * - met4
     - 0.233
     - 0.173
     - 0.127
     - 0.136
     - 0.157
     - 0.148
   * - met5
     - 0.024
     - 0.209
     - 0.014
     - 0.151
     - 0.018
     - 0.154

At ss the rules give met1 and met2 nearly twice the platform's resistance and met3 and met4 half as much
again, while the capacitances are close. With the platform's figures, placement and the tree saw every
long wire as faster than sign-off does, which accounts for part of the 2.1 ns of setup that run D lost
between placement and sign-off. Signal nets that are not yet routed are estimated on met3 across and on
the mean of met2 and met4 upright (1.67 and 0.23 ohm/um), the layers that long nets take. Clock nets are
estimated on met3 and met4. A session that loads one corner only takes the slow figures. Where the
flow extracts a routed database itself, in its final report and in the ECO stage, it uses the max rules
too (``RCX_RULES``), in place of the platform's own rules.

The probe lays its wires on the layers' tracks. Off the tracks the extractor found 27% more capacitance
on met3, so a change to the probe should keep that.

Repair modes
~~~~~~~~~~~~

Sign-off times the functional mode at 12.345 ns with ``scan_en`` and ``scan_mode`` held low, and the
shift mode at 40 ns with both held high. The flow SDC leaves both ports free, so that hold repair sees
the shift paths. Setup repair, however, then also works on the scan-enable paths, which no mode times at
12.345 ns, and hold repair refuses a buffer wherever such a path misses setup at the same flop. After the
tree (``post_cts.tcl``) and at global routing (``global_route_step.tcl``) setup and hold are therefore
repaired with ``set_case_analysis 0`` on both ports, and hold once more with ``set_case_analysis 1``,
before ``unset_case_analysis``. Hold does not depend on the period, so the flow's 12.345 ns serves the
shift mode too. The reports that the two steps print still time with the ports free.

Antennas
~~~~~~~~

The SRAM LEF copies give every macro input ``ANTENNAGATEAREA 0.06`` (``sram_views.py``), since the kit's
views carry no antenna figures and the router would otherwise leave nets into the macros unjudged.
After global routing, ``repair_antennas -iterations 5 -ratio_margin 30`` puts a diode on every net that
comes within 30% of its ratio (``antenna_repair.tcl``). Detailed routing makes wires longer than their
guides, and run D still had 113 nets over a ratio at the end, so the router's own repair now runs after
detailed routing too, for up to two rounds. Each round routes the changed nets again.

``sky130_fd_sc_hd__conb_1`` keeps one free site on each side (``cell_padding.tcl``) at every
legalization: detailed placement, the tree, the repair after it, global routing with its incremental
passes, and the routing session where the antenna diodes are placed. Next to some cells it otherwise
breaks the kit's npc.2 rule.

Clock repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_design`` works on signal nets only, so no stage repaired the clock tree with routed parasitics
in run D. ``flow/scripts/clock_repair.tcl`` defines ``repair_routed_clocks``, for a stage that has read
routed parasitics. It upsizes each clock buffer whose loads see more than the given slew at the slow
corner (0.22 ns by default), one size at a time up to ``clkbuf_16``, lists the nets that stay over, and
returns the resized instances. The wires stay as routed, so the caller legalizes those cells and routes
their nets again, as the ECO stage does for its own changes. The ECO stage runs it on the extracted
wires of every corner, before its own timing repair, so that hold is repaired against the final clock
arrivals.
