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

Sign-off and own checks of the base
-----------------------------------

``signoff run signoff/ersa_fpe.toml --record -j 7`` from a clean checkout of 85d6c11 (the final base above),
41 minutes: **SIGNOFF OPEN**, 27 classes pass and electrical is open on its pending row. Slew is over
0.5 ns at 42 pins at ss (worst ``clkbuf_1_1_0_clk_lanes/A`` 0.588 ns, ``u_sequencer/u_rom/_6151_/Y``
0.574 ns) and at none at tt, where run L had 4. Of the 42, 29 are the clock-tree pins and diodes above.
The other 13 lie on 8 nets: the three small drivers, ``prdata[5]`` and ``prdata[24]`` (0.545 and 0.515 ns;
they read under the 0.45 ns target on the stage's extraction and were not buffered), the first repeaters of
the ``scan_out[7]`` and ``prdata[10]`` chains, and ``u_sequencer/u_rom/load_slew4074``. Setup is +0.045 ns at ss in func and hold +0.0046 ns at ff.
The record was rewritten (``runs/signoff.csv``): cell area 1.19894e6 um2, 170.864 mW, wire length
6.717e6 um.

``make own-checks FLOW_VARIANT=repaired`` at 85d6c11: bench 12 of 12, latency 2,176, reset check,
utilization (54.11% without taps) and scan flush (9 of 9 chains) pass. The clock report fails as before:
skew 0.900 ns at ss and 0.392 ns at ff, and the clock offsets of ``u_cbuf1``, ``u_dict2``, ``u_dict3`` and
``u_tbuf1``.

ECO round 3: useful skew
------------------------

Run L's ECO sign-off left 26 endpoints short, by up to -0.222 ns. They sit behind 11 leaf buffers of the
clk_regs and clk_mom trees. A probe on that sign-off's extraction, per leaf, gave setup into its flops
-0.008 to -0.222 ns. The paths that start at those flops had 3.3 to 8.7 ns of setup to spare. Hold into
them was 0.15 to 0.23 ns at ff, the same in func and shift. The worst path
(``u_sequencer/in_index[0]`` to ``in_data[85]``) is wire-bound. It runs through eleven buf_16 and buf_8
wire repeaters on a select fan-out, and its capture clock arrives 0.46 ns before its launch clock, 0.28 ns
after the reconvergence credit. A later capture leaf moves slack from the paths that leave its flops to the
paths that reach them. ``eco/round3.tcl`` (85d6c11) puts ``clkbuf_1`` cells in front of such leaves, one at
a time (see the specification, Timing ECO).

It was first tried on run L's round-2 database without routing: 12 leaves and 19 buffers (each about
+0.13 ns at ss and +0.05 ns at ff). Stage setup went from -0.219 to +0.019 ns, and hold did not change.

The rounds on run M's base
--------------------------

``make eco84 NUM_CORES=8`` at 85d6c11, from a copy of run M's final base, 84 minutes. Each figure is from
the stage's report on its extraction after routing, at 11.851 ns:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Routing
     - Setup (TNS)
     - Hold (stage)
     - Slew pins
   * - before
     -
     -
     - -0.446 ns (-13.59)
     - -0.067
     - 42
   * - 1
     - 273 cells (repair_design stopped with RSZ-0074 on ``u_sequencer/u_rom/_0016_``, as in runs K and L;
       19 ROM nets routed again)
     - 630 nets to 0; antenna 1 net, then none
     - -0.226 ns (-0.687)
     - -0.067
     - 50
   * - 2
     - 29 drivers resized in two steps; of the 42 nets still over, 36 were shorter than 200 um and 6 were
       clock nets, so none was buffered
     - 96 nets, 926 violations to 0; no antenna net
     - -0.226 ns (-0.688)
     - -0.067
     - 31
   * - 3
     - 10 ``clkbuf_1`` on 9 leaves (``clkbuf_leaf_568_clk_regs`` two, the others one), each kept; the
       edits' timing gave +0.026 ns, hold 0.086 ns at ss
     - 17 nets to 0; antenna 1 net, then none
     - +0.026 ns (0.0)
     - -0.067
     - 31

The stage's hold figure (-0.067 ns) is not sign-off's: on the same databases sign-off read +0.004 ns at ff
(run L's rounds, run M's base). The difference was not traced. ``make eco-share``: 314 of 147,213 instances touched
(0.213%), pass.

