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

Not reached
-----------

The routed repair stage's antenna rounds (they need the same DRT-1231 resume as the edit step), its second
pass, sign-off, the ECO rounds and the hand-off views of this base, the routed clock report and the
stage-against-sign-off correlation. The ROM paths need a fix beyond sizing before this base can meet setup
at 81 MHz.
