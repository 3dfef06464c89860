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

The stage's end and sign-off of the base
----------------------------------------

From the drc step's first result (5 violations), with the flow of b07d0c7 and later, at 12 threads:

- ``eco_mend_pin_shorts`` (b07d0c7) read the four met1 shorts between the A and B pins of
  ``u_sequencer/u_rom/_6902_`` from the router's report and resized it from ``nand2_1`` to ``nand2_2``
  (no cell moved). Its nets were routed with the first antenna round's.
- The first start of that round stopped in ``check_placement`` (DPL-0033): the padding that the resize's
  legalization set for tie cells was still in force when the round's diodes were placed, and one diode
  stood beside ``u_moment/_36900__275``. The padding is now reset after that legalization.

First final database (antenna rounds with a fresh incremental global route of each diode's net, as in
every earlier round), 07:20 to 08:29:

.. list-table:: Routings after the resize, first final database (run P, 12 threads)
   :header-rows: 1

   * - Step
     - Nets released
     - Violations by iteration
   * - antenna round 1, 07:21 to 08:03
     - 163: 158 antenna violations (273 diodes), the resized cell's, 2 from the report
     - 2,715 after the first, 458, 340, 139, 117, 103, 99, 98, 98, 15, 15, 2, ..., 0 at the end
   * - antenna round 2
     - 16 (8 nets, 78 diodes)
     - 263, 72, 26, 2, 0
   * - antenna round 3
     - none: no violation
     -

No DRT-1231 stop this time. The stage's report after extraction: setup +0.2045 ns at ss (TNS 0), tt
+1.572, ff +1.749; hold +0.287, +0.097 and +0.050 ns at ss, tt and ff (func, and the same with scan_en
and scan_mode at 1); 107 slew pins; no antenna violation. Fill, the final database and the GDS followed.

Sign-off of it (``signoff run signoff/ersa_fpe.toml -j 10``, 08:31 to 09:35, excerpt in
``runs/reports/signoff_runP.txt``): SIGNOFF FAIL, 28 classes pass, among them slack (setup +0.2045 ns at
ss, hold +0.0499 ns at ff, equal to the stage's report to the digit), routing, drc, lvs, antenna, ir,
power, equiv, rtl, gatesim, mutants and crossings. Electrical is open on its pending row: 107 pins over
0.5 ns at ss, 14 at tt and 5 at ff, worst ``u_sequencer/u_rom/_6932_/A1`` 1.511 ns. Record fails, since
the figures moved from release 1.0's (cell area 1.2276e6 against 1.1989e6 um2, 996 excepted endpoints
against 992, power 177.49 against 170.86 mW).

The project's own checks on it (``make own-checks FLOW_VARIANT=repaired NUM_CORES=2``, 10:33 to 10:45):
bench 12 of 12, latency 2,176, reset check, utilization (55.69% with taps, 54.60% without) and scan flush
(9 of 9 chains, 1,833 shift cycles) pass. The clock report stopped with a Tcl error on its list of slow
clock nets (``dbWire getLength`` returns a SWIG pointer in this OpenROAD); with that fixed (cd6f47b) it
reads clk insertion 5.760 to 6.476 ns at ss (mean 6.111) and skew 0.717 ns at ss and 0.327 ns at ff
(limits 0.30 and 0.15), pclk skew 0.196 and 0.082 ns, 19 clock nets over 0.25 ns at ss, and seven SRAMs
over their clock-offset limits at each corner (``u_tbuf1`` +0.204 ns from its launch registers at ss). The
tree's branches at ss: lanes' gate 5.976 to 6.476 ns, ungated clk 5.760 to 6.355 ns, moment gate 6.043
to 6.351 ns. Release 1.0's base read 0.900 and 0.392 ns. The picture at the top of the README
(``make routed-picture FLOW_VARIANT=repaired``) is this database's.

The stage's report against sign-off, both on this database (the stage on its own extraction of the
routed wires before fill, sign-off on its own extraction of the final database):

.. list-table:: Routed repair stage's report against sign-off, run P's first final database
   :header-rows: 1

   * - Corner
     - Setup, stage (ns)
     - Setup, sign-off (ns)
     - Hold, stage (ns)
     - Hold, sign-off (ns)
   * - ss_100C_1v60
     - +0.2045
     - +0.2045
     - +0.2869
     - +0.286913
   * - tt_025C_1v80
     - +1.5721
     - +1.572065
     - +0.0972
     - +0.097227
   * - ff_n40C_1v95
     - +1.7493
     - +1.749278
     - +0.0499
     - +0.049863

