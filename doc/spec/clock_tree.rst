Clock tree
----------

``clk`` enters at the centre of the south pin window (x = 1,845.7 um) and reaches 11,016 registers, the three
clock gates and the clock pins of the nine SRAMs. Of the registers, 4,657 hang on the free clock, 4,547 behind
``u_cg_lanes``, 1,617 behind ``u_cg_mom`` and 195 behind ``u_cg_match``. ``pclk`` enters beside it and has a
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
clock buffers (the trunks, 119 nets on the current database) gets the rule ``clock_trunk``, twice the
default width and spacing on met1 to met4 (0.28 um on met1 and met2, 0.6 um on met3 and met4). Leaf
nets keep the default rule, so that the register pins stay easy to reach. Global routing may drop the
rule on a trunk in a crowded region, and says so in its log (GRT-0273).

The leaf trim and the SRAM step below keep the slew at a clock pin within 0.25 ns at ss_100C_1v60, which
is about 0.15 ns at the typical corner.

Finishing the trees
~~~~~~~~~~~~~~~~~~~

The builder balances the branches behind the clock gates only coarsely. On the current database the
registers behind ``u_cg_mom`` came out 0.57 ns and those behind ``u_cg_lanes`` 0.37 ns earlier than the
free registers. ``balance_gated_branches`` puts a chain of ``clkbuf_2`` in front of each early gate, one
buffer first to learn the step and then as many as the offset needs, which left every branch within
0.06 ns of the free registers (two buffers for the lanes, one for the moment accumulator).

``trim_leaf_skew`` then compares every leaf buffer's registers with the mean arrival of their clock and
gives early leaves a smaller buffer and late ones a larger, within the slew limit. It resized 713 of 853
leaves of ``clk`` and 24 of 33 of ``pclk``. A register that the builder hung on a trunk net beside other
tree cells is first moved behind a buffer of its own, so that it can be trimmed alone. This happened once,
to ``u_apb_regs/pready`` on ``pclk``, which had arrived 0.4 ns before the other APB registers.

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

Port 1 is unused and its clock pin has no timing path, but the netlist may connect it to ``clk``. Its pin
lies on the far side of the macro, often on the core edge, where the builder would put a buffer outside
every row. It gets a ``clkbuf_8`` placed beside the nearest buffer of the free ``clk`` tree, which drives
the long wire so that the tree does not. When the wrappers tie ``clk1`` off, this step has nothing to do.

.. list-table:: SRAM ``clk0`` against the mean of its capture registers (ns), after repair
   :header-rows: 1

   * - Macro
     - Capture registers
     - Buffer
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``u_cbuf0``
     - 22
     - ``clkbuf_16`` beside the leaf
     - -0.060
     - -0.017
   * - ``u_cbuf1``
     - 22
     - ``clkbuf_4`` behind a repeater
     - -0.187
     - -0.077
   * - ``u_dict0``
     - 8
     - ``clkbuf_4`` behind a repeater
     - -0.101
     - -0.043
   * - ``u_dict1``
     - 8
     - ``clkbuf_8`` beside the leaf
     - -0.055
     - -0.021
   * - ``u_dict2``
     - 8
     - ``clkbuf_16`` beside the leaf
     - -0.055
     - -0.019
   * - ``u_dict3``
     - 8
     - ``clkbuf_16`` beside the leaf
     - +0.010
     - +0.008
   * - ``u_dict4``
     - 8
     - ``clkbuf_2`` beside the leaf
     - +0.008
     - -0.002
   * - ``u_tbuf0``
     - 32
     - ``clkbuf_16`` beside the leaf
     - -0.062
     - -0.023
   * - ``u_tbuf1``
     - 32
     - ``clkbuf_8`` beside the leaf
     - 0.000
     - -0.002

``u_cbuf1`` and ``u_dict0`` need the repeater because their capture registers were placed about 400 um
from the macro, against the floorplan's rule that they stand beside the data pins. Their macros are
then clocked up to 0.19 ns early, which gives the read path that much more time and takes it from the
address and write paths.

Results
~~~~~~~

``flow/scripts/report_clock_tree.tcl`` reads a database at one corner, with estimated or extracted
parasitics, and prints the latest rising arrival at every register and SRAM clock pin by branch, the
span over all of them, and each SRAM against its capture registers. Sign-off's clock figures leave the
macro pins out, so this is the report the tree is judged by. The figures below are for the database
after the tree and its repair, with placement parasitics.

.. list-table:: Clock arrival after the tree (ns)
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
     - 11,025
     - 4.757
     - 5.095
     - 5.459
     - 0.702
     - 1.878
     - 2.020
     - 2.171
     - 0.293
   * - SRAM ``clk0`` alone
     - 9
     - 5.054
     - 5.202
     - 5.373
     - 0.319
     - 2.005
     - 2.067
     - 2.144
     - 0.140
   * - ``pclk`` registers
     - 304
     - 1.694
     - 1.874
     - 2.077
     - 0.383
     - 0.671
     - 0.752
     - 0.833
     - 0.162

The insertion delay is long because each clock gate sits at a leaf of the root tree and starts a full tree
of its own behind it, and the free registers are delayed by the builder to match. Most of the remaining
span of ``clk`` comes from the upper levels of the tree, where one ``clkbuf_16`` drives up to 21 leaves.
Cloning the clock gates per region, so that every gate sits at a leaf of one tree, would shorten the
insertion delay by about one gate and one subtree, and is not done yet.
