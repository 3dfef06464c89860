Floorplan, power grid, clocking and constraints
-----------------------------------------------

Ersa-FPE is one flat block of about 100,000 standard cells and nine SRAM macros. The macros take two thirds
of the core, so the floorplan is built around them. They stand in two rows along the north and south core
edges, and the logic fills the east-west spine between the rows and the channels between the macros. The
streams enter at the spine's west mouth and the pose records leave at its east mouth, so the data crosses the
block once, west to east, in the order of the pipeline.

Outline
~~~~~~~

The outline follows from the first synthesis of the complete RTL (``make synth``, which prints the table
below from the flow's hierarchical statistics). Cells are counted as synthesized, before scan, taps and
repair buffers.

.. list-table:: First synthesis at four lanes, by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - contour intake
     - 1,228
     - 8,850
   * - tile intake
     - 346
     - 4,313
   * - moment accumulator
     - 14,898
     - 110,479
   * - lanes (4 x ``mac_lane``)
     - 49,328
     - 333,813
   * - reciprocal unit
     - 10,416
     - 60,170
   * - sequencer and exchange
     - 8,880
     - 49,465
   * - bit sampler and matcher
     - 7,455
     - 86,448
   * - output formatter
     - 4,180
     - 42,188
   * - APB and crossings
     - 2,400
     - 22,381
   * - wrappers and top level
     - 358
     - 6,256
   * - total
     - 99,489
     - 724,363

The synthesis maps for delay (ABC's area script, which maps for delay, with no adder map and no ABC pass
inside ``synth``), and keeps every module apart, so that equal registers of different lanes are not merged
into one flop that would serve the whole die. That gives many small cells. Each lane has 12,300 cells, of
which the 24x24 multiplier takes 5,500. The count is 2.6 times the plan's 38,000 and the area 1.8 times
its 400,000 um2. It lies within the 1.5 times the specification's 76,000 that a synthesized netlist may hold.

The starting utilization is taken as ``initialize_floorplan`` takes it: synthesized cell area plus macro area
over core area. The nine macros cover 1,966,868 um2, so at 46%::

    core = (724,363 + 1,966,868) / 0.46 = 5,850,590 um2

A core twice as wide as it is tall, on whole rows (2.72 um) and sites (0.46 um), is 3,419.64 x 1,710.88 um
(629 rows of 7,434 sites). The die adds a margin of 10.12 um east and west and 10.88 um north and south, so
that the pins of the macros' unused port along the north and south edges can be reached, and is
3,439.88 x 1,732.64 um. ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk`` carry these figures, and the
outline is fixed with them at RTL freeze.

Macro rows
~~~~~~~~~~

Each macro has port 0, which we use, with its data pins along one edge and its address and control pins
(``addr0``, ``csb0``, ``web0``, ``clk0``) on the adjacent west edge, 40 to 185 um from that corner. Port 1
is unused (``csb1`` high) and has its pins on the opposite edges. The orientation of each macro turns its
data pins to the spine and its control pins to a channel.

.. list-table:: Macro placement (``flow/scripts/macro_place.tcl``)
   :header-rows: 1

   * - Row, west to east
     - Instance
     - Macro
     - Orientation
     - Control pins face
   * - north
     - ``u_cbuf0``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - MY
     - channel to ``u_tbuf0``
   * - north
     - ``u_tbuf0``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - R0
     - channel to ``u_cbuf0``
   * - north
     - ``u_dict0``, ``u_dict1``, ``u_dict2``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - R0
     - channel to the west neighbour
   * - south
     - ``u_cbuf1``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - R180
     - channel to ``u_tbuf1``
   * - south
     - ``u_tbuf1``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - MX
     - channel to ``u_cbuf1``
   * - south
     - ``u_dict3``, ``u_dict4``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - MX
     - pin window, channel to ``u_dict3``

The north row is flush with the core's north edge and the south row with its south edge, since rows under
14 um tall get no tap. The end macros stand 17.48 um (38 sites) in from the west and east core edges, so that
port 1's tied pins there can be reached and the strip between gets rows with taps. Those rows are 9.2 um
long after the halo, too short for ``tapcell``'s pattern, so the tap script gives each of them a tap at its
west end (650 rows). Without it the tie cells placed there for port 1 lay up to 17 um from a tap. The north row's four
channels share the remaining width equally, 214.0 um each. In the south row the two channels take whatever
leaves a pin window of 900 um between ``u_tbuf1`` and ``u_dict3``, which is 205.6 um each. The spine between
the rows is 818 um tall at its narrowest, between ``u_dict0`` to ``u_dict2`` and ``u_dict3``, ``u_dict4``.

The script finds each macro by its master name and its wrapper's instance name (``u_dict1/*``), places it
with ``place_macro`` and sets it ``FIRM``. It stops if a macro is missing or doubled, or if a channel would be
narrower than 60 um.

Keep-outs
^^^^^^^^^

Every macro has a halo of 8 um (``MACRO_HALO``). The tap step cuts the rows by it and a placement blockage
covers it, so no cell stands against a macro's pins. Each channel mouth, the 50 um of a channel next to the
spine, has a soft blockage. The global placer leaves it free for the wires that turn there, while repair
buffers may still use it. Logic packed into the mouths is what overflows global routing first in a
floorplan of this kind. The pin window is left open for the APB logic above it.

Placement follows the data: intake at the west mouth, the moment accumulator between the contour buffers,
the tile reader between the tile buffers, the matcher under the dictionary and the formatter at the east
mouth. The lane cluster in the middle of the spine and the SRAM read-data registers are placed by script
(below).

High-fanout data nets get buffer trees by location before the repair of slew and capacitance. Left to
``repair_design``, the bit sampler's load enable for its 1,512 centre flops became a chain of 60 buffers,
12 ns long, and the reset from ``u_rst_clk`` a chain of 15. With a buf_4 for every 32 nearby loads and a
buf_8 above every 16 of those, the worst slack at placement went from -3.9 ns to -0.7 ns.

Lane cluster
~~~~~~~~~~~~

Every operand A leaves its lane's register-file read mux, crosses ``u_exchange`` and enters a lane's
``factor_a`` register in the cycle that reads it. In run D, global placement spread the four lanes over
2.5 mm of the spine, and the worst placed path at 11.851 ns (lane 1's ``uinst[47]`` to its own
``factor_a[8]``, slack -0.545 ns) spent 5.5 ns of the cycle in 20 wire repeaters. The lanes therefore sit
2x2 in the middle of the spine around the exchange, the sequencer west of them and the reciprocal unit
east, and the length of that route is budgeted here and checked on every placement.

Route budget
^^^^^^^^^^^^

The logic of the path is taken from run D's placed timing report at 11.851 ns (``make place-report``,
ss_100C_1v60, estimated parasitics). Everything that is not a wire repeater counts as logic, the buffer
trees that fan the read select out to the register file included.