ECO rounds 4 and 5: clock splits and hold
-----------------------------------------

After round 3 the ECO revision's 31 slew pins at ss are nearly all on the three clock nets above. Each is
driven by a clkbuf_16, the family's largest, and its load sets its slew. ``eco/round4.tcl`` splits such a
net between its driver and a copy placed beside it, on the driver's input net. The copy takes the loads on
one side of the median along the longer axis of their spread. Both halves then keep their route from the
driver's place, and each sees about half the load.

A first form of the round, tried on run M's final base without routing (1 thread), judged each split on
global-route parasitics of the whole design and took it out again if it lowered the worst hold or added a
hold violator:

.. list-table::
   :header-rows: 1

   * - Net (slew at ss on the extraction)
     - Split, on global routes
     - Hold after it (global routes)
     - Kept
   * - ``clknet_1_1_0_clk`` (0.497 ns)
     - 7 loads to the copy; slew 0.387 to 0.439 ns
     - unchanged
     - no (slew rose)
   * - ``clknet_0_clk_regs`` (0.502 ns)
     - 1 load; 0.495 to 0.165 ns
     - -0.137 ns at ss (45 under 0), -0.066 ns at ff (136)
     - no
   * - ``clknet_6_28__leaf_clk_regs`` (0.495 ns)
     - 6 loads; 0.448 to 0.251 ns; setup -0.077 to -0.165 ns
     - -0.094 ns at ff (46)
     - no
   * - ``clknet_0_clk_mom`` (0.477 ns)
     - 4 loads; 0.434 to 0.266 ns
     - -0.024 ns at ff (45)
     - no
   * - ``clknet_0_clk_lanes`` (0.584 ns)
     - 3 loads; 0.525 to 0.323 ns
     - -0.037 ns at ff (37)
     - no
   * - ``clknet_2_2_0_pclk`` (0.567 ns)
     - 9 loads; 0.585 to 0.439 ns
     - unchanged
     - yes

A split root reaches its whole tree earlier, so the paths from that tree into the others lose hold. The
round therefore keeps any split that lowers the net's slew without costing more than 5 ps of setup. It
splits only nets over sign-off's 0.5 ns on the extraction. Hold is repaired in round 5
(``eco/round5.tcl``), after routing, as round 1 repairs it: on global routes, with the flow's 50 ps margin,
in both modes. The hold repair cannot run in round 4's own session. After the SPEF and the estimates there,
repair_timing stopped with EST-0104 (inconsistent parasitics state).

The rounds on run M's round-3 database, in a copy of the variant folder (``eco84b``), at acc7222's scripts:
``make eco84 ECO_VARIANT=eco84b ECO84_RESUME=round4 NUM_CORES=7``. Round 5's first start was killed while
its router began, with 19 GB in use beside the ECO sign-off of rounds 1 to 3 (out of memory). It was
resumed from its released database (``ECO_STEP=route``) at 14 threads. Its antenna rounds, extraction and
report, the fill, the final database and ``make eco-share`` followed at 14 threads, as the same make steps
that ``make eco84`` runs. The folder then became ``eco84``, which sign-off reads. Rounds 1 to 3 alone stay
in ``eco84_r3``.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Routing
     - Setup (TNS)
     - Hold (stage)
     - Slew pins
   * - 4
     - ``clknet_0_clk_regs`` (1 load to the copy; 0.495 to 0.165 ns on global routes),
       ``clknet_0_clk_lanes`` (3 loads; 0.525 to 0.341 ns), ``clknet_2_2_0_pclk`` (9 loads; 0.585 to
       0.477 ns), each kept; on global routes setup 0.274 to 0.280 ns, hold 0.093 to -0.152 ns at ss (32
       under 0) and -0.022 to -0.092 ns at ff (126 under 0)
     - 9 nets, 198 violations to 0; no antenna net
     - +0.025 ns (0.0)
     - -0.205
     - 4
   * - 5
     - repair_timing -hold: 206 endpoints, 188 hold buffers; on global routes hold -0.146 to +0.050 ns,
       setup 0.173 ns before and after
     - 374 nets, 1,012 violations to 0; antenna 1 net, then none
     - +0.024 ns (0.0)
     - -0.050
     - 4

