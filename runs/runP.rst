Run P: the base of the mended RTL, from an empty build folder
==============================================================

Run P lays out the RTL of 9d8de09, whose microprogram makes R orthonormal exactly, with the flow of that
commit (the base's tree of 3a4d2f1, trial B of run N). The machine's build folder was empty, so every stage
ran from synthesis, each at 12 threads: ``make synth``, ``make floorplan`` and ``make place`` in one
command, then ``make route``, which runs the tree step and global routing first. Beside it, trial J of run O
(``runs/trials/runO_J_cts_clk.patch``, the tree built on a clock estimate with resistance x3 and capacitance
x1.25) ran the tree step and global routing from the same placement at 3 threads, to be judged at global
routing as run O had planned.

Stages
------

.. list-table:: Run P stage by stage (ss, functional mode, from the stage logs)
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 2 min
     - 121,461 cells (121,258 for the RTL of 5a2bc5e). The microcode ROM has 4,251 cells for 1,015 words.
   * - floorplan, placement
     - 46 min (37 of them in the placement's timing repair)
     - worst slack -0.46 ns, TNS -534 ns after the placement's repair (scan ports free)
   * - tree step (4_1_cts)
     - 16 min
     - clk: 12,622 registers on 1,566 leaves, 1,712 delay buffers. 51 clock nets over the 0.16 ns estimate
       target after the slew step. The repair after the tree: setup +0.379 ns with both scan ports held low
       (3 endpoints left under the 0.5 ns margin), 197 hold buffers.
   * - global routing (5_1_grt)
     - 80 min
     - no overflow, 8.81 m of wire. repair_design 21 min (1,532 resized, 365 buffers). The setup repair
       (28 min) ended at -0.543 ns with 28 endpoints failing, all in the sequencer. Hold repair mended 60
       endpoints. The antenna repair left no global routes (FLW-0971), so the design was routed again and
       457 antenna nets go to the router.
   * - detailed routing (5_2_route)
     - 1 h 13 min at 12 threads, peak 9.7 GB
     - 88,410 violations after iteration 0, 45,487 after iteration 1, 24 after iteration 8 (17 shorts and 7
       spacing on met1, nearly all within 30 um of (532, 872) um, on u_moment, u_sequencer and
       clknet_leaf_26_clk_mom nets). 8 antenna nets.

The clock tree at global routing
--------------------------------

``make clock-report`` (``report_clock_tree.tcl``) with global-routing parasitics on a copy of each
``5_1_grt.odb``, one thread a corner:

.. list-table:: Tree of the flow (B) against trial J, on the same placement, at global routing
   :header-rows: 1

   * - Figure
     - B (flow)
     - J (clock estimate x3 R, x1.25 C)
   * - clk skew, ss / ff (limits 0.30 / 0.15 ns)
     - 0.526 / 0.169 ns
     - 0.662 / 0.234 ns
   * - clk insertion at ss, min / mean / max
     - 5.839 / 6.041 / 6.364 ns
     - 6.428 / 6.651 / 7.090 ns
   * - branch means at ss (lanes, match, moment, free)
     - 6.024, 6.022, 6.100, 6.042 ns
     - 6.644, 6.839, 6.848, 6.587 ns
   * - spans at ss (lanes, moment, free)
     - 0.480, 0.275, 0.526 ns
     - 0.580, 0.322, 0.662 ns
   * - pclk skew, ss / ff
     - 0.242 / 0.078 ns
     - 0.194 / 0.069 ns
   * - SRAM clock offsets over the limit at ss
     - u_cbuf0 (-0.116 ns), u_dict2 (-0.135 ns)
     - u_cbuf1 (+0.112 ns)
   * - setup after the global-routing repair
     - -0.543 ns
     - -0.244 ns

On this placement the flow's tree keeps its branches within 0.08 ns of each other at global routing, and
its skew is the spread inside the lanes branch and the free registers. Trial J's heavier estimate
lengthened the tree by 0.6 ns and spread the branches by 0.26 ns, so it is not taken and the flow keeps
trial B's tree step. B's 0.526 ns is below run N's 0.654 ns for the same tree step on the placement of the
earlier RTL; the two placements differ, so the gain is not the tree's.

The setup misses at global routing
----------------------------------

The worst paths at global routing run from the sequencer's loop counters and ``fetched`` through the
microcode ROM back to ``fetched`` (-0.498 ns at ss on the global routes, 14 endpoints under zero). The
ROM's 5,637 cells after repair lie between x = 300 and 2,095 um and y = 432 and 1,259 um, since
``rom_spread.tcl`` gives the ROM four times its area through global placement. The worst path goes from
the sequencer at x = 1,042 um to a ROM gate at x = 382 um and back to x = 965 um through a chain of ten
buf_8 repeaters (2.4 ns). The routed repair stage has not run yet. At 84.375 MHz these paths will need
about 0.5 ns more.

The routed repair stage's first pass
------------------------------------

``make final NUM_CORES=12`` started on the routed base at 22:36. Its report before the edits, each corner on
its own extraction (with the kit's via resistances): setup -0.659 ns at ss (1.572 at tt, 1.749 at ff), hold
+0.011, -0.093 and -0.071 ns at ss, tt and ff, 3,162 slew pins and 2 capacitance pins at ss. The edits took 7
minutes: repair_design with its 20% margins found 9,200 slew pins, resized 8,254 cells and added 1,051
buffers. The setup repair found 70 endpoints, resized 466 cells and added 107 buffers, and ended at -0.573
ns on its estimate with 38 endpoints left, all at the sequencer's ``fetched`` register. 54 hold buffers
mended hold. 9,835 cells changed and 26,546 nets were released for routing, 12 of them from the router's
violation report. Its routing stopped on DRT-1231 after iteration 2 (``g_lane[1].u_lane/accumulator[15]``
``RESET_B``, no access point), and ``eco_edit_step.sh`` resumed it from iteration 0 with that pin's net
released. The resume routed to no violation by 23:50 (``5_2_route.odb`` of the ``repaired`` folder).
The first antenna round then found 50 nets, added 252 diodes and moved cells, and stopped in its routing on
DRT-1231 again (``g_lane[3].u_lane/flags[16]`` ``RESET_B``). The antenna rounds have no resume after
DRT-1231, so ``make final`` stopped there at 00:27 and the first pass's database was not written.

The repair cannot reach these paths by sizing. On the global routes the worst one crosses the ROM twice,
and ten of its stages are a chain of buf_8 repeaters (``load_slew5836`` to ``load_slew5847``). Each of them
drives one ROM gate and the next repeater, so the last load of that net sits ten buffers deep. That chain
is how repair_design at global routing buffered one decode net whose loads are spread over about 600 um.

The routed repair stage, completed
----------------------------------

This session took the stage on from the repaired folder that ``make final`` had left, with the flow of
d057d9e to 6c5c84e, each pass at 12 threads.

First pass. The edit step's routed database stood. ``make eco-first ECO_AFTER_EDITS=1`` extracted it and
reported (01:08 to 01:13): setup -0.773 ns at ss (TNS -5.246 ns, 17 endpoints under zero, all in the
sequencer), hold +0.149, -0.015 and -0.023 ns at ss, tt and ff, 67 slew pins, and 50 antenna nets. The
antenna rounds no longer follow the first pass.

The worst path at ss on that extraction ran from ``u_sequencer/loop_count[0][4]`` to ``fetched[48]``
through four runs of repeaters on the ROM's decode nets, the longest the eleven buffers from
``u_sequencer/u_rom/_4329_`` (2.61 ns) described above. That net has 45 loads between x = 334 and 1,000 um,
strung on one line of ``buf_8`` repeaters, each of which drives a ``buf_2`` for a few loads and the next
repeater.

Second pass (``make eco-second``, ``flow/scripts/repair_second.tcl``), 01:31:

- Repeater chains (``repair_chains.tcl``): four rounds read 69, 31, 23 and 23 endpoints under the 0.5 ns
  margin and moved 78 loads off chains onto 155 ``buf_8`` repeaters of their own. A probe of the same edits
  on that extraction read +0.031 ns at ss before routing, the new nets without wires.
- Slew (``repair_slew.tcl``): 136 cells resized, 40 drivers of moved cells upsized, 19 nets buffered by
  41 buffers (the APB and scan outputs among them).
- Hold: 94 hold buffers, nearly all on scan inputs (``SCD``) of the lanes.

469 cells changed and 1,060 nets were released. Routing stopped on DRT-1231 at
``g_lane[3].u_lane/flags[16]`` ``RESET_B`` (the pin of the first antenna round's stop), and the resume
routed from 01:48 to 02:51 (57 minutes, peak 9.8 GB) to two met2 spacing violations between the ROM net
``u_sequencer/u_rom/net3959`` and VGND, which 20 iterations did not mend. That led to the drc step: the
antenna rounds now take the last router report's nets, and up to two routings follow while it lists any.
Extracted again: setup -0.097 ns at ss (TNS -0.175 ns), hold +0.285, +0.098 and +0.047 ns at ss, tt and
ff, 53 slew pins. The first antenna round (72 nets) was stopped in its pin access, since the third pass
below comes first.

The two endpoints left (``fetched[57]`` -0.097 ns, ``fetched[41]`` -0.078 ns) hang on small drivers:
``fetched[57]``'s path crosses two ``buf_2`` repeaters of the ROM (``rebuffer17730`` and
``rebuffer17729``, 0.45 and 0.51 ns into 0.049 and 0.035 pF) and a run of three ``buf_2``
(``rebuffer20751`` to ``rebuffer17601``, 0.76 ns). The first pass repaired setup on the global routes,
and the second made no setup repair.

Third pass (``make eco-third``, ``flow/scripts/repair_setup.tcl``), 03:08: the setup repair by resizing
found 33 endpoints under the margin and upsized 158 cells (worst +0.431 ns on the SPEF, against the 0.5 ns
margin), and hold repair added one buffer. 134 cells changed and 284 nets were released, one of them from
the second pass's router report. Routing stopped on DRT-1231 at the same pin again and was resumed
(03:41 to 04:47): 2,375 violations after its first iteration and 30 after its twentieth (29 shorts and
one met2 spacing), all in the ROM between (718, 597) and (736, 603) um, on ROM nets
(``u_sequencer/u_rom/_2003_`` against ``_2010_``, ``_2011_`` and ``_2012_`` in 18 of them). The second pass's
two violations lay at (730, 604) um, the same place.

Routing that place again did not converge:

.. list-table:: Routings after the third pass's edits (run P, 12 threads)
   :header-rows: 1

   * - Step
     - Nets released
     - Violations by iteration
     - Outcome
   * - first antenna round (``5_2_route_setup_antennas_1``), 04:48
     - 179: the nets of 72 antenna violations' diodes, and 21 from the router's report
     - 3,212 after the first, 664, 534, 313, 302, 293, 282, 276, 272 after the ninth
     - stopped at 05:15 as not converging
   * - drc step, first routing (``5_2_route_setup_drc_1``), 05:16 to 06:00
     - the 21 nets of the router's report alone
     - 658 after the first, 305, 178, 163, 147, 144, 138 after the eighth, 12 after the fifteenth, 5 after
       the twentieth
     - 5 shorts: four on met1 at (737.1, 602.6) um between ``u_sequencer/u_rom/_2003_`` and ``_2010_``,
       one on met2 at (768.4, 600.6) um
   * - drc step, second routing (``5_2_route_setup_drc_2``), 06:00
     - the 4 nets of the first routing's 5 violations
     - 111 after the first, 28, 9, 6, 6, 5, 5 after the seventh
     - stopped at 06:19 as not converging; the repaired folder's ``5_2_route.odb`` is the first routing's
       result, with its 5 violations

The four met1 shorts join the A and B pins of one cell, ``u_sequencer/u_rom/_6902_`` (nand2_1, orientation
MX, at (736.0, 601.1) um): the router finds no access to the two pins that keeps them apart there, which no
routing of the nets mends. A one-cell edit (another size or place for ``_6902_``) is the next thing to try.

A routing of 21 nets that starts from 658 violations meets more than those nets' own. Every routing of the
stage computes every pin's access points anew (``eco_clear_access``, which mended DRT-1231 stops in run K)
while the unreleased wires keep the old ones; whether that, the place's density or the edits cause the
violations is not known yet. In a window of 75 x 60 um round the place, 287 cells stand; the third pass
resized three of them (``u_sequencer/u_rom/wire3924`` buf_2 to buf_4, moved one row; ``load_slew5163``,
``_5487_``), and five of the second pass's chain repeaters stand within 50 um of it.

Slew at ss after the second pass (extraction of its routed database, ``report_check_types -max_slew``):
53 pins over 0.5 ns. The worst are ``u_dict3/u_macro/addr0[6]`` (0.692 ns), two of the second pass's hold
buffers on scan inputs (``g_lane[2].u_lane/hold21119`` 0.621 ns, ``g_lane[1].u_lane/hold21065`` 0.595
ns), ``u_moment/_35037_`` (0.582 ns), the pclk root (0.542 ns), 22 diodes of one net (0.52 ns) and three
APB outputs (``prdata[16]``, ``[20]``, ``[15]``, up to 0.530 ns). The third pass does not repair slew.

Not reached
-----------

The rest of the routed repair stage from the drc step's first routing (``5_2_route.odb`` of the
``repaired`` folder, with 5 router violations, four of them at ``_6902_``): the cell's edit, the antenna
rounds (72 antenna nets before the drc step), the clean-up routing, the extraction and report after it, fill cells and the GDS. Sign-off, the ECO rounds and the
hand-off views of this base, the routed clock report and the stage-against-sign-off correlation. The
second pass's result is kept as ``5_2_route_second.odb``, from which ``make eco-third`` starts again.