.. list-table:: The read path's logic at ss, run D placed (RTL 5639f20)
   :header-rows: 1

   * - Part
     - Cells
     - Delay (ns)
   * - clock to Q of the lane's ``uinst`` copy
     - sdfrbp_2
     - 0.775
   * - read select fan-out
     - two buffer trees, an inverter, two load buffers
     - 2.621
   * - register-file read mux
     - o21ai, o221ai, a31oi, a32oi
     - 1.391
   * - exchange multiplexer
     - inv, nand2, nand3, nand2
     - 0.745
   * - operand path into ``factor_a``
     - inv, o22ai
     - 0.508
   * - setup of ``factor_a``
     - sdfxtp_4
     - 0.478
   * - setup uncertainty
     -
     - 0.371
   * - total
     -
     - 6.889

That leaves 11.851 - 6.889 = 4.962 ns for repeated wire. The wire delay per mm is a measured figure, from
the 14 buf_6 repeaters of the same report on the way to the exchange and back. Each takes 0.245 to 0.268 ns
(0.254 on average) and drives 23 to 33 fF, of which 4.6 fF is the next repeater's input, so each drives
about 23 fF of wire. Placement estimates signal wires on met1 at 0.172 fF/um (the platform's wire RC), so a
stage covers about 135 um, which is 1.88 ns/mm. Routed on met2 (0.136 fF/um) a stage would reach 171 um,
and on met3 (0.215 fF/um) 108 um, that is 1.5 to 2.4 ns/mm, so the met1 estimate lies between the two. The
period then allows 4.962 / 1.88 = 2.65 mm of wire on the whole path, and we hold the route to 2.5 mm, which
leaves about 0.28 ns for routing detours.

``make check-floorplan`` measures the route on the placed database as twice the largest Manhattan distance
from a lane's cell centroid to the exchange's, plus half of the largest lane's span (the width plus the
height of the box that holds the middle 90% of its cells, halved) for the way from a register inside the
lane to its read mux. The global placement of current main without the cluster (run E0, 69668e8) measures
3.08 mm on this rule, with lane 1's centroid 1.03 mm from the exchange. The placement of f062392 on the
same floorplan measures 1.99 mm (lane 1's centroid 684 um from the exchange's, lane spans of 1.24 mm).

