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
   * - tree and leaf buffers
     - ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16``
     - builder, leaf sizes changed by the trim below
   * - delay in front of a clock gate
     - ``clkbuf_2``
     - ``balance_gated_branches``
   * - own leaf for registers on a trunk net
     - ``clkbuf_2`` to ``clkbuf_16``
     - ``trim_leaf_skew``
   * - SRAM ``clk0`` buffer, and its repeater
     - ``clkbuf_2`` to ``clkbuf_16``, ``clkbuf_16``
     - ``hang_sram_clocks``
   * - SRAM ``clk1`` buffer (port 1, unused)
     - ``clkbuf_8``
     - ``hang_sram_clocks``

The builder's sink clusters come out at about 20 registers within 50 um. Clock nets are routed on met3 and
met4, and the tree is estimated on those layers while it is built. Every clock net whose loads are all
clock buffers (the trunks, 111 nets in the run of dac9f2a) gets the rule ``clock_trunk``, twice the
default width and spacing on met1 to met4 (0.28 um on met1 and met2, 0.6 um on met3 and met4). Leaf
nets keep the default rule, so that the register pins stay easy to reach. Global routing may drop the
rule on a trunk in a crowded region, and says so in its log (GRT-0273).

The leaf trim and the SRAM step below keep the slew at a clock pin within 0.25 ns at ss_100C_1v60, which
is about 0.15 ns at the typical corner.

Finishing the trees
~~~~~~~~~~~~~~~~~~~

The builder balances the branches behind the clock gates only coarsely. In the run of dac9f2a the
registers behind ``u_cg_mom`` came out 0.67 ns, those behind ``u_cg_lanes`` 0.31 ns and those behind
``u_cg_match`` 0.18 ns earlier than the free registers. ``balance_gated_branches`` puts a chain of
``clkbuf_2`` in front of each early gate, one buffer first to learn the step and then as many as the
offset needs. There one buffer each left every branch within 0.10 ns of the free registers.

``trim_leaf_skew`` then compares every leaf buffer's registers with the mean arrival of their clock and
gives early leaves a smaller buffer and late ones a larger, within the slew limit. It resized 745 of 884
leaves of ``clk`` and 12 of 32 of ``pclk`` in the run of dac9f2a. A register that the builder hung on a
trunk net beside other tree cells is first moved behind a buffer of its own, so that it can be trimmed
alone (none in that run).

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
own beside that leaf, fed from the net above the leaf, so that it stands at their depth, or from the
leaf's own net. The wire to ``clk0`` then hangs on the new buffer and not on a trunk. Where the capture
registers stand so far from the macro that this wire would break the slew limit, the buffer stands beside
``clk0`` and a ``clkbuf_16`` repeater at the leaf drives the wire, fed one level higher to make up for
the added stage. Every feed, stage count and buffer size is tried on all macros at once, and each macro
keeps the choice that brings ``clk0`` closest to the mean arrival of its capture registers. A macro
whose capture registers hang behind a clock gate stops the flow, since its clock must not pass a gate.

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
0.28 ns early, which costs their input paths that much. ``u_dict0`` and ``u_tbuf1`` need the repeater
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
