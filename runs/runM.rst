Run M: repeaters at the ports, useful skew and clock splits
===========================================================

Run M starts from run L's databases (``runs/rebuild_runL.rst``): the base flow of 4217355 and the first pass
of the routed repair stage (``5_2_route_first.odb`` of the variant ``repaired``) are run L's. It rebuilds the
stage's second pass with a new buffering step, runs the ECO rounds again on that base with a third round of
useful skew, and tries clock-net splits in a fourth.

Probes of run L's sign-off
--------------------------

The slew pins of run L's two sign-off runs, read from their reports and from the databases (OpenROAD on
``6_final.odb`` with sign-off's SPEF at ss):

- The APB outputs (``prdata``, ``pready``, ``pslverr``, 14 pins, up to 0.771 ns at ss on the base). Their
  drivers, the ``output*`` buffers (buf_16), stand about 1.2 mm from the pins on the bottom edge. Run L's
  round 2 put one buf_8 halfway, at about (2,540, 480) um. The pins still read 0.51 to 0.57 ns at ss over the
  0.8 mm from that buffer to the edge, with their 20 fF port load.
- ``u_sequencer/slew_buffer_4021199/A`` (1.564 ns, the ECO revision's worst, with 145.8 fF on
  ``u_sequencer/_5809_/Y``). Round 2 buffered the net ``u_sequencer/_2242_`` (a21oi_4 to one buf_4, 127 um)
  halfway, 61 um from the driver. In the base the net's wire spans x 437 to 558 um and y 817 to 825 um. After
  round 2 the driver's part spans x 396 to 498 um and y 753 to 984 um: the router took it round a 230 um
  detour.
- Three data pins of the base (``g_lane[2].u_lane/_07844_/Y`` 0.586 ns, ``u_sequencer/u_rom/_6151_/Y``
  0.570, ``u_moment/_22163_/Y`` 0.503). Each is a small driver (nand4_2, o21ai_0, a21oi_1) that the slew
  pass never resized. The pass resized its load (``_07845_`` nor2_4 to nor2_8, ``_22164_`` to a21oi_4). In
  the pass's own timing the nand4_2 then read 0.440 ns (load 22.4 fF), under the 0.45 ns target. Legalizing
  the larger nor2_8, with every unchanged cell locked, moved it from (1,731, 551) to (1,726, 589) um. The
  routed net then carried 33 fF, and sign-off read 0.586 ns.
- The clock nets (29 pins with their diodes): ``clknet_2_2_0_pclk`` (a clkbuf_16 driving 15 leaf buffers,
  a dummy load and diodes, 0.56 to 0.59 ns), the clk_lanes root (a clkbuf_16 driving two buffers and five
  diodes over a long wire, 0.55 to 0.59 ns) and the clk_regs root (0.50 ns). In each the driver's own output
  slew is close to the far pins' slew, so the load, not the wire's resistance, sets it.

The repair stage's second pass (base)
-------------------------------------

``flow/scripts/repair_slew.tcl`` at 78377ec. Output ports over the target get a buf_8 at the port and repeaters
at most 450 um apart back to the driver. Other nets get repeaters at most 450 um apart to the far loads
(one halfway up to 900 um, as before). Nets under 200 um are left, since a buffer there would only take the
driver's slew over to its own input. Resizing may take up to eight steps. It was first tried on run L's
first-pass database without routing (the stage's edit step with a script that stops after the edits):
19 nets, 43 buffers, 12 of them at the ports.

``make eco-second ECO_VARIANT=repaired NUM_CORES=14`` at 78377ec, from run L's ``5_2_route_first.odb``,
29 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Run L (resizing only)
     - Run M
   * - resizing
     - 173 cells in three steps
     - the same 173 cells (the third step found only cells at their largest size)
   * - buffering
     - none (the SPEF setting did not reach the pass)
     - 19 nets, 43 buf_8: 12 output ports (``pready``, ``pslverr``, ten ``prdata``, ``scan_out[7]``), each a
       buffer at the port and 2 repeaters over 1.14 to 1.27 mm, and 7 data nets with one repeater
       (380 to 870 um); 37 nets under 200 um left, 6 clock nets left
   * - routing
     - 4,503 violations to 0
     - 216 cells changed, 585 nets routed, 5,184 violations to 0
   * - antenna rounds
     - 8 nets, then none
     - 7 nets, then none
   * - stage report (12.345 ns, its extraction)
     - setup +0.055, hold -0.068, 50 slew pins
     - setup +0.048, hold -0.067, 42 slew pins

The 40 pins over 0.5 ns at ss on the stage's extraction (OpenROAD on ``6_final.odb`` with
``5_2_route_eco_after.spef``) include none of the ports. They are 29 clock-tree pins and their diodes
(``clknet_2_2_0_pclk``, the clk_lanes and clk_regs roots), the three small drivers above (0.50 to 0.57 ns),
the first repeaters of the ``scan_out[7]`` and ``prdata[10]`` chains (0.541 and 0.514 ns: the driver's first
segment runs round ``u_dict3``), and ``u_sequencer/u_rom/load_slew4074/X`` (0.533 ns).