After round 5, OpenROAD on ``5_2_route_round5.odb`` with the round's extraction reads 2 pins over 0.5 ns at
ss: ``clkbuf_leaf_51_pclk/A`` and its diode, 0.508 ns, on the half of the pclk net that stayed with its
driver. ``make eco-share``: 516 of 147,213 instances touched (0.351%), pass.

Sign-off of the rounds, and the choice
--------------------------------------

Rounds 1 to 3, ``signoff run signoff/ersa_fpe_eco.toml --record -j 7`` from a clean checkout of ba9624d
(database of ``make eco84`` at 85d6c11), 49 minutes: **SIGNOFF OPEN**, 28 classes pass and electrical is open
on its pending row. Setup is +0.023 ns at ss in func. Hold is +0.0019 ns at tt, +0.0023 ns at ff and
+0.082 ns at ss. There are 31 slew pins at ss (worst ``clkbuf_1_1_0_clk_lanes/A`` 0.588 ns,
``clkbuf_leaf_51_pclk/A`` 0.574 ns) and none at tt. Power is 175.9 mW and IR drop 0.59% (10.7 mV). Sign-off
counts 12 cells added, 300 resized and 145 moved (eco_touched_pct 0.310). The configuration's first row was
written to ``runs/signoff.csv``. ``make own-checks FLOW_VARIANT=eco84`` (ee7bd07) passes but for the clock
report: skew 0.902 ns at ss and 0.392 ns at ff, and the same four SRAM offsets.

Rounds 1 to 5, the same command from a clean checkout of 81bac69 (rounds 4 and 5 then under ``eco/``),
-j 9: **SIGNOFF FAIL**.

- Slack failed on hold at tt: -0.011 ns on one endpoint, ``u_sampler/centre[3][77]`` to
  ``g_lane[2].u_lane/emit_data[15]/SCD``, in func and shift. The stage times and repairs hold at ss and ff
  only (the flow's two corners), and round 5 left that scan input short at tt.
- Clocks failed on clk's port skew: 0.510 ns against 0.5 ns, with 9 of 185 port registers over (earliest
  ``u_contour_intake/gap[4]`` at 4.061 ns against a mean of 4.571). The split clk_regs root clocks those
  registers earlier.
- Routing ended in an error, not a verdict: one of its tile processes (``tile37``) was killed (-9, no output)
  while CI ran beside the sign-off; the other 5 of its 6 items passed. DRC, LVS, antenna and ir passed.
- Electrical stays open with 4 pins: ``prdata[5]`` 0.544 ns, ``prdata[24]`` 0.517 ns,
  ``clkbuf_leaf_51_pclk/A`` and its diode 0.509 ns.

``make own-checks FLOW_VARIANT=eco84`` on that database fails on the clock report: clk skew 1.182 ns at
ss and 0.466 ns at ff, and pclk's 0.495 ns at ss and 0.214 ns at ff (limits 0.30 and 0.15). Rounds 4 and 5
made the revision worse by sign-off's verdict, so they were moved to ``eco/trials/`` and are no longer run
by ``make eco84``. The revision is the database of rounds 1 to 3: the result folders were renamed back
(``eco84`` holds rounds 1 to 3 again, ``eco84_r5`` the trial). A later try would need a hold round that
times tt too, and a port-skew check, before the splits can stay.

Hand-off views
--------------

``make views VIEW_VARIANT=repaired`` at ee7bd07 (6 minutes) wrote the base's views under
``build/views/repaired``. The ECO revision's views were written again after the folders were renamed back
(``make views VIEW_VARIANT=eco84`` at 2a2cb8b). Neither set is committed.

Open after run M
----------------

- Base, electrical: 42 slew pins at ss (29 on three clock nets, 13 data pins on 8 nets). Repeaters at the
  ports fixed 12 of the 14 APB outputs of run L. The clock nets need splits with a hold repair that covers
  tt and a check of port skew, in the base's own repair stage.
- ECO revision, electrical: 31 slew pins at ss, the same clock nets and two APB outputs.
- Clock report: skew at ss and ff and four SRAM offsets, unchanged by run M in the base.
- A whole ``make signoff`` from a clean checkout (about 7 hours) has not been run.
