Ersa-FPE integration notes
==========================

``ersa_fpe`` is a hard block of 3,439.88 x 1,732.64 um in sky130hd, delivered in two revisions from one
netlist function: the base at 81 MHz (``clk`` 12.345 ns) and the timing ECO at 84.375 MHz (11.851 ns).
It sits between the contour tracer, which abuts its west edge, and the DMA bridge east of it. This note
gives what the chip needs to place and connect it. Function, registers and the pose record are in the
interface document (Ersa-FPE interface), and the derivations behind the figures below in the
specification (Ersa-FPE specification). Figures marked run P come from the base's final database (RTL of
9d8de09, after the routed repair stage), and the 84.375 MHz revision comes from the ECO rounds of ``make
eco84`` on that database. The Known misses below say what of either is not signed off.

Views
-----

``make views`` writes the hand-off views of one revision under ``build/views/repaired`` (the base), and with
``VIEW_VARIANT=eco84`` those of the ECO revision under ``build/views/eco84``. None of them is committed.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - ``ersa_fpe.gds``
     - with the SRAMs' own GDS merged in and no metal density fill. The chip fills the block's area, and both
       revisions' timing is judged at sign-off without fill
   * - abstract
     - ``ersa_fpe.lef``
     - every layer the block uses, met1 to met5, blocked over the whole block; signal pins on met2 and
       met3, supply pins on met5
   * - timing models
     - ``ersa_fpe_ss_100C_1v60.lib``, ``ersa_fpe_tt_025C_1v80.lib``, ``ersa_fpe_ff_n40C_1v95.lib``
     - each written in a session with only its own corner loaded; estimates on every arc that passes an
       SRAM (below)
   * - parasitics
     - ``ersa_fpe_ss_100C_1v60.spef``, ``..._tt_025C_1v80.spef``, ``..._ff_n40C_1v95.spef``
     - extracted with the kit's max, nominal and min rules and its via resistances
   * - gate netlist
     - ``ersa_fpe.v``
     - without fill, decap and tap cells
   * - constraints
     - ``ersa_fpe_func_ss_100C_1v60.sdc``, ``ersa_fpe_shift_ss_100C_1v60.sdc``, and the same two for
       ``tt_025C_1v80`` and ``ff_n40C_1v95``
     - one for each mode and corner, against the built clock tree, each written from that corner's
       Liberty and SPEF (below)

Each port delay in the constraints names a register clock pin as its ``-reference_pin``, the register
whose clock arrival lies nearest the clock's mean arrival. The extracted wires move those arrivals and can
change which register that is, so the register is chosen separately at each corner, in a session that
has read only that corner's Liberty and SPEF before the constraints, as sign-off does. The Liberty is the
kit's ``sky130_fd_sc_hd`` library at that corner together with the SRAMs' typical view, and the SPEF is the
block's own file of that corner from the table. An SDC is therefore read with the gate netlist and the
SPEF and Liberty of its own corner, for example ``ersa_fpe_func_ss_100C_1v60.sdc`` with
``ersa_fpe_ss_100C_1v60.spef`` and ``sky130_fd_sc_hd__ss_100C_1v60.lib``, and not at another corner.
``make views-compare`` compares each SDC's port delays with those that the revision's sign-off run timed
at the same mode and corner. For run P's base all 480 are equal at each of the six, reference pins
included, and so are those of its ECO revision against sign-off's timing group on that revision; the clk ports count from a lane register at ss, a sampler register at tt and a formatter
register at ff.

Pins
----

Every signal pin is placed in one of three windows, chosen so that the data crosses the block once from
west to east. The flow orders the pins within each window.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Window
     - Layer
   * - ``s_cnt_*``, ``s_tile_*`` (70 pins)
     - west
     - the spine's mouth, from 20 um above ``u_cbuf1`` to 20 um below ``u_cbuf0``
     - met3
   * - ``m_pose_*`` (67 pins)
     - east
     - the spine's mouth, from 20 um above ``u_dict4`` to 20 um below ``u_dict2``
     - met3
   * - ``clk``
     - south
     - the centre of the 900 um pin window between ``u_tbuf1`` and ``u_dict3``, within 1 um
     - met2
   * - ``rst_n``
     - south
     - 4 to 10 um east of ``clk``
     - met2
   * - APB (``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``), ``scan_en``, ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - the pin window, 20 um clear of ``u_tbuf1`` and ``u_dict3``
     - met2

The north edge has no pins. The SRAMs' unused second ports face the north and south core edges, 10.88 um
from the die edge, and are tied inside the block.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Base
     - ECO revision
     - Scan shift
     - Insertion delay at ss, run P
   * - ``clk``
     - 12.345 ns
     - 11.851 ns
     - 40 ns
     - 5.76 to 6.48 ns, mean 6.11 ns over 12,631 sinks
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 20 ns
     - 40 ns
     - not reported

The port budgets below count from the mean arrival of each clock at the block's registers, so the chip
must launch and capture at the ports with the block's insertion delay taken into account, from its
timing models. Both resets are active low, asserted asynchronously and released inside the block through
two-flop synchronizers. ``rst_n`` must stay low for at least 2 ``clk`` periods and ``presetn`` for at least
3 ``pclk`` periods and 4 ``clk`` periods, with both clocks running. In scan shift, ``scan_en`` and
``scan_mode`` are high, the tester drives ``clk`` and ``pclk`` at 25 MHz, and nine chains run from
``scan_in[k]`` to ``scan_out[k]``, chains 0 to 7 on ``clk`` and chain 8 on ``pclk``. In functional
operation both are held low.

Port budgets and loads
----------------------

Each budget is the share of the period that the chip may spend outside the block, as a maximum input or
output delay. Minimum delays are 0, so every port keeps its hold check.