The stage's slew count at ss (107) equals sign-off's too.

The ECO revision's starting point on it (``flow/scripts/eco84_start_probe.tcl``: the repaired base's
routed database, the stage's last extraction at ss, the flow's SDC at 11.851 ns, func): setup -0.290 ns,
TNS -1.225 ns, 12 failing endpoints, all at ``u_sequencer/fetched`` (from ``loop_count[0][4]`` and
``fetched[11]``). Release 1.0's base read -0.446 ns (TNS -13.59 ns) at that period before its rounds.

The worst slews sit on nets that run far round: ``flow/scripts/wire_detours.tcl`` lists six nets over
300 um and three times their pins' half perimeter plus 50 um. Four of them the antenna rounds made:

.. list-table:: Nets far longer than their pins' spread, first final database
   :header-rows: 1

   * - Net
     - Wire (um)
     - Half perimeter (um)
     - Before the antenna rounds
   * - ``u_sequencer/u_rom/chain_net_15_120873``
     - 2,089.9
     - 322.9
     - not listed
   * - ``u_moment/net2089``
     - 1,712.1
     - 450.4
     - not listed
   * - ``u_sequencer/u_rom/net5667``
     - 1,658.3
     - 142.6
     - not listed
   * - ``u_sequencer/u_rom/net5168``
     - 1,115.2
     - 252.0
     - the same (second pass on)
   * - ``u_moment/_15474_``
     - 652.9
     - 107.8
     - not listed
   * - ``g_lane[3].u_lane/u_window/u_mask/net15044``
     - 611.9
     - 148.1
     - the same (second pass on)

Their guides run the same way (``net5667``: from (600, 607) down to y = 462, east to x = 1,000 and back
up to y = 903, for a driver and a sink 143 um apart on one row), so the global router made the detour.
Each antenna round gave every net with a new diode a fresh incremental global route
(``global_route -end_incremental -allow_congestion``), which in the ROM's crowded gcells went round.
Since 6ac7f6b a round keeps each such net's guides and adds the diode's gcell on li1 and a box from it to
the net's nearest met1 or met2 guide on met1 and met2.

Second final database, with those guides (variant folder ``repaired2``, from the same drc-step result,
flow of 6ac7f6b and, for its drc step, 746e9ae), 09:00 on:

.. list-table:: Routings after the resize, second final database (run P, 12 threads)
   :header-rows: 1

   * - Step
     - Nets released
     - Violations by iteration
   * - antenna round 1, 09:00 to 09:43
     - 163: 273 diodes, the resized cell's, 2 from the report
     - 2,820, 621, 463, 241, 210, 170, 155, 153, 135, 135, 59, 35, 35, 5, 5, 5, 2, 2, 2, 2, 2 at the
       end: one met2 short between ``u_sequencer/u_rom/net5277`` and ``net19430`` at (768.4, 600.6) um,
       the place where the first drc step had left it, and one between ``_1391_`` and ``net19587``
   * - antenna round 2, 09:44 to 10:12
     - 18 (63 diodes), 4 from the report
     - 411, 124, 58, 48, 48, 1, ..., 1 at the end: the ``net5277`` short again, at (768.4, 598.1)
   * - antenna round 3
     - none: no violation
     -
   * - drc step, first routing (746e9ae), 10:13 to 11:18
     - 32: the report's 2 nets and 30 with wires within 3 um of its violations
     - 1,032, 448, 311, 297, 294, 277, 267, 246, 246, 246, 246, 233, 149, 138, 78, 50, 50, 50, 47, 44, 39
       at the end: 32 shorts and 7 spacing violations on met1 and met2 around (754, 585) and (767 to 774,
       602 to 612) um
   * - drc step, second routing, 11:19 to 11:35
     - the 39 violations' nets and 184 with wires within 3 um of them
     - 4,377, 2,091, 1,801, 1,586, 1,349 after the fifth; stopped at 11:35 as not converging

The wider releases made the place worse, not better, and the guides alone had left the one short that
the first final database's routings (with fresh global routes) had mended. Both changes were taken out
again (93593ff), so main's flow is b07d0c7's, which made the first final database; that database is the
base that the README describes. The second final database was not finished, and ``repaired2`` is a
scratch folder of this record.