Placing the cluster
^^^^^^^^^^^^^^^^^^^

``flow/scripts/lane_cluster.tcl`` runs after the second global placement. It sizes a box for each lane, the
exchange, the sequencer and the reciprocal unit from its cells' area, padded as global placement pads them,
at 0.45 of the box, so that the placer has little left to spread below its density of 0.6. The lanes share
the rows of the spine between the SRAM capture rows (below), with a gap of at least 100 um between them in
each direction, and the exchange takes the crossing of the two gaps. The sequencer and the reciprocal unit
get the spine's full height, 40 um west and east of the lanes. Each unit's cells are then drawn into its box
in the arrangement that global placement gave them, every lane mirrored so that its cells on the exchange's
nets face the centre. Any other cell in a box is moved just outside it, and global placement runs again from
there, without a new initial placement and with a starting density penalty of 0.05 (the default is 0.00008).
With the default penalty the placer first pulled everything together and then spread it out anew, which
undid the cluster.

For that placement alone a partial blockage of 600 x 500 um at a maximum density of 50% lies over the
crossing of the gaps. Without it (run F) the placer drew the lanes in over the gaps and packed the
crossing as densely as anywhere else, while every lane-exchange net, ``in_data`` and the reciprocal
results cross there, and global routing overflowed on 316 gcells within that box. With it (run G) the
crossing had no overflow left. The global placer blocks that share of the sites under the blockage with
dummy cells; the blockage is removed before legalization, which would read it as a hard one. An optional
strip along the south row's tops west of the lanes (``SOUTH_EDGE_HEIGHT``, off by default) is on trial to
keep the microcode ROM off ``u_cbuf1``'s top edge, where the remaining overflow lies
(``runs/route_fifth.rst``).

.. list-table:: Cluster boxes on the frozen outline (lane_cluster.tcl log of the placement of f062392, synthesis of run E0)
   :header-rows: 1

   * - Unit
     - Box (um)
     - Size (um)
   * - lanes 0 and 1 (north), 2 and 3 (south)
     - x 859.7 to 1653.7 and 1786.2 to 2580.1, y 473.3 to 816.0 and 916.6 to 1259.4
     - 794.0 x 342.7 each
   * - ``u_exchange``
     - x 1653.7 to 1786.2, y 816.0 to 916.6
     - 132.5 x 100.6
   * - ``u_sequencer`` (microcode ROM at four times its area)
     - x 489.9 to 819.7, y 473.3 to 1259.4
     - 329.8 x 786.1
   * - ``u_recip``
     - x 2620.2 to 2932.5, y 473.3 to 1259.4
     - 312.3 x 786.1

The boxes are not fences. We first set them as placement regions before global placement, and the placer's
top level did not converge: its overflow stayed at 0.3 for 1,000 iterations while the wire length grew
twentyfold. A fence would also keep every repair and clock buffer, which joins no group, out of the lanes,
and legalisation moves such cells up to 135 um. So the cells may leave their box in the second global
placement, and the route check on the placed design is what holds the plan.

SRAM read data
^^^^^^^^^^^^^^

Each wrapper registers ``dout0`` at the rising edge after a read, through a hold mux that synthesis builds
of one or two gates (a mux2, or a nand2 into a nand2). In run D global placement pulled those registers to
their readers, and two read-data nets broke the macro's output limit of 27.56 fF (``u_dict3`` ``dout0[4]``
at 35 fF, ``u_cbuf0`` ``dout0[11]`` at 29 fF). ``flow/scripts/sram_capture.tcl`` finds, for every
``dout0`` bit, the gates and the register behind it inside the wrapper (444 cells for 148 bits, since the
contour buffers leave ``dout0[22]`` to ``[31]`` unread) and sets them on the first row beyond the macro's
halo at the pin's x. They are held there (FIRM) through both global placements and freed before repair,
so that legalisation spreads each group along its row.