.. list-table:: Port budgets (maximum delay outside the block)
   :header-rows: 1

   * - Ports
     - Clock
     - Inputs, base / ECO
     - Outputs, base / ECO
     - Driver assumed
     - Load assumed
   * - ``s_cnt_*``, ``s_tile_*``
     - ``clk``
     - 40%, 4.938 / 4.740 ns
     - 40%, 4.938 / 4.740 ns
     - buf_2
     - 10 fF
   * - ``m_pose_*``
     - ``clk``
     - 50%, 6.173 / 5.926 ns
     - 50%, 6.173 / 5.926 ns
     - buf_2
     - 25 fF
   * - APB
     - ``pclk``
     - 45%, 9.0 ns
     - 45%, 9.0 ns
     - buf_2
     - 20 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 40%
     - 50%
     - buf_2
     - 20 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 40%
     - 50%
     - buf_2
     - 20 fF
   * - ``clk``, ``pclk``
     -
     -
     -
     - clkbuf_8
     -
   * - ``rst_n``, ``presetn``
     -
     - asynchronous, within one period of their own clock
     -
     - buf_4
     -

One path runs from an input to an output: ``s_cnt_tlast`` gates ``s_cnt_tready`` through one gate at the
west mouth, with 20% of the period inside the block. The tracer must therefore not spend more than its
40% on either side of that loop. ``m_pose_tready`` drives the block's output register directly.
Every other input is registered at once and every other output comes from a flip-flop. Ports switch with
a slew of at most 0.5 ns.

Supply
------

The supply nets are ``VPWR`` (1.8 V) and ``VGND``. The block's supply pins are its met5 straps, 3.2 um wide,
running east-west over the whole block, the SRAMs included, from the west die edge to the east die edge.
Each net has 31 straps at a pitch of 54.4 um, the two nets alternating every 27.2 um.

.. list-table:: met5 straps
   :header-rows: 1

   * - Net
     - First strap, centre y (um)
     - Last strap, centre y (um)
     - Pitch (um)
   * - ``VPWR``
     - 1,697.28
     - 65.28
     - 54.4
   * - ``VGND``
     - 1,670.08
     - 38.08
     - 54.4

The chip grid must feed every strap at both of its ends, at x = 1.6 um and x = 3,438.28 um, where it
continues them. These 124 points are the feed points of the block's IR-drop check
(``signoff/power_sources.toml``). The block takes the whole 3% per rail of static drop from those points
inward, and measured 0.60% (10.9 mV) per rail at 177.5 mW on the workload (run P's base). The chip grid's drop up to the
strap ends adds to that and is the chip's to budget.

Routing over the block
----------------------

Signals use met1 to met4 and met5 carries only the grid, so no layer is free over the block. The only room
left is east-west on met5, in the 24.0 um between neighbouring straps. The abstract of ``make views``
blocks met5 as a whole, so a chip that wants those gaps needs an abstract of the straps' own shapes.

Estimates
---------

The SRAMs have a typical view only. Every figure that rests on them is therefore an estimate: any timing
through an SRAM at ss and ff (sign-off derates their delays by 10% instead), the ss and ff timing models
on every arc that passes an SRAM, the block's power (each SRAM taken at 4 mW when active) and the IR drop
built on that power.

Known misses
------------

The base comes from run P (``runs/runP.rst``): the mended RTL of 9d8de09, laid out from synthesis, with
the routed repair stage of b07d0c7. Its figures are those of its whole sign-off run (the README gives the
commit, and the run record its lines). The 84.375 MHz revision of this base is built by its ECO rounds
(``make eco84``), but it has not been through the whole sign-off: its figures below come from
sign-off's timing group alone, run on its final database. Release 1.0 (4f33e78) remains the delivered
release, from the microprogram before the mend. Run P's databases are no longer in the build folder, and
run R (``runs/runR.rst``), which builds them again from synthesis, has not finished either revision, so
no final database of the mended RTL is on hand; views for hand-off come from a final database once it is
signed off.

.. list-table:: Open items, run P's base and its ECO revision
   :header-rows: 1

   * - Item
     - Base, 81 MHz (sign-off)
     - ECO revision, 84.375 MHz (sign-off's timing group)
   * - setup in ``func`` at ss
     - met, +0.2045 ns at 12.345 ns
     - met, +0.0322 ns at 11.851 ns (rounds 1 to 3; round 3 is useful skew)
   * - hold, every corner
     - met, +0.0499 ns at ff, +0.0972 ns at tt
     - met, +0.0498 ns at ff, +0.0969 ns at tt
   * - slew
     - 107 pins over 0.5 ns at ss, 14 at tt and 5 at ff (worst ``u_sequencer/u_rom/_6932_/A1``, 1.511 ns),
       among them the APB outputs ``prdata[16]`` (0.530 ns), ``prdata[20]`` (0.512 ns) and ``prdata[15]``
       (0.510 ns) at ss with the 20 fF load of the port budget
     - 58 pins over 0.5 ns at ss, 14 at tt (worst ``u_sequencer/u_rom/_6971_/B``, 1.033 ns)
   * - clock skew, the block's own limits
     - 0.717 ns at ss, 0.327 ns at ff against 0.30 and 0.15 ns; seven SRAMs 0.10 to 0.20 ns off their
       registers at ss
     - not measured
   * - sign-off verdict
     - SIGNOFF OPEN: 28 classes pass, electrical open
     - whole sign-off not run; the timing group passes but for electrical

The edges of ``prdata[16]``, ``prdata[20]`` and ``prdata[15]`` exceed 0.5 ns at ss by up to 30 ps with
the 20 fF load of the port budget. A chip-level buffer beside those pins, or a smaller load, keeps the
chip's own inputs within their limits.
