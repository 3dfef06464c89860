# Runs

One row a run that decided something. Figures at ss_100C_1v60 with 5% OCV and the setup uncertainty, ideal
clocks before the tree. "Tree" is the commit, or the working tree where a run was made before its inputs
were committed. `signoff.csv` holds the figures of the last whole sign-off run, as written by
`signoff run signoff/ersa_fpe.toml --record` (run P's final base, at 6140bc2; RTL 9d8de09) and, for the
ECO revision, `signoff run signoff/ersa_fpe_eco.toml --record` (release 1.0's, RTL 5a2bc5e).

| Run | Tree | Stage reached | Period (ns) | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | DRC | Cells | Std-cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| first synthesis | working tree 20:22, units not yet committed | synthesis | 12.345 | | | | | | 99,197 | 726,176 | first_synthesis.rst |
| first placement | same netlist | detailed placement | 12.345 | -3.943 | -1,338.5 | +0.576 (ff, ideal) | not measured | | 99,714 placed | 52% of core with macros | placed_first.rst |
| first placement | same database | detailed placement | 11.851 | -4.437 | -1,822.1 | +0.576 (ff, ideal) | | | | | placed_first.rst |
| bench, first runs | 394e076 with the bench | RTL simulation | 12.345 | | | | | | | | bench_first.rst |
| bench | 67c94f6 | RTL simulation, 12 of 12 pass | 12.345 | | | | | | | | bench_first.rst |
| mutants | 51fddcb | signoff mutants | | | | | | | | | mutants.rst |
| mutants | 67c94f6 | signoff mutants | | | | | | | | | mutants.rst |
| CI, clean clone | ee84e1d | stopped in floorplan (unclocked SRAM clk1) | 12.345 | | | | | | 97,547 | 720,846 | ci_first.rst |
| CI, clean clone | c878b82 | global placement, early sign-off | 12.345 | | | | | | 97,547 | 720,846 | ci_first.rst |
| placement, fan-out trees | working tree of 23 Dec 01:22 | detailed placement | 12.345 | -0.557 | -8.6 | | 11,004 (estimate) | | | | placed_padding.rst |
| placement, fan-out trees, padding | dac9f2a (RTL of c878b82) | detailed placement | 12.345 | -1.994 | -418.8 | +0.569 (ideal) | 1,613 (estimate) | | 97,547 | 720,846 | placed_padding.rst |
| same | same | same | 11.851 | -2.488 | -691.7 | | | | | | placed_padding.rst |
| clock tree | dac9f2a | tree, repair at both corners | 12.345 | -1.648 | -382.1 | +0.251 (propagated, placement RC) | | | | | route_first.rst |
| global route, first | dac9f2a | stopped: 612 overflowed edges after 30 rounds (GRT-0116) | 12.345 | | | | 612 | | | | route_first.rst |
| global route, second | 9c014a6 settings | stopped in the power-recovery pass on the same overflow | 12.345 | | | | 612 | | | | route_first.rst |
| placement without enable flops | c878b82 RTL, trial settings | detailed placement | 12.345 | -1.105 | -192.7 | +0.591 (ideal) | 3,314 (estimate) | | 97,214 | 740,140 | placed_enable_flops.rst |
| same | same | same | 11.851 | -1.599 | -384.9 | | | | | | placed_enable_flops.rst |
| CI, clean clone | b7fb5ac | all CI steps pass, 856 s | | | | | | | | | ci_parallel.rst |
| first full pass, routed | ac23f26 settings on dac9f2a's placement (variant quick), 12 threads | two detailed-routing rounds, fill, GDS; sign-off in groups | 12.345 | -12.513 (signoff, func, ss) | | -0.575 (ss), -0.329 (ff) | 612 | 90,341 router violations | 114,288 placed (without taps and filler) | 1,078,284 | route_first.rst |
| CI, clean clone | 56f1638 | all CI steps pass with the scan flush, 1,388 s on a machine busy with routing | | | | | | | | | ci_parallel.rst |
| CI, clean clone | b007486 | all CI steps pass, 868 s | | | | | | | | | ci_parallel.rst |
| mutants, after the timing merges | 1037b7f | signoff mutants, one new survivor | | | | | | | | | mutants.rst |
| mutants | 5a9871f | signoff mutants | | | | | | | | | mutants.rst |
| run B, placement of the timing RTL | 1037b7f | detailed placement | 12.345 | -1.163 | -429.0 | +0.569 (ideal) | 23 (estimate) | | 124,527 | 757,623 | placed_merged.rst |
| same | same | same | 11.851 | -1.657 | -1,039.7 | | | | | | placed_merged.rst |
| run C, density 0.6, trees from 64 loads | a74bce0 | detailed placement | 12.345 | -0.331 | -21.5 | +0.581 (ideal) | 15 (estimate) | | 124,527 | 757,623 | placed_merged.rst |
| same | same | same | 11.851 | -0.825 | -228.3 | | | | | | placed_merged.rst |
| CI, clean clone | a74bce0 | all CI steps pass, 535 s on a machine busy with two flow runs | | | | | | | | | ci_parallel.rst |
| run B, routing | 1037b7f placement | global routing without overflow; detailed routing stopped after round 1 (80,863 violations) | 12.345 | | | | 0 | 80,863 | | | route_second.rst |
| global route, met1 0.7 and met2 0.4 kept back | run C's database | stopped: 22,588 overflow after 20 rounds | | | | | 22,588 | | | | route_second.rst |
| run C, routed | a74bce0 | 8 rounds of detailed routing, fill, GDS; whole sign-off run | 12.345 | -2.674 (signoff, func, ss) | | met | 0 | 586 | 117,570 (sign-off count) | | route_second.rst |
| CI, clean clone | 1153939 | all CI steps pass, 442 s | | | | | | | | | ci_parallel.rst |
| run D, placement of the lane copies of uinst | 5639f20 RTL, b477a19 flow | detailed placement | 12.345 | -0.070 | -0.3 | +0.556 (ideal) | 12 (estimate) | | 122,429 | 756,628 | route_third.rst |
| same | same | same | 11.851 | -0.545 | -26.4 | | | | | | route_third.rst |
| trial, density 0.70 | same netlist | detailed placement (resize step's report, flow SDC) | 12.345 | -0.36 | -221.6 | | | | | | route_third.rst |
| run D, routed | 5639f20 RTL, b477a19 flow | 8 rounds of detailed routing (37 min, 14 threads), fill, GDS; whole sign-off run, SIGNOFF OPEN | 12.345 | -2.156 (signoff, func, ss) | | met | 0 | 33 | 115,440 (sign-off count) | 1,064,574 routed | route_third.rst |
| ECO, second try | run C's database, diodes only | stopped in detailed routing, DRT-1010 on the same 82 wires | | | | | | | | | route_third.rst |
| ECO, first try on run D | run D's database | stopped in antenna repair, GRT-0232 | | | | | | | | | route_third.rst |
| ECO, second try on run D | run D's database, db99b27 stage | repair done (flow WNS -2.982 to -1.900); detailed routing round 0 at 1,126,709 violations, stopped | 12.345 | -1.900 (flow SDC) | | | | 1,126,709 (round 0) | | | route_third.rst |
| run E0, placement (new machine) | cbcc5e9 RTL, b477a19 flow, 6 threads | detailed placement | 12.345 | -0.641 | -52.8 | | 13 (estimate) | | 123,391 | 759,725 | route_fourth.rst |
| same | same | same | 11.851 | -1.135 | -251.5 | | | | | | route_fourth.rst |
| lane cluster placement | f062392 on run E0's floorplan, 4 threads | detailed placement | 12.345 | -0.076 | -0.1 | | 50 (estimate) | | | | placed_lane_cluster.rst |
| same | same | same | 11.851 | -0.492 | -7.8 | | | | | | placed_lane_cluster.rst |
| run E0, clock tree | same as run E0 | tree and repair (flow SDC, scan_en free) | 12.345 | -1.397 (func, wires at the extracted RC) | -342.3 | | | | | | route_fourth.rst |
| tree trial | 9807587 tree on run E0's placement, 4 threads | tree and repair, scan_en held low for setup | 12.345 | -1.024 (func, wires at the extracted RC) | -42.9 | | | | | | route_fourth.rst |
| run E0, global routing | same as run E0 | stopped in the antenna repair after 1,195 diodes: GRT-0183 (heap underflow) on clock trunk clknet_5_24_0_clk_lanes; 21 overflow before repair | 12.345 | -2.817 (flow SDC, scan_en free, after repair) | -27,333.5 | -0.099 (flow SDC) | 21 | | | | route_fourth.rst |
| run F, placement | 2edddef (RTL and flow), 9 threads | detailed placement, extracted wire RC | 12.345 | -0.434 | -3.3 | +0.573 (ideal) | | | 121,439 | 763,976 | route_fourth.rst |
| same | same | same | 11.851 | -0.928 | -17.6 | | | | | | route_fourth.rst |
| run F, clock tree | same | tree and repair (setup with scan_en low) | 12.345 | +0.460 (func, propagated, placement parasitics) | 0.0 | | | | | | route_fourth.rst |
| same | same | same | 11.851 | -0.034 | -0.1 | | | | | | route_fourth.rst |
| run F, global routing | same, 12 threads | 513 overflow after 30 rounds; repair_design 2,207 s, then legalization failed (DPL-0036, six ROM wire buffers) | 12.345 | -8.585 (flow SDC, scan_en free, before repair) | -35,882.7 | -0.757 (flow SDC) | 513 | | | | route_fourth.rst |
| run F, netlist checks | run F's tree database | signoff --only size,rtl,equiv,structure: size, equiv, structure pass; rtl open (43 registers) | | | | | | | 115,199 (sign-off count) | | route_fourth.rst |
| CI, clean clone | e82ddd6 | all CI steps pass, 861 s (beside run F) | | | | | | | | | |
| run F, global routing again | ce3c69e step on run F's tree database, 12 threads | stopped at the same six cells (DPL-0036), database kept: buffers under u_cbuf1; a wider legalization window placed them | | | | | | | | | route_fourth.rst |
| CI, clean clone | abaa78c | all CI steps pass, 563 s | | | | | | | | | |
| run F, global routing, third start | 7ecf7f9 step on run F's tree database, 12 threads | the same 513 overflow; stopped by hand in repair_design (105,000 of 139,000 nets after 50 min) to land, before the legalization retry | | | | | 513 | | | | route_fourth.rst |
| CI, clean clone | 7ecf7f9 | all CI steps pass, 585 s | | | | | | | | | |
| rtl check, synthesis | 5a2bc5e synthesis (run G), signoff --only rtl -D stage=1_synth | reciprocal flags pair; 9 sampler registers differ behind 17 unpaired u_sampler.factor (scale register moved behind the ROM) | | | | | | | | | route_fifth.rst |
| same with [[retimed]] | 65bac11 | rtl passes 7 of 8 items, fails only on its pending row (removed) | | | | | | | | | route_fifth.rst |
| run G, placement | 5a2bc5e, 7 threads, crossing blockage at 50% | detailed placement, extracted wire RC | 12.345 | -0.033 | -0.0 | | | | 121,258 | 760,211 | route_fifth.rst |
| same | same | same | 11.851 | -0.527 | -14.2 | | | | | | route_fifth.rst |
| run G, clock tree | same | tree and repair (setup with scan_en low); clock report skew 0.611 ss / 0.216 ff | 12.345 | +0.420 (repair table, func) | | | | | | | route_fifth.rst |
| run H | 5a2bc5e, 7 threads, crossing blockage at 35% | stopped in global routing after ten rounds: 732 overflowed gcells, more over the ROM than run G | | | | | 850 (round 10) | | | | route_fifth.rst |
| run G, global routing | same | 260 overflow after 30 rounds (ROM); repair_design 1,798 s; legalization failed on 16 ROM wire buffers, wide window moved them up to 688 um; setup repair from -4.569 ns, stopped by hand after 2,000 passes at -2.73 | 12.345 | -6.580 (flow SDC, before repair) | -28,353.6 | -0.522 (flow SDC) | 260 | | | | route_fifth.rst |
| run I, placement | 65bac11, ROM_SPREAD=8.0, 7 threads | tree and repair | 12.345 | +0.079 (repair table, func) | | | | | | | route_fifth.rst |
| run I, global routing | same | 162 overflow after 30 rounds (ROM on u_cbuf1's top edge); stopped before its repair to take the new step | | | | | 162 | | | | route_fifth.rst |
| run G and run I, global routing again | aab3c67 step (stranded buffers taken out) on their tree databases | run G stopped by hand in repair_design (same overflow, the step known to fail); run I: remove_buffers inside incremental routing, GRT-0703, then DPL-0036 in the parasitics update, stopped after 35 min | | | | | 260 / 162 | | | | route_fifth.rst |
| run J | aab3c67, ROM_SPREAD=12.0 from run G's floorplan | same spread as run I (4.30 times, families end) and the same global routing to the edge; stopped | | | | | 162 | | | | route_fifth.rst |
| run K, placement and tree | 06f34c6 with SOUTH_EDGE_HEIGHT=80, SOUTH_EDGE_MAX_DENSITY=0, ROM_SPREAD=8.0 (the defaults of 20bd541), run I's synthesis and floorplan, 7 threads | tree and repair (setup with scan_en low) | 12.345 | +0.486 (repair table, func) | | | | | | | route_fifth.rst |
| run K, global routing | same, 7 threads | no overflow; repair_design 324 s; legalization passed; setup repair 178 s | 12.345 | +0.321 (repair table, func) | | +0.040 (flow SDC) | 0 | | | | route_fifth.rst |
| CI, clean clone | 3439bbb | all CI steps pass, 577 s | | | | | | | | | |
| CI, clean clone | 20bd541 | all CI steps pass, 758 s (beside run K's detailed routing) | | | | | | | | | |
| run K, routed | same, detailed routing at 14 threads (55 min, two antenna rounds), fill, GDS | no router violations; 9 antenna nets by the router's check | 12.345 | | | | 0 | 0 | | 1,154,899 (cells) | route_fifth.rst |
| run K, sign-off | signoff run --record -j 14 on run K's final database (52 min) | SIGNOFF FAIL: 21 pass; routing, drc, lvs failed only on stale pending rows (removed); antenna, slack, clocks, electrical open | 12.345 | -0.989 (func, ss, 2 endpoints) | -1.063 | -0.043 (tt), -0.036 (ff) | | clean | 115,012 (sign-off count) | | route_fifth.rst, signoff.csv |
| run K, routed, ECO period | endpoint_trace.tcl with the final SPEF | | 11.851 | -1.481 | -18.6 | | | | | | route_fifth.rst |
| CI, clean clone | 771f8eb | all CI steps pass, 539 s | | | | | | | | | |
| run K, routed repair stage, first pass | 06f34c6 stage, 7 threads, SPEF parasitics | 1,035 cells changed, 2,849 nets rerouted to 0 violations, 3 antenna rounds; report step segfault in OpenSTA (SDC sourced on top of the loaded one); with 3470b8d's report: worse than before (buf_1 timed on the wire-load model) | 12.345 | -2.584 (func, ss) | -33.1 | +0.061 (sign-off, all corners) | | | | | route_sixth.rst |
| same, partial sign-off | signoff --only slack,clocks,electrical,antenna -D variant=eco | clocks and hold pass; 899 slew pins, 10 capacitance pins, 1 antenna net | 12.345 | -2.590 | -33.15 | +0.061 | | | | | route_sixth.rst |
| run K, eco-proof | df2a021, 6 threads, other nets held | one resize and one buffer: 4 nets rewired, every other wire unchanged (ECO COMPARE PASS); 2 router violations left against a held net | | | | | | 2 (router) | | | route_sixth.rst |
| run K, repair stage, second pass | 3470b8d, 7 threads, global-route parasitics, 20% slew and capacitance margins, other nets held | 9,255 cells changed (8,018 resized by repair_design), 25,342 nets released against 112,398 held; router stalled at 3,457 violations after 8 iterations; stopped | 12.345 | +0.433 (repair's own, global routes) | | | | 3,457 (router) | | | route_sixth.rst |
| run K, repair stage, third pass | ec63654 and 16590b0, 14 threads, neighbours free | same edits (the repair repeats exactly at 7 and 14 threads); router stopped in iteration 0 with DRT-1231 on two untouched reset pins, with and without the stored access points | | | | | | | | | route_sixth.rst |
| run K, repaired base (repair stage, pass 1) | 16590b0 stage, route resumed with ECO_RELEASE_PINS, 14 threads | router 81,411 to 0 in 12 iterations; antenna rounds 51, 6, 1, 0 nets; report setup +0.052, 62 slew pins | 12.345 | +0.052 (stage report) | 0.0 | -0.067 (stage report) | | 0 | | | route_sixth.rst |
| same, sign-off | signoff run --record -j 8 from the project root, 48 min | SIGNOFF FAIL: 27 pass; slack passes but its pending row was stale; electrical open (62 slew pins at ss, 2 at tt) | 12.345 | +0.049 | | +0.004 | | clean | 115,012 (sign-off count) | | route_sixth.rst |
| run K, final base (repair stage, slew pass) | 001b7d7, eco/round2.tcl logic, 7 threads | 173 drivers resized in three steps; router 4,503 to 0; antenna 8 nets then none; report setup +0.055, 50 slew pins | 12.345 | +0.055 (stage report) | 0.0 | -0.068 (stage report) | | 0 | | | route_sixth.rst |
| run K, ECO round 1 | 35c530a, make eco84, 7 threads, from the first pass's database | 270 cells (resizing; repair_design stopped with RSZ-0074); 660 nets rerouted to 0 | 11.851 | -0.223 (stage report; -0.442 before) | -0.340 | -0.068 (stage report) | | 0 | | | eco_rounds.rst |
| run K, ECO round 2 | 001b7d7, 7 threads | 179 drivers resized on the extraction; 556 nets rerouted to 0; make eco-share: 465 of 147,160 instances (0.316%), pass | 11.851 | -0.223 (stage report) | -0.343 | -0.068 (stage report) | | 0 | | | eco_rounds.rst |
| CI, clean clone | 9885821 | all CI steps pass, 842 s (beside both sign-off runs) | | | | | | | | | |
| run K, final base, sign-off | signoff run --record -j 7 from the project root at 3211c9f, 59 min | SIGNOFF OPEN: 28 pass; electrical open (50 slew pins at ss, 4 at tt) | 12.345 | +0.052 | 0.0 | +0.004 (ff) | | clean | 115,012 (sign-off count) | 1,198,300 (cell area) | route_sixth.rst, signoff.csv |
| run K, final base, ECO period | endpoint_trace.tcl with the final SPEF | | 11.851 | -0.439 | -13.3 | | | | | | route_sixth.rst |
| run K, ECO revision, sign-off | signoff run signoff/ersa_fpe_eco.toml -D base=repaired_pass1 -j 7, beside the base's run | killed by the out-of-memory killer after 15 min; 12 classes had passed (lock, design, size, structure, bench, equiv, coverage, antenna, gatesim, frozen, placement, mutants); no verdict | 11.851 | | | | | | 115,012 | | eco_rounds.rst |
| hand-off views | make views VIEW_VARIANT=repaired and =eco84 (3211c9f checkouts), one session a corner | GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC of func and shift, for both revisions, under build/views (not committed); clk to m_pose_tvalid 5.46 / 3.00 / 1.96 ns at ss / tt / ff on run K before repair | | | | | | | | | |
| run K, ECO revision, second sign-off | signoff run signoff/ersa_fpe_eco.toml -D base=repaired_pass1 -j 6, started from the 9885821 checkout (alone, then beside CI) | incomplete at this record: 23 classes pass; slack and electrical open on their rows; power failed on the configuration (workload at 12.345 ns), ir not run; routing and drc still running | 11.851 | -0.225 (2 endpoints) | -0.349 | | | | 115,012 | | eco_rounds.rst |
| CI, clean clone | 0fa5b8c | all CI steps pass, 751 s (beside the ECO sign-off) | | | | | | | | | |
| mutants, new bench | b605daa's bench on 4217355's RTL, signoff --only mutants -j 4 | bank_yy mutant caught by the backtoback run's scan_mode phase | | | | | | | | | test_plan.rst (Mutation check) |
| gatesim, new bench | b605daa's bench, signoff --only gatesim -D variant=base -D stage=4_cts (run L's tree database) | 24 of 24 items pass, 287 s | | | | | | | | | |
| CI, clean clone | b605daa | all CI steps pass, 782 s (beside run L's detailed routing) | | | | | | | | | |
| run L, base flow | 4217355, make route NUM_CORES=14 in an empty build folder | every figure equal to run K's: 121,258 cells, repair table +0.321 ns, no overflow, router 87,338 to 0, 9 antenna nets; 2 h 10 min | 12.345 | +0.321 (repair table, func) | | +0.040 (flow SDC) | 0 | 0 | 121,258 | 760,211 | rebuild_runL.rst |
| run L, repair stage, first pass | b605daa, make final NUM_CORES=14 | the same edits as run K (9,255 cells); DRT-1231 on the same two reset pins, resumed by eco_edit_step.sh; router 81,411 to 0; antenna 51, 6, 1 nets; report setup +0.052, 62 slew pins | 12.345 | +0.052 (stage report) | 0.0 | -0.067 (stage report) | | 0 | | | rebuild_runL.rst |
| run L, final base (repair stage, slew pass) | b605daa, same make final | resizing only (its buffering did not run, ECO_PARASITICS not passed on): 173 drivers resized, router to 0, antenna 8 nets then none; report setup +0.055, 50 slew pins, run K's figures | 12.345 | +0.055 (stage report) | 0.0 | -0.068 (stage report) | | 0 | | | rebuild_runL.rst |
| run L, slew pass with buffering (trial) | 69ad843, make eco-second ECO_VARIANT=repairedb, 4 threads | 52 repeaters (the APB outputs among them) and 6 clock-driver copies; router to 0, antenna 9 nets; 36 slew pins, but the copies moved three tree roots: hold -1.323, setup -0.056 (stage report) | 12.345 | -0.056 (stage report) | -0.188 | -1.323 (stage report) | | 0 | | | rebuild_runL.rst |
| run L, ECO round 1 | b605daa, make eco84 NUM_CORES=7, from run L's final base | 273 cells (resizing; repair_design stopped with RSZ-0074 as in run K); 630 nets rerouted to 0; no antenna net | 11.851 | -0.219 (stage report; -0.439 before) | -2.971 | -0.068 (stage report) | | 0 | | | rebuild_runL.rst |
| run L, own checks, final base | b605daa, make own-checks FLOW_VARIANT=repaired | bench 12 of 12, latency 2,176, reset check, utilization 54.10%, scan flush 9 of 9 pass; clock report fails: skew 0.903 ss / 0.393 ff, four SRAM offsets (run K's figures) | | | | | | | | | rebuild_runL.rst |
| run L, ECO round 2 | 786294e, make eco84 ECO84_RESUME=round2 NUM_CORES=7 (a first start at b605daa, with clock-driver copies, stopped in its routing) | 19 drivers resized, repeaters on 55 data nets, clock nets left; 179 nets rerouted to 0, antenna 4 nets then none; make eco-share: 351 of 147,173 instances (0.238%), pass | 11.851 | -0.219 (stage report) | -2.976 | -0.068 (stage report) | | 0 | | | rebuild_runL.rst |
| run L, own checks, ECO revision | 786294e, make own-checks FLOW_VARIANT=eco84 | all pass but the clock report (skew 0.903 ss / 0.392 ff, four SRAM offsets) | | | | | | | | | rebuild_runL.rst |
| hand-off views, run L | b605daa, make views VIEW_VARIANT=repaired and =eco84 | both revisions' views built under build/views (not committed), about 7 minutes each | | | | | | | | | |
| CI, clean clone | 75b7eb6 | all CI steps pass, 612 s (beside the ECO sign-off) | | | | | | | | | |
| run L, final base, sign-off | signoff run signoff/ersa_fpe.toml --record -j 7 from a clean checkout of b605daa, 66 min (beside ECO rounds) | SIGNOFF OPEN: 27 pass, electrical open (50 slew pins at ss); runs/signoff.csv written unchanged | 12.345 | +0.052 | 0.0 | +0.004 (ff) | | clean | 115,012 (sign-off count) | 1,198,304 (cell area) | rebuild_runL.rst, signoff.csv |
| run L, ECO revision, sign-off | signoff run signoff/ersa_fpe_eco.toml -j 8 from a clean checkout of 75b7eb6, 49 min | SIGNOFF FAIL: 27 pass; slack and electrical open; record failed (no row for the configuration in signoff.csv) | 11.851 | -0.222 (26 endpoints) | -3.003 | +0.004 (ff) | | clean | | 1,200,400 (cell area) | rebuild_runL.rst |
| probes of run L's sign-off | OpenROAD on run L's final databases with sign-off's SPEF | slew pins by cause: APB outputs 0.8 mm past round 2's halfway buffer, a router detour after a halfway buffer on a 127 um net, three small drivers whose upsized loads legalization moved, three clock nets set by their load | | | | | | | | | runM.rst |
| round 3 trial (no routing) | eco/round3.tcl on run L's round-2 database, 2 threads | 12 leaves, 19 clkbuf_1; stage setup -0.219 to +0.019 ns, hold unchanged | 11.851 | +0.019 (edits' timing) | | | | | | | runM.rst |
| run M, final base (repair stage, slew pass) | 78377ec, make eco-second ECO_VARIANT=repaired NUM_CORES=14, from run L's first pass, 29 min | 173 resized; 43 buf_8 on 19 nets (12 ports: a buffer at the port and 2 repeaters each); router 5,184 to 0; antenna 7 nets then none; report 42 slew pins | 12.345 | +0.048 (stage report) | 0.0 | -0.067 (stage report) | | 0 | | | runM.rst |
| run M, final base, sign-off | signoff run --record -j 7 from a clean checkout of 85d6c11, 41 min | SIGNOFF OPEN: 27 pass; electrical open (42 slew pins at ss, none at tt) | 12.345 | +0.045 | 0.0 | +0.0046 (ff) | | clean | 115,012 (sign-off count) | 1,198,940 (cell area) | runM.rst, signoff.csv |
| run M, own checks, final base | 85d6c11, make own-checks FLOW_VARIANT=repaired | bench, latency, reset check, utilization (54.11%), scan flush pass; clock report fails (skew 0.900 ss / 0.392 ff, four SRAM offsets) | | | | | | | | | runM.rst |
| CI, clean clone | 2283b74 | all CI steps pass, 633 s (beside ECO rounds) | | | | | | | | | |
| round 4 trial (no routing) | eco/round4.tcl's first form on run M's final base, 1 thread | root splits of clk_regs, clk_mom, clk_lanes each left 37 to 136 hold violators at ff (to -0.066 ns on global routes); the pclk split alone kept (0.585 to 0.439 ns) | 11.851 | | | | | | | | runM.rst |
| run M, ECO rounds 1 to 3 | 85d6c11, make eco84 NUM_CORES=8, 84 min | round 1: 273 cells, -0.446 to -0.226 ns (TNS -13.59 to -0.69), RSZ-0074 as before; round 2: 29 resized, no net long enough to buffer, slew 50 to 31; round 3: 10 clkbuf_1 on 9 leaves, -0.226 to +0.026; make eco-share: 314 of 147,213 (0.213%) | 11.851 | +0.026 (stage report) | 0.0 | -0.067 (stage report) | | 0 | | | runM.rst |
| run M, ECO revision after rounds 1 to 3, sign-off | signoff run signoff/ersa_fpe_eco.toml --record -j 7 from a clean checkout of ba9624d, 49 min | SIGNOFF OPEN: 28 pass; slack passes; electrical open (31 slew pins at ss, 29 on three clock nets); the configuration's first row in signoff.csv | 11.851 | +0.023 | 0.0 | +0.002 (tt) | | clean | 115,012 | 1,200,270 (cell area) | runM.rst |
| run M, own checks, ECO rounds 1 to 3 | ee7bd07, make own-checks FLOW_VARIANT=eco84 | all pass but the clock report (skew 0.902 ss / 0.392 ff, four SRAM offsets) | | | | | | | | | runM.rst |
| run M, ECO rounds 4 and 5 | acc7222's rounds, make eco84 ECO_VARIANT=eco84b ECO84_RESUME=round4 NUM_CORES=7; round 5's routing killed (out of memory beside a sign-off) and resumed at 14 threads | round 4: clk_regs, clk_lanes and pclk nets split (3 copies), slew pins 31 to 4; round 5: 188 hold buffers; make eco-share 516 of 147,213 (0.351%) | 11.851 | +0.024 (stage report) | 0.0 | -0.050 (stage report) | | 0 | | | runM.rst |
| hand-off views, run M | ee7bd07, make views VIEW_VARIANT=repaired and =eco84 (rounds 1 to 5) | built under build/views (not committed), 6 and 8 minutes | | | | | | | | | |
| run M, ECO rounds 1 to 5 (trial), sign-off | signoff run signoff/ersa_fpe_eco.toml --record -j 9 from a clean checkout of 81bac69 (record row not kept) | SIGNOFF FAIL: routing errored (a tile process killed beside CI), hold at tt -0.011 ns on one scan input, clk port skew 0.510 ns; electrical 4 slew pins; own clock report skew 1.182 ns at ss; rounds 4 and 5 moved to eco/trials | 11.851 | | | -0.011 (tt) | | | | | runM.rst |
| CI, clean clone | 2a2cb8b | all CI steps pass, 492 s (beside the trial's sign-off) | | | | | | | | | |
| CI, clean clone | 4f33e78 | all CI steps pass, 725 s (beside the release run's placement) | | | | | | | | | |
| stage hold probe | b225d1c, flow/scripts/hold_rc_probe.tcl on run M's final base, 2 threads | hold at ff -0.0664 ns on the stage's max-RC SPEF, +0.0079 ns on a min-RC extraction (sign-off +0.0046): the stage's hold figure is its parasitics | | | | -0.066 / +0.008 (ff) | | | | | release1.rst |
| release bars, run M's base | signoff run signoff/ersa_fpe.toml --release -j 5 from a clean checkout of 4f33e78, 44 min | SIGNOFF FAIL: 29 pass, electrical fails on its open row (42 slew pins at ss) | 12.345 | +0.045 | | +0.0046 | | clean | 115,012 | | release1.rst |
| release bars, run M's ECO revision | signoff run signoff/ersa_fpe_eco.toml --release -j 5, same checkout | killed by the out-of-memory killer after 30 min beside the release run's detailed routing; 13 checks had passed; not run again | 11.851 | | | | | | | | release1.rst |
| release 1.0, make signoff | make signoff NUM_CORES=14 in a clean clone of 4f33e78, empty build folder, 6 h 3 min | base SIGNOFF OPEN (29 pass, electrical open), ECO SIGNOFF OPEN (30 pass, electrical open); own checks pass but the clock report on both; both routed databases equal run M's (eco_compare, 0 instances and 0 nets changed) | 12.345 / 11.851 | +0.045 / +0.023 | 0.0 | +0.0046 / +0.0019 | 0 | clean | 115,012 (sign-off count) | 1,198,940 / 1,200,270 | release1.rst |
| mutation survivors | make mutant-proofs at 07f583e; signoff --only mutants -j 3 at 1f6a064 (544 s) and 3a4d2f1 (592 s) | four survivors proved equal at the ports, each proof failing on a broken copy; draw 28 of 30, 18 of 20 | | | | | | | | | mutants.rst |
| run N, placement | 3a4d2f1 settings (as release 1.0), make place NUM_CORES=14, empty build folder, 71 min | detailed placement | 12.345 | | | | | | | | runN.rst |
| run N, trial A | release 1.0's tree scripts on run N's placement, 3 threads | tree; global routing, repair, antennas | 12.345 | -0.655 (func, global routes) | -0.655 | -0.006 (ff) | 0 | | | | runN.rst |
| run N, trial B | 3a4d2f1's tree on the same placement, 4 threads (global routing again at 10 threads after EST-0005) | tree; global routing, repair, antennas | 12.345 | -0.172 (func, global routes) | -0.870 | -0.028 (ff) | 0 | | | | runN.rst |
| run N, trials C and D | B with the trunk rule; B with two slew passes | C stopped in the antenna repair at global routing (no GRT-0183); D stopped after the tree | | | | | | | | | runN.rst |
| CI, clean clone | 3fdef15 | all CI steps pass, 1,427 s (beside run N's detailed routing at 11 threads) | | | | | | | | | |
| routed leaf trim, tried | 3a4d2f1's trim_routed_leaves on trial B's global routes, 2 threads, 367 s | 639 of 1,629 leaves resized; leaf means spread 0.653 -> 0.699 ns at ss; taken out | | | | | | | | | runN.rst |
| CI, clean clone | 60a90a0 | all CI steps pass, 1,290 s | | | | | | | | | |
| run O, detailed routing of trial B | make route NUM_CORES=10 on run N's trial B global routes (base folder), 2 h 17 min, peak 9.3 GB | 27 router violations left (23 shorts, 4 spacing on met1 at one place in u_moment), 8 antenna nets | 12.345 | | | | | 27 | | | runO.rst |
| run O, tree trials E, G, H, I | scripts of runs/trials/ on run N's placement, 3 or 4 threads | E, G, H stopped after the tree step (6,185 to 12,122 delay buffers); I: clk skew 0.313/0.140 ns at the tree step against B's 0.292/0.113, stopped in global routing; the flow keeps B's tree step | 12.345 | | | | | | | | runO.rst |
| CI, clean clone | 9a21dd6 | all CI steps pass, 1,581 s (beside the routed repair stage at 11 threads) | | | | | | | | | |
| run O, routed repair stage on the new base | make final NUM_CORES=11 on run O's routed base (9a0d529's stage), three starts | first pass: 9,282 cells changed, 25,328 nets routed again to no violation after one DRT-1231 resume, antenna rounds 39, 7, 1, 0 nets; stage report after it: 57 slew pins at ss; second pass and sign-off not reached (stop landed) | 12.345 | +0.122 (stage, -0.378 before) | 0.0 | +0.182 ss, +0.012 tt, +0.003 ff (stage; -0.130, -0.129, -0.105 before) | | 0 | | | runO.rst |
| run P, mended RTL from an empty build folder | 9d8de09's RTL and flow, make synth, floorplan, place, route at 12 threads | detailed routing (1 h 13 min, 24 violations at one place, 8 antenna nets); routed repair stage: edits routed to no violation after one DRT-1231 resume, first antenna round stopped on DRT-1231 | 12.345 | -0.543 (global routing, after its repair); -0.659 before the stage's edits, -0.573 after its setup repair (estimate) | -3.7 (endpoints, global routing) | -0.093 at tt before the stage's edits; 54 hold buffers | 0 | 24 | 121,461 at synthesis | | runP.rst |
| run P, trial J at global routing | runO_J_cts_clk.patch on run P's placement, 3 threads | tree step and global routing; clk skew 0.662/0.234 ns against the flow's 0.526/0.169, not taken | 12.345 | -0.244 | | | 0 | | | | runP.rst |
| CI, clean clone | f7472c8 | all CI steps pass, 829 s (beside run P's global routing) | | | | | | | | | |
| CI, clean clone | 6e6e152 | all CI steps pass, 939 s | | | | | | | | | |
| run P, routed repair stage, first pass finished | flow of d057d9e (ECO_AFTER_EDITS) on the edit step's routed database | extraction and report after the first pass's edits; no antenna rounds | 12.345 | -0.773 (ss, extraction) | -5.246 | -0.023 at ff, -0.015 at tt | | | | | runP.rst |
| run P, routed repair stage, second pass | d057d9e (repeater chains, slew, hold), 12 threads | 78 loads onto 155 chain repeaters, 469 cells changed; routed after one DRT-1231 resume (57 min) to 2 violations | 12.345 | -0.097 (ss, extraction) | -0.175 | +0.047 at ff | | 2 | | | runP.rst |
| run P, routed repair stage, third pass | 6c5c84e (setup by resizing, hold), 12 threads | 158 cells upsized; routed after one DRT-1231 resume to 30 violations; first antenna round stopped (272 after 9 iterations); drc step to 5 violations (4 at one nand2_1's pins), second drc routing stopped at 5 | 12.345 | +0.431 (SPEF before routing) | | | | 30 | | | runP.rst |
| CI, clean clone | 6c5c84e | all CI steps pass, 1,082 s (beside the third pass's routing) | | | | | | | | | |
| CI, clean clone | 88d6f98 | all CI steps pass, 797 s | | | | | | | | | |
| CI, clean clone | b07d0c7 | all CI steps pass, 804 s (beside the antenna round's routing) | | | | | | | | | |
| run P, routed repair stage to the end, first final database | flow of b07d0c7 (resize of the cell with shorted pins; antenna rounds with fresh global routes), 12 threads, make eco-third ECO_AFTER_EDITS=1 | antenna rounds of 163, 16 and 0 nets, routed to no violation; extraction, report, fill, GDS (07:20 to 08:29) | 12.345 | +0.2045 (stage report, ss) | 0.0 | +0.287 ss, +0.097 tt, +0.050 ff (stage report) | | 0 | 149,153 placed | 1,227,616 | runP.rst |
| run P, sign-off of the first final database | signoff run signoff/ersa_fpe.toml -j 10 on the flow of 9cb190c, 64 min | SIGNOFF FAIL: 28 classes pass; record fails (figures moved from release 1.0's), electrical open (107 slew pins at ss, 14 at tt, 5 at ff) | 12.345 | +0.2045 (signoff, func, ss) | | +0.0499 (ff), +0.0972 (tt), +0.2869 (ss) | | 0 | 115,197 (sign-off's count) | 1,227,616 | runP.rst, reports/signoff_runP.txt |
| run P, own checks of the first final database | make own-checks FLOW_VARIANT=repaired NUM_CORES=2; clock report again at cd6f47b | bench, latency, reset check, utilization (54.60% without taps), scan flush pass; clock report fails: clk skew 0.717 ns at ss, 0.327 ns at ff, seven SRAM offsets at each corner | | | | | | | | | runP.rst |
| run P, trial of diode guides and wider drc releases | 6ac7f6b and 746e9ae from the same starting point as the first final database (variant folder repaired2), 12 threads, 09:00 to 11:35 | antenna rounds to 1 met2 short in the ROM; drc step to 39 violations, then 4,377 to 1,349 in five iterations, stopped; both changes taken out (93593ff) | 12.345 | | | | | 39 | | | runP.rst |
| run P, ECO starting point | flow/scripts/eco84_start_probe.tcl on the repaired base's routed database and last extraction | setup at 11.851 ns, func, ss | 11.851 | -0.290 | -1.225 | | | | | | runP.rst |
| run P, sign-off with --record | signoff run signoff/ersa_fpe.toml --record -j 12 at 6140bc2, 11:35 to 12:38 | SIGNOFF OPEN: 28 classes pass, electrical open (107 slew pins at ss); the base's rows of signoff.csv written | 12.345 | +0.2045 (signoff, func, ss) | | +0.0499 (ff) | | 0 | 115,197 (sign-off's count) | 1,227,616 | runP.rst |
| CI, clean clone | 06f9172 | all CI steps pass, 781 s | | | | | | | | | |
| run P, hand-off views of the base | make views on the first final database; make views-compare against the recording sign-off run | SDC port delays equal to sign-off's at all six mode/corner pairs (480 each) | 12.345 | | | | | | | | runP.rst, reports/views_compare_runP.txt |
| CI, clean clone | c790f71 | all CI steps pass, 709 s (beside round 1's routing) | | | | | | | | | |
| run P, ECO rounds, round 2's first start | make eco84 NUM_CORES=12 at d839630's rounds, round 2 with the flow's 0.5 ns chain margin (224 repeaters) | round 1: setup -0.507 ns after routing; round 2's routing at 525 violations after 14 iterations, stopped | 11.851 | -0.507 (stage report after round 1) | -0.607 | +0.050 (ff) | | 525 | | | runP.rst |
| run P, ECO rounds | make eco84 NUM_CORES=12 ECO84_RESUME=round2 at 326ee87's rounds (chains under 0.15 ns), 16:26 to 18:21 | rounds 2 and 3 routed to no violation; 58 slew pins at ss; eco-share 602 of 149,162 (0.404%) | 11.851 | +0.032 (stage report, ss) | 0.0 | +0.2865 ss, +0.0969 tt, +0.0498 ff | | 0 | 149,162 in the start, 61 added | | runP.rst, reports/eco_share_runP.txt |
| run P, ECO revision, sign-off's timing group | signoff run signoff/ersa_fpe_eco.toml --only timing -j 10, 18:25 to 18:44 (SIGNOFF PARTIAL) | slack, clocks, corners, constraints, exceptions, SDC pass; electrical open (58 slew pins at ss, 14 at tt) | 11.851 | +0.0322 (signoff timing group, func, ss) | | +0.0498 (ff) | | | | | runP.rst, reports/signoff_eco_timing_runP.txt |
| run P, ECO revision, views and own checks | make views VIEW_VARIANT=eco84, view_sdc_compare.sh against the timing group's run; make own-checks FLOW_VARIANT=eco84 NUM_CORES=2 | views' SDCs equal; bench, latency, reset check, utilization (54.65%), scan flush pass; clock report fails (0.717 / 0.327 ns) | | | | | | | | | runP.rst, reports/views_compare_eco84_runP.txt |
| CI, clean clone | 72f52b8 | all CI steps pass, 475 s | | | | | | | | | |
| CI, clean clone | f5db5cc | all CI steps pass, 503 s | | | | | | | | | |
| CI, clean clone | 0544f5a | all CI steps pass, 626 s (beside run Q's synthesis) | | | | | | | | | |
| run Q, through detailed routing | make signoff NUM_CORES=12 on a clean checkout of 0337719, empty build folder, 22:32 to 01:40 | synthesis to the routed base, every figure equal to run P's | 12.345 | -0.543 (global routing, after repair) | -64.2 | | 0 | 24 (8 antenna nets) | 121,461 at synthesis | | runQ.rst |
| run Q, routed repair stage, first pass | same make signoff, 01:40 to 02:51 | edits and routing equal to run P's first pass (DRT-1231 resume, then no violation) | 12.345 | -0.7725 (stage report, ss) | -5.246 | -0.0231 (ff), -0.0145 (tt) | | 0 | | | runQ.rst |
| run Q, routed repair stage, second pass | same make signoff, 02:51 to 04:03 | chains, slew and hold edits and the routing (DRT-1231 resume, 2 violations left) equal to run P's second pass | 12.345 | -0.0970 (stage report, ss) | | +0.0474 (ff) | | 2 | | | runQ.rst |
| CI, clean clone | 947f8e4 | all CI steps pass, 821 s; bench 48 of 48 (12 runs from four start states), the broken copy (sete_value[3] never loaded) fails 36 of 48 | | | | | | | | | |
| CI, clean clone | 11b59c9 | all CI steps pass, 796 s (beside run R's placement) | | | | | | | | | |
| run R, through detailed routing | make signoff NUM_CORES=12 on a clean checkout of a7fbde8, empty build folder, 19:56 to 22:36 | synthesis to the routed base, every figure equal to run Q's | 12.345 | -0.543 (global routing, after repair) | -64.2 | | 0 | 24 | 121,461 at synthesis | | runR.rst |
| run R, routed repair stage, first pass | same make signoff, 22:36 to 23:37 | edits and routing equal to run Q's first pass (DRT-1231 resume, then no violation) | 12.345 | -0.773 (stage report, ss) | -5.246 | -0.023 (ff) | | 0 | | | runR.rst |
| run R, routed repair stage, second pass | same make signoff, 23:37 to 00:25 | chains, slew and hold edits and the routing (DRT-1231 resume, 2 violations left) equal to run Q's second pass | 12.345 | -0.097 (stage report, ss) | -0.175 | +0.047 (ff) | | 2 | | | runR.rst |
| run R, routed repair stage, third pass to GDS | same make signoff, 00:25 to 02:04, unattended | setup and hold edits, routing (DRT-1231 resume, 30 left), antenna rounds with two ROM cells resized, no violation | 12.345 | -0.1612 (stage report and sign-off, ss; one endpoint) | -0.161 | +0.0497 (ff) | | 0 | | | runR.rst |
| run R, base sign-off | same make signoff, from 02:04, stopped with the session | 27 classes printed: slack fails (-0.16124 ns), electrical open (124 slew pins at ss), 25 pass; drc, goals, record not printed | 12.345 | -0.16124 | | | | | | | runR.rst |