Sign-off again with ``--record`` (``signoff run signoff/ersa_fpe.toml --record -j 12`` at 6140bc2, 11:35 to
12:38, the first final database unchanged): SIGNOFF OPEN, 28 classes pass, electrical open; the same
figures as the first run, written as the base's rows of ``runs/signoff.csv``.

Hand-off views of the base
--------------------------

``make views`` on the first final database (VIEW_VARIANT=repaired, a later session, 18 minutes, one
thread): GDS, LEF, netlist, and at ss, tt and ff a timing model, a SPEF and the SDC of each mode, each
SDC from a session that read that corner's Liberty and SPEF before the constraints.

``make views-compare`` (``scripts/view_sdc_compare.sh``) then compared each SDC's port delays with the
``effective.sdc`` of the same mode and corner in the recording sign-off run's folder: all 480 lines equal
at all six, values rounded to 0.1 ps, with the same ``-reference_pin`` (``runs/reports/views_compare_runP.txt``).
The clk ports count from ``g_lane[1].u_lane/registers[16][10]`` at ss, ``u_sampler/centre[12][26]`` at
tt and ``u_formatter/slot_word[1][300]`` at ff; the pclk ports from ``u_apb_regs/dict_lo[10]`` at ss
and ``u_config_sync/payload_data[34]`` at tt and ff. The script failed, as it should, on a copy with one
delay changed by 0.1 ps (``func ss_100C_1v60: DIFFERENT``) and on a copy without one SDC.

The 84.375 MHz rounds on this base
----------------------------------

``make eco84 NUM_CORES=12`` from a copy of the first final database's folder (a later session, from
13:26). Each figure is the stage's report on its extraction after routing, at 11.851 ns, unless marked.

Round 1 (``eco/round1.tcl``): repair_design stopped at once with RSZ-0074 on ``u_recip/_06623_``, as it
did on run M's base on another net. The setup repair (margin 0.4 ns, sizing alone) found 273 endpoints
under the margin and resized 499 cells without moving the worst slack on its estimate (0.289 ns short at
``fetched[57]`` throughout); the hold repair added 5 buffers. Edits: 472 cells new, resized or moved, 1,052
nets routed from 442 violations to none in 42 minutes; one antenna round (2 nets, 10 cells), then none.
After it: setup -0.507 ns at ss (TNS -0.607 ns, 3 endpoints), hold +0.2872, +0.0973 and +0.0498 ns at
ss, tt and ff, 111 slew pins at ss. The ``loop_count`` paths improved (``fetched[57]`` -0.087 ns,
``fetched[48]`` -0.012 ns), but a path that met before now fails: ``fetched[11]`` to ``fetched[30]``,
-0.507 ns, through ``u_sequencer/u_rom/wire4141`` (buf_8 into 0.284 pF, 0.698 ns slew, 0.630 ns) and the
a41oi_4 behind it (0.648 ns) (``flow/scripts/eco84_start_probe.tcl`` on a copy of the round's database and
extraction).