``make check-floorplan`` requires every cell that a ``dout0`` pin drives to lie within 50 um of the pin
(Manhattan, pin centre to cell centre) and the register behind it within 100 um. At the estimated
0.172 fF/um, 50 um of wire and two gate inputs of about 2 fF are under 13 fF, half the limit.

Pins
~~~~

.. list-table:: Pin windows (``flow/scripts/pin_place.tcl``)
   :header-rows: 1

   * - Ports
     - Edge
     - Window
     - Layer
   * - ``s_cnt_*``, ``s_tile_*``
     - west
     - the spine's mouth, from 20 um above ``u_cbuf1`` to 20 um below ``u_cbuf0``
     - met3
   * - ``m_pose_*``
     - east
     - the spine's mouth, from 20 um above ``u_dict4`` to 20 um below ``u_dict2``
     - met3
   * - ``clk``
     - south
     - the centre of the pin window, within 1 um
     - met2
   * - ``rst_n``
     - south
     - 4 to 10 um east of ``clk``
     - met2
   * - APB (``p*``), ``scan_*``
     - south
     - the pin window, 20 um clear of ``u_tbuf1`` and ``u_dict3``
     - met2

The windows are set before the flow's pin placement, which orders the pins within them.

Power grid
~~~~~~~~~~

.. list-table:: Grid (``flow/scripts/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Extent
   * - met1
     - east-west
     - 0.48
     - rails on every row
     - standard-cell rows
   * - met4
     - north-south
     - 1.6
     - 27.14
     - over the cell area, cut at the macro halos
   * - met5
     - east-west
     - 3.2
     - 54.4
     - the whole block, over the macros, die edge to die edge

The supply nets are ``VPWR`` and ``VGND``. The cells' ``VPWR``, ``VPB`` and the SRAMs' ``vccd1`` join
``VPWR``, and ``VGND``, ``VNB`` and ``vssd1`` join ``VGND``. Each SRAM has a met3 and met4 ring, and its
met4 sides are joined by via4 to every met5 strap that crosses the macro (seven or eight of each net). The
met5 straps are the block's supply pins. They end on the west and east die edges, where the chip grid
continues them.

The met5 pitch comes from the drop budget. With each strap fed from both ends, a strap carrying a uniform
load current I over its length L drops I R / 8 at its middle. Every strap of one net collects the current of
a band 54.4 um tall, so for the whole block at current I_total::

    drop = I_total x (54.4 / 1,711) x 0.0285 ohm/sq x (3,440 / 3.2) / 8

At 100 mA for the block, the SRAMs' 36 mW included, this is 12 mV, or 0.7% of 1.8 V. That leaves more than
2% of the 3% limit for met4, met1 and the vias, and room for the block to draw twice that current. The flow
checks after the grid is built that every supply pin is on its net and both grids are connected
(``flow/scripts/check_supplies.tcl``).

Clocking
~~~~~~~~

``clk`` enters at the centre of the pin window and drives about 11,000 registers, the three clock gates
(``u_cg_lanes``, ``u_cg_mom``, ``u_cg_match``) and the nine SRAMs. One tree serves it all. The SRAM clock pins
are balanced with the registers that face them, not put on an early macro tree, because every read is
registered at once beside the macro. ``pclk`` enters beside it and gets its own small tree over the APB logic,
about 300 registers. In scan shift both clocks carry the tester's 25 MHz clock. The chains never cross a
clock domain, so no lockup latch is needed.

Scan
~~~~

All flops but the synchronizers become scan flops after the floorplan (``flow/scripts/scan_replace.tcl``).
The synchronizers are the flops inside the ``sync_2ff`` and ``reset_sync`` wrappers. Synthesis keeps each
wrapper as a module named after its instance path, so the script reads their places from the netlist and
keeps ``scan_replace`` off them. After the first global placement, ``flow/scripts/scan_stitch.tcl`` stitches
nine chains by location. Chains 0 to 7 take the ``clk`` flops in eight vertical strips, west to east, so
that their lengths differ by one flop at most. Chain 8 takes the ``pclk`` flops. Each chain snakes through its
strip in bands 20 um tall, and ``scan_out[i]`` moves from its tie cell to the chain's last flop. ``scan_en``
reaches the 11,300 scan enables through a tree that the same script builds: a buf_4 for every 40 flops along a
chain, and a buf_8 for each chain above those. Left as one bare net, it kept the placer's buffering busy for
longer than the whole placement.

Constraints
~~~~~~~~~~~

The constraints are written by mode and read in this order: clocks, case analysis, drivers and loads, port
budgets, exceptions.

.. list-table:: SDC files
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/ersa_fpe_func.sdc``
     - sign-off, mode ``func``: ``scan_en`` and ``scan_mode`` held at 0
   * - ``constraints/ersa_fpe_shift.sdc``
     - sign-off, mode ``shift``: ``scan_en`` and ``scan_mode`` held at 1, both clocks at 40 ns
   * - ``constraints/ersa_fpe_flow.sdc``
     - placement, tree and repair: functional clocks with ``scan_en`` and ``scan_mode`` free, so that the
       tools also see the shift paths and repair their hold
   * - ``constraints/ersa_fpe_clocks.sdc``
     - clocks, uncertainty, derates, slew limit (shared)
   * - ``constraints/ersa_fpe_ports.sdc``
     - drivers, loads and port budgets by interface (shared)
   * - ``constraints/ersa_fpe_paths.sdc``
     - clock crossings and asynchronous resets (shared)

``func.sdc`` and ``flow.sdc`` take the ``clk`` period from ``PERIOD``, a Tcl or environment variable, and
otherwise use 12.345 ns. The 84.375 MHz revision reads the same files with ``PERIOD`` at 11.851. Its setup
uncertainty stays at 0.371 ns.

Clocks and margins
^^^^^^^^^^^^^^^^^^

.. list-table:: Clocks
   :header-rows: 1

   * - Mode
     - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - func
     - ``clk``
     - 12.345 (11.851 in the revision)
     - 0.371
     - 0.05
   * - func
     - ``pclk``
     - 20.0
     - 0.600
     - 0.05
   * - shift
     - ``clk``, ``pclk``
     - 40.0
     - 1.200
     - 0.05

Setup uncertainty is 3% of each clock's period in its own mode. Every cell and net delay is derated by 5%,
early and late. The SRAMs have only a typical view, so their cell delays are derated by 10%
(``set_timing_derate -cell_delay`` on the three lib cells).

The SRAM Liberty limits the slew on ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns, the last point of its
tables, which no cell can drive. The flow reads a run-time copy of each Liberty file without that limit
(``flow/scripts/sram_views.py``, which also gives every SRAM input an antenna gate area of 0.06 um2 in a copy
of the LEF), and the SDC sets a limit of 0.5 ns on the whole design, the same as the macro's limit on its other
inputs. Sign-off lists these pins as macro pins held to the SDC's limit.

Port budgets
^^^^^^^^^^^^

Every budget counts from the mean clock arrival at the block's registers (``at_mean_arrival`` from the
sign-off tools' ``sdc.tcl``). Before the clock tree is built that is the ideal clock edge. Minimum delays are
0, so each clocked port keeps its hold check.

.. list-table:: Port budgets outside the block, maximum delay
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Inputs
     - Outputs
     - Driver, load
   * - contour and tile streams
     - ``s_cnt_*``, ``s_tile_*``
     - ``clk``
     - 40% (4.938 ns)
     - 40% (4.938 ns)
     - buf_2, 10 fF
   * - pose stream
     - ``m_pose_*``
     - ``clk``
     - 50% (6.173 ns)
     - 50% (6.173 ns)
     - buf_2, 25 fF
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 45% (9.0 ns)
     - 45% (9.0 ns)
     - buf_2, 20 fF
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40%
     - 50%
     - buf_2, 20 fF
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 40%
     - 50%
     - buf_2, 20 fF
   * - scan control
     - ``scan_en``, ``scan_mode``
     - ``clk`` and ``pclk``
     - 40%
     -
     - buf_2
   * - clocks
     - ``clk``, ``pclk``
     -
     -
     -
     - clkbuf_8
   * - resets
     - ``rst_n``, ``presetn``
     -
     - asynchronous
     -
     - buf_4

The one path from an input to an output, ``s_cnt_tlast`` to ``s_cnt_tready``, is left with 20% of the period
inside the block: 2.469 ns less 0.371 ns of uncertainty at 81 MHz, and 1.999 ns at 84.375 MHz.

Exceptions
^^^^^^^^^^

.. list-table:: Exceptions, each with its reason above it in the SDC
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode`` (func)
     - scan is off in functional operation
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode`` (shift)
     - shift holds both high; ``scan_mode`` holds the resets released and the clock gates open
   * - ``set_max_delay`` one ``clk`` period ``-ignore_clock_latency``, ``clk`` to ``pclk`` and ``pclk`` to ``clk``
     - the clocks are asynchronous, and every path between them ends on a two-flop synchronizer or on data
       that a synchronized handshake holds stable; one ``clk`` period keeps the skew across a held bus
       below one sampling period of either side
   * - ``set_false_path -hold`` between ``clk`` and ``pclk``, both ways
     - asynchronous clocks have no hold relation
   * - ``set_max_delay`` one ``clk`` period from ``rst_n``, one ``pclk`` period from ``presetn``
     - the resets are asserted asynchronously and reach only their synchronizers' clear pins, which they
       must reach within one cycle of their clock for the minimum reset length to hold
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - an asynchronous input has no hold relation to any clock

Flow
~~~~

``make synth``, ``make floorplan`` and ``make place`` run OpenROAD-flow-scripts with ``flow/config.mk``. The
results go to ``build/flow/results/sky130hd/ersa_fpe/base``, one database for each step.

.. list-table:: Flow settings by stage
   :header-rows: 1

   * - Stage
     - Settings
   * - synthesis
     - SystemVerilog through ``read_slang``, modules kept apart (``SYNTH_HIERARCHICAL``), ABC's area script,
       no adder map, no ABC pass inside ``synth``; ROMs up to 64 kbit mapped to logic
   * - corners
     - ``slow`` (ss_100C_1v60) and ``fast`` (ff_n40C_1v95), each with the SRAMs' typical view
   * - floorplan
     - outline as above; checks of the flow SDC; scan flops; macros; taps; grid; supply check
   * - placement
     - SRAM capture cells beside the data pins, global placement, scan stitching, pin windows, global
       placement, the lane cluster drawn and placed again (section Lane cluster), buffer trees by location on the
       data nets of 100 loads or more (``fanout_trees.tcl``), repair of slew and capacitance,
       setup repair at both corners (0.5 ns margin, worst fifth of the failing endpoints, chains of four
       or more ``rebuffer`` cells taken out again, since one chain of 51 cost 11 ns), detailed
       placement. Global placement aims at a density of 0.6 and is neither timing- nor routability-driven:
       its timing mode's own buffering ran for over 20 minutes at this size without finishing, and its
       routability mode oscillated for 3,000 iterations at an estimated congestion of 1.25. Instead every
       cell is padded by one site on each side in global placement, which spreads the small gates of the
       microcode ROM and the operand windows, where the congestion estimate overflowed, and hardly moves
       the flops.
   * - clock tree
     - own tree script (section Clock tree), constraints read again against the built tree, setup and
       hold repair at both corners
   * - routing
     - global routing with capacity kept back per layer (``global_route.tcl``), run by
       ``global_route_step.tcl`` past any overflow left after 30 rounds, detailed routing of at most 20
       rounds, filler cells, GDS. Repair with routed parasitics and antenna diodes belong to the ECO stage,
       which is not written yet.
   * - routing layers
     - signals on met1 to met4, clocks on met3 and met4; met5 carries the grid alone

The flow stops on any of these:

* an object that the flow SDC names and that matches nothing, or an endpoint that ``check_setup`` finds
  unconstrained or unclocked (``flow/scripts/check_constraints.tcl``, after the floorplan);
* a macro that is missing, doubled or left with a channel under 60 um (``macro_place.tcl``);
* a supply pin off its net, or a grid that ``check_power_grid`` finds broken (``check_supplies.tcl``).

``make check-floorplan`` holds the placed design and the flow settings to this plan: outline and aspect,
starting utilization, every macro's orientation, position and pin sides, channels, end gaps, the pin window,
halos and mouth blockages, pin sides and the clock pin, the lane route and the SRAM capture cells, routing
layers, supply connections and straps, scan flops and chains. It prints each check and exits 1 on any miss.
``make check-floorplan-broken`` runs it on a hand-edited copy of the placed design, with ``u_dict1``
mirrored, lane 1's cells moved to (300, 900) um and a config that lets signals onto met5, and passes only
if the check fails on each (the mirrored macro also leaves its capture cells behind).