Round 2, first start (``eco/round2.tcl`` with the flow's 0.5 ns chain margin): repair_chains read 152,
84, 59 and 53 endpoints under 0.5 ns and moved 102 loads onto 224 new repeaters, most of them in the
microcode ROM and lane 0; repair_slew resized 54 cells and upsized 15 drivers of moved cells, and buffered
6 nets. Edits: 303 cells. The routing started from 1,707 violations after the first iterations and was
at 525 after 14 iterations, each taking up to 15 minutes on about one thread (CPU time equal to elapsed
time), so it was stopped at 16:25. Round 2 now moves chains only on paths under 0.15 ns.

Round 2, second start (``make eco84 NUM_CORES=12 ECO84_RESUME=round2``, 16:26): repair_chains read 15,
11, 11 and 11 endpoints under 0.15 ns and moved 13 loads onto 27 repeaters; repair_slew resized 54 cells,
upsized 15 drivers of moved cells and buffered 6 nets, and left 68 nets with a pin over 0.45 ns (short nets
whose drivers are at their largest size, clock nets, ``pclk``). Edits: 106 cells, 252 nets to route. The
routing started from 4,750 violations after its first iteration and ended after 20 iterations (61
minutes) with 30 left, all in the ROM's dense place between x = 731 and 792 um and y = 570 and 649 um
(26 shorts and 4 spacing violations on met1 to met3). The first antenna round took their nets with its
own (3 antenna nets), resized two ROM cells whose input pins the report showed shorted
(``u_sequencer/u_rom/_4940_`` and ``_6670_``, nand3_1 to nand3_2) and routed to no violation; the second
found none. After it: setup -0.141 ns at ss (TNS -0.433 ns), hold +0.2865, +0.0969 and +0.0498 ns, 58
slew pins at ss.

Round 3 (``eco/round3.tcl``, useful skew), 18:03: 6 endpoints under 0.03 ns behind 5 leaves; 6
``clkbuf_1`` kept (two in front of ``clkbuf_trim_50_clk``, one each in front of
``clkbuf_leaf_206_clk_regs``, ``clkbuf_leaf_43_clk_regs``, ``clkbuf_trim_40_clk`` and
``clkbuf_leaf_202_clk_regs``); the edits' timing gave +0.032 ns at ss and hold +0.286 / +0.050 ns at ss /
ff with scan_en free. 11 nets routed to no violation in under 2 minutes; no antenna net.

.. list-table:: Rounds on run P's base, the stage's report after each round's extraction
   :header-rows: 1

   * - Round
     - Edits
     - Setup at ss (TNS)
     - Hold ss / tt / ff
     - Slew pins at ss
   * - before
     -
     - -0.290 ns (-1.225)
     - +0.2869 / +0.0972 / +0.0499
     - 107
   * - 1
     - 472 cells
     - -0.507 ns (-0.607)
     - +0.2872 / +0.0973 / +0.0498
     - 111
   * - 2
     - 106 cells, then 2 resized by the antenna round
     - -0.141 ns (-0.433)
     - +0.2865 / +0.0969 / +0.0498
     - 58
   * - 3
     - 6 clock buffers
     - +0.032 ns (0)
     - +0.2865 / +0.0969 / +0.0498
     - 58

Then fill, the final database and the GDS (18:16 to 18:20), and ``make eco-share``: 61 instances added,
535 resized and 6 moved, 602 of 149,162 touched (0.404%, limit 3%); the 9 macros in place and the special
wiring unchanged (``runs/reports/eco_share_runP.txt``). The whole of ``make eco84`` took 4 h 55 min of
wall time (13:26 to 18:21), 1 h 40 min of it in round 2's stopped first start.

Sign-off's timing group on the ECO revision (``signoff run signoff/ersa_fpe_eco.toml --only timing -j 10
--out build/signoff-eco-timing``, 18:25 to 18:44, SIGNOFF PARTIAL, which is no sign-off): slack, clocks,
corners, constrained, exceptions, parasitics and SDC pass, with setup +0.0322 ns at ss and hold +0.0498 ns
at ff, equal to the stage's report to the fourth digit; port skew clk 0.331 ns, clock slew 105.2 ps;
electrical open on 58 slew pins at ss and 14 at tt (worst ``u_sequencer/u_rom/_6971_/B`` with its diode
``ANTENNA_8609``, 1.033 ns), none at ff (``runs/reports/signoff_eco_timing_runP.txt``).

``make views VIEW_VARIANT=eco84`` (18:24 to 18:37) built the revision's views, and
``scripts/view_sdc_compare.sh build/views/eco84 build/signoff-eco-timing`` found all 480 port delays of
each mode's SDC at each corner equal to that run's (``runs/reports/views_compare_eco84_runP.txt``). The
clk ports count from other registers than on the base (``g_lane[2].u_lane/registers[8][9]`` at ss,
``g_lane[0].u_lane/selects[114]`` at tt, ``g_lane[1].u_lane/registers[14][5]`` at ff).

The project's own checks on the ECO revision's final database (``make own-checks FLOW_VARIANT=eco84
NUM_CORES=2``, 18:45 to 18:50): bench 12 of 12, latency 2,176 for every record, reset check, utilization
(54.65% without taps) and scan flush (9 of 9 chains, 1,833 shift cycles) pass; the clock report fails as
on the base: clk insertion 5.76 to 6.48 ns at ss, clk skew 0.717 ns at ss and 0.327 ns at ff, seven SRAMs'
offsets at each corner (at ff ``u_tbuf1`` +0.086 ns from its launch registers the largest).

Not reached
-----------

A repair of the base's slew pins (among them the four detours); the ECO revision's whole sign-off and
release 1.1.
