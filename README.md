# Ersa-FPE

Ersa-FPE is the square-fiducial pose engine of a vision companion chip. For every marker candidate the
contour tracer sends a closed contour of up to 512 points and a 90x90 binarized tile. The engine fits the
four sides, forms the homography, derives and refines the planar pose on four 24-bit multiply-accumulate
lanes with a shared Goldschmidt reciprocal unit, reads the 6x6 payload from the tile, matches it against up
to 1,024 codes in four rotations and sends an 8-beat pose record, exactly 2,176 cycles after the contour's
last beat. It takes one candidate every 1,600 cycles. The block is one flat level, `ersa_fpe`, in sky130hd
with nine OpenRAM macros, built with OpenROAD-flow-scripts. The base revision targets 81 MHz; a timing ECO
on the routed database is to take it to 84.375 MHz.

![Routed layout](runs/img/routed.png)

The picture is run P's final database of the base revision (mended RTL of 9d8de09, flow of
b07d0c7): the nine SRAMs along the north and south edges, the standard cells between them coloured by
unit, each lane in a colour of its own, and the ten worst setup paths at ss with the final SPEF as black
lines, all ending at the sequencer's `fetched` register behind the microcode ROM (`make routed-picture
FLOW_VARIANT=repaired`).
`runs/img/placed.png` is the placement with the lane cluster (`runs/placed_lane_cluster.rst`).

## Status

**Delivered: release 1.0 (4f33e78), the last release.** Both of its revisions carry the microprogram from
before the mend, whose R is not a rotation (max |R^T R - I| = 0.1075 and det R = 0.8925 on the 14.8 px
case that the tests hold), and both are SIGNOFF OPEN (Release). **No layout of main's RTL is signed off,
and release 1.1 has not been cut.**

**Last layouts that finished both revisions: run P** (`runs/runP.rst`), on the mended RTL of 9d8de09: the base's final
database (flow of b07d0c7) and the 84.375 MHz database that `make eco84` built on it (rounds of
326ee87). Main's flow, rounds and sign-off configurations at 0337719 are those of 326ee87 but for the text
of one pending row. Figures below name their run and are run P's unless marked.

- Base, 81 MHz: **SIGNOFF OPEN**, electrical open alone (`signoff run signoff/ersa_fpe.toml --record -j
  12`, excerpt in `runs/reports/signoff_runP.txt`).
- 84.375 MHz: **not signed off.** Only sign-off's timing group ran on it (`--only timing`, SIGNOFF
  PARTIAL, `runs/reports/signoff_eco_timing_runP.txt`). The whole sign-off (`signoff run
  signoff/ersa_fpe_eco.toml --record`) has not run, so no equivalence proof, gate-level simulation, DRC,
  LVS, antenna, IR-drop, power or record class has judged it, and the ECO rows of `runs/signoff.csv` are
  still release 1.0's.

**Run R has not finished either revision, and its base misses setup** (`runs/runR.rst`). `make signoff
NUM_CORES=12` (the release's command: both revisions to GDS, both sign-off configurations with
`--record` and the own checks), started on a clean checkout of a7fbde8 in an empty build folder, repeated
run Q's figures through the routed repair stage's second pass and took the third pass, fill and GDS to
the end unattended. That base misses setup by 0.161 ns at ss on one endpoint (`u_sequencer/in_index[0]`
to `in_data[8]`, through second-pass chain repeaters into a net of 380.6 fF), by the stage's report and
by sign-off's slack class alike, and has 124 slew pins over 0.5 ns at ss. Its sign-off and `make eco84`
were stopped before they finished; the cause of the miss has not been mended. The stage key
(`scripts/stage.sh`) covers the layout's sources apart from the rest, so a later `make signoff` of the
same layout sources in the same build folder resumes after run R's last finished stage.

**RTL.** The microprogram of 9d8de09 makes the pose's R orthonormal: both columns are brought to unit
length by RSQ and replaced by the orthonormal pair nearest to them (specification, Pose microsequence).
The bench and the model tests check R on every record that is neither degenerate nor saturated (max |R^T
R - I| and |det R - 1| within 1e-5); main passes all 48 bench runs, the twelve of `design.json` each from
all-zero, all-one and two random start states (worst 1.15e-6), and release 1.0's microprogram fails 4 of
the twelve from all zeros. **Netlist freeze** is declared at 9d8de09: it changes only the microprogram
ROM and its constant ROM (`rtl/pose_ucode_rom.sv`, `rtl/pose_const_rom.sv`) and keeps the latency (2,176
cycles), the nine scan chains, the macro placement, pins, outline (die 3,439.88 x 1,732.64 um, core
(10.12, 10.88) to (3,429.76, 1,721.76) um) and power grid, which the flow's scripts build unchanged;
after the base, only the ECO's resizing, buffering and moves change the layout. Scripts that no current
build runs stay in the tree, outside the build and CI: run M's trial rounds 4 and 5 (`eco/trials/`) run
on release 1.0's databases at 81bac69, and the tree trials' patches (`runs/trials/`) apply at dbb50af.

**Base revision of run P.** The recording sign-off passes 28 classes, among them **slack** (setup
+0.2045 ns at ss in func, worst `u_sequencer/loop_count[0][4]` to `fetched[48]`; hold +0.0499 ns at ff),
**routing, drc, lvs, antenna, clocks, ir, power, equiv, rtl, gatesim, coverage, mutants, crossings, size,
lock, goals and record**. **Electrical** is open on its pending row: 107 pins over the 0.5 ns slew limit
at ss, 14 at tt and 5 at ff (worst `u_sequencer/u_rom/_6932_/A1`, 1.511 ns). That run wrote the base's
rows of `runs/signoff.csv`. The routed repair stage's own report gave the same slacks at all three
corners to the fourth digit. Its hand-off views (`make views`) have SDCs whose 480 port delays, reference
pins included, equal those that the recording run timed at each mode and corner (`make views-compare`,
`scripts/view_sdc_compare.sh`, which fails on a changed delay or a missing file;
`runs/reports/views_compare_runP.txt`). The own checks (`make own-checks FLOW_VARIANT=repaired
NUM_CORES=2`): bench 12 of 12, latency 2,176 for every record, reset check, utilization (54.60% without
taps) and scan flush (9 of 9 chains) pass; the clock report fails on skew and on seven SRAMs' clock
offsets (What is open).

**84.375 MHz revision of run P.** `make eco84 NUM_CORES=12` ran rounds 1 to 3 (`eco/round*.tcl`) on a
copy of the base's routed database, routed every round to no violation and wrote the final database and
GDS. On the stage's extraction after round 3, at 11.851 ns: setup +0.032 ns at ss, hold +0.0498 ns at ff,
+0.0969 ns at tt and +0.2865 ns at ss, 58 slew pins over 0.5 ns at ss. `make eco-share`: 602 of 149,162
instances touched (0.404%, limit 3%), macros and special wiring unchanged
(`runs/reports/eco_share_runP.txt`). Sign-off's timing group gives the same slacks to the fourth digit
(+0.0322 ns setup at ss, +0.0498 ns hold at ff), passes slack, clocks, corners, constraints, exceptions
and SDC, and leaves electrical open on 58 slew pins at ss and 14 at tt. Its hand-off views' SDCs equal
what that run timed at every mode and corner (`runs/reports/views_compare_eco84_runP.txt`). The own checks
(`make own-checks FLOW_VARIANT=eco84 NUM_CORES=2`): all pass but the clock report, as on the base.

CI (`.ci/run`) passed on a clean clone of 11b59c9 (796 s, beside run R's placement: `make test` 48 of 48
bench runs, `make bench-broken`, sign-off's mutation check 28 of 30 and 18 of 20, coverage, the flow
through global placement and its checks); the commits after it change only this README, the run records
and the integration notes.
Before that it passed on 947f8e4 (821 s), 0544f5a (626 s), f5db5cc (503 s), 72f52b8 (475 s), c790f71 (709 s), 06f9172 (781 s), f4e014e (877 s), b07d0c7 (804 s, beside the antenna round's routing),
88d6f98 (797 s), 6c5c84e (1,082 s) and on 4f33e78, release 1.0 (725 s).

## Targets and results

Base revision at 81 MHz (12.345 ns), ECO revision at 84.375 MHz (11.851 ns). The base column is run P's
final database on the mended RTL: rows marked `signoff` come from its sign-off (flow of b07d0c7,
`runs/runP.rst`). The ECO column is the database of `make eco84` on that base (rounds 1 to 3); it has
not been through sign-off. Its timing, slew and clock figures come from sign-off's timing group alone
(`signoff run signoff/ersa_fpe_eco.toml --only timing`, SIGNOFF PARTIAL, `runs/reports/signoff_eco_timing_runP.txt`),
and a row that only the whole sign-off or the own checks measure says "not run". Release 1.0's ECO revision (old
RTL) is in `runs/release1.rst`, and its figures are still the ECO rows of `runs/signoff.csv`.

| Target | Specification | Base, 81 MHz (run P, mended RTL) | ECO, 84.375 MHz (run P's rounds, not signed off) | Run |
|---|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | same RTL | bench `test=workload,seed=1`; `make latency-check`, CI; `signoff` goal |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | same RTL | bench, all 48 runs; `make latency-check`, CI; `signoff` goals |
| Bench | all runs pass | 48 of 48 (12 runs, each from all zeros, all ones and two random starts), R orthonormal within 1e-5 on every record; a copy with `sete_value[3]` never loaded fails all 36 runs from non-zero starts (`make bench-broken`) | same RTL | `make test`, CI |
| Coverage | 90% of lines and branches | 95.77% of lines, 94.33% of branches | not run | `signoff`, run P |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 in control (90%) | not run | `signoff`, run P |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | same RTL | `make reset-check`, CI |
| Cells | about 122,000 planned (at most 244,000) | 121,452 at synthesis; 115,197 by sign-off's count; 149,153 placed | 149,162 placed in the base's routed database, 61 added | `signoff`, run P |
| Outline (goal) | die 5,955,000 to 5,965,000 um2 | 3,439.88 x 1,732.64 um (5.9601e6 um2), goals pass | same outline; macros and special wiring unchanged (`make eco-share`) | `signoff`, run P |
| Starting utilization, aspect | 46%, 2:1 | 46.6%, 2.00:1 | | `make check-floorplan`, run F |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass | | `make check-floorplan`, CI |
| Scan flush | every chain shifts | 9 of 9 chains (1,833 shift cycles) | 9 of 9 chains (1,833 shift cycles) | `make scan-flush` on the final database; CI on the placed database |
| Global routing | no overflow | 0 overflowed edges | | run P |
| Setup at ss, routed | met in func and shift | +0.2045 ns at 12.345 ns in func (`u_sequencer/loop_count[0][4]` to `fetched[48]`); shift +5.85 ns | +0.0322 ns at 11.851 ns in func; shift +5.85 ns (sign-off's timing group) | `signoff` |
| Hold at every corner | met | +0.0499 ns at ff, +0.0972 ns at tt, +0.2869 ns at ss (func and shift) | +0.0498 ns at ff, +0.0969 ns at tt, +0.2865 ns at ss (sign-off's timing group) | `signoff` |
| Routing, DRC, LVS, antennas | clean | clean: 0 router violations, 236 KLayout rules, LVS of 585,542 instances | every round routed to 0 router violations and no antenna net; sign-off's checks not run | `signoff` |
| Slew, capacitance | Liberty and SDC limits | 107 pins over 0.5 ns at ss, 14 at tt, 5 at ff (worst `u_sequencer/u_rom/_6932_/A1` 1.511 ns); no capacitance or fan-out pin | 58 pins over 0.5 ns at ss, 14 at tt, none at ff (worst `u_sequencer/u_rom/_6971_/B` 1.033 ns); no capacitance or fan-out pin (sign-off's timing group) | `signoff` |
| Clock-pin slew, tt | 150 ps | 105.3 ps, no pin over | 105.2 ps (sign-off's timing group) | `signoff` |
| Port skew (sign-off) | 0.5 ns clk, 0.6 ns pclk | clk 0.330 ns, pclk 0.097 ns at ss | clk 0.331 ns (sign-off's timing group) | `signoff` |
| Clock skew, ss / ff | 0.30 / 0.15 ns | 0.717 ns at ss, 0.327 ns at ff (fails) | 0.717 ns at ss, 0.327 ns at ff (fails) | `make clock-report` with the final SPEF |
| Insertion delay, clk, ss | at most 8 ns | 5.76 to 6.48 ns (mean 6.11) over 12,631 sinks | 5.76 to 6.48 ns (mean 6.11) over 12,631 sinks | same |
| Power, IR drop | drop at most 3% per rail | 177.5 mW at tt on the workload; IR drop 0.60% (10.9 mV); SRAMs from their typical view | not run | `signoff` |
| Equivalence, netlist against the RTL | final netlist equal to synthesis; every register | pass (102 of 39,366 compare points on 20,000 random cycles rather than a proof) | not run | `signoff` |
| ECO share | at most 3% of the base's instances | | 602 of 149,162 (0.404%), `runs/reports/eco_share_runP.txt` | `make eco-share` |
| Hand-off views | GDS, LEF, Liberty, SPEF and SDC by mode and corner | built from run P's final database; the 480 port delays of each mode's SDC at each corner equal those that sign-off timed there (`runs/reports/views_compare_runP.txt`) | built from `make eco84`'s final database; the 480 port delays of each SDC equal those that sign-off's timing group timed (`runs/reports/views_compare_eco84_runP.txt`) | `make views`, `make views-compare` |
| Period (goal) | 11.851 ns for the ECO | 12.345 | 11.851 | `signoff_eco` |

## What is open

- Base sign-off: SIGNOFF OPEN on electrical (next item); every other class passes, and record has the
  base's figures of run P since its `--record` run.
- Base, electrical: 107 pins over 0.5 ns at ss on run P's final database, in two groups. Nets that
  run far round (`flow/scripts/wire_detours.tcl`: six nets over 300 um and three times their pins' half
  perimeter plus 50 um; four of them made by its antenna rounds' fresh global routes, the source of its
  worst pins (a trial without those routes did not route clean, `runs/runP.rst`), and two, `u_sequencer/u_rom/net5168` (1,115 um for 252 um) and
  `g_lane[3].u_lane/u_window/u_mask/net15044`, from the second pass's routing), and the rest, among them
  an SRAM address (`u_dict3/u_macro/addr0[6]`, 0.69 ns), hold buffers of the second pass on scan inputs
  (`g_lane[2].u_lane/hold21119`, 0.62 ns), the pclk root and long nets with many diodes. The third pass
  repairs setup and hold only, so nothing after the second pass's slew repair mends them.
- 84.375 MHz revision of main's RTL: its whole sign-off (`signoff run signoff/ersa_fpe_eco.toml
  --record`) and release 1.1 have not run. Run P's databases are gone from the build folder, so both wait
  for a base of main's RTL that meets timing: run R's base (Status, `runs/runR.rst`) misses setup by
  0.161 ns at ss on `u_sequencer/in_index[0]` to `in_data[8]`, where a second-pass chain repeater drives
  380.6 fF into `u_sequencer/wire15496` (1.52 ns slew, the worst of 124 slew pins at ss). The path lost at
  least 0.064 ns after the second pass, in the third pass's routing or its antenna rounds; which one, and
  the mend, are open.
  Electrical is open there too: 58 slew pins over 0.5 ns at ss and 14 at tt (worst
  `u_sequencer/u_rom/_6971_/B`, 1.033 ns). Round 2's slew repair left 68 nets over 0.45 ns whose drivers
  are at their largest size on short nets, clock nets and `pclk`. Round 1's setup repair, by sizing
  alone, made a path that had met fail (`fetched[11]` to `fetched[30]`, -0.507 ns, behind a buf_8 into
  0.284 pF), which round 2 mended. Every round's routing met violations in the ROM's dense place (below).
- The clock report (own check) fails on skew, as in every earlier run: clk skew 0.717 ns at ss and 0.327 ns at ff on run P's final database against 0.30 and 0.15 ns (release 1.0: 0.900 and 0.392 ns), and seven SRAMs' clock offsets at each corner (worst `u_tbuf1`, +0.204 ns from its launch registers at ss). The tree builder does
  not balance the gated branches against the free ones, and the global routes add more wire on the lanes'
  branch (+0.63 ns) than on the free registers (+0.35 ns), so branches balanced at the tree step part by
  about 0.3 ns; no repair after routing moves insertion. Sign-off's own clock checks (clock-pin slew, port
  skew) pass. The attempts (run E0's tree, small leaf clusters, the lane cluster, run N's tree, run O's
  estimate fixes, trial J's heavier clock wires) are recorded in `runs/runN.rst`, `runs/runO.rst` and
  `runs/runP.rst`; none is in the flow but run N's tree.
- Routing in the routed repair stage: every routing starts from hundreds to thousands of violations
  although few nets are released (658 for 21 nets in run P's drc step), possibly from the access points
  that each routing computes anew (`eco_clear_access` in `flow/scripts/eco.tcl`); not examined. In run P
  the router stopped with DRT-1231 on `g_lane[3].u_lane/flags[16]` `RESET_B`, a pin that no edit reaches,
  in three routings (and on `g_lane[1].u_lane/accumulator[15]` `RESET_B` in one), each resumed at about
  7 minutes' cost. The ROM's densest place, around (718 to 775,
  585 to 612) um, where the second pass's chain repeaters stand, routed clean only after one cell there
  (`u_sequencer/u_rom/_6902_`, whose two input pins the router kept shorting) was resized, and the trial
  with other guides (`runs/runP.rst`) did not route it clean at all: the base's routing there is fragile. The
  ECO rounds met it again: round 2's routing (252 nets) started from 4,750 violations, worked on about one
  thread for most of its 61 minutes and left 30 there, between x = 731 and 792 um and y = 570 and 649 um,
  which the antenna round then routed clean after resizing two ROM cells with shorted input pins.
- The stage's one-cell proof on the full design (`make eco-proof`) keeps every other wire but leaves two
  router violations against a held net.
- The clock trunks keep the default rule, not the plan's double-width rule (GRT-0183 on a trunk in run
  E0). Run N's trial C put the rule on every trunk: global routing passed, but the router dropped it on
  congested clock nets (GRT-0273), and the trial was stopped before detailed routing (`runs/runN.rst`).
- The rtl check leaves 102 of 39,366 compare points (`u_matcher.distance`) to 20,000 random cycles rather
  than a proof.
- The sign-off mutation check leaves four survivors over its two draws (28 of 30 over all modules, 18 of
  20 in control logic, run P's sign-off; the same draw since a1ad578): an inverted clock-gate test enable
  and a reset synchronizer stage stuck at 1 (all modules), and two sampler `consume_used` mutants
  (control). Each is kept as a survivor with a formal proof that the ports can't show it under the
  specified clocks, resets and scan inputs
  (`make mutant-proofs`, in CI; each proof also fails on a broken copy). The proofs start from all-zero
  registers and hold `scan_en` and `scan_mode` low, and for the moment accumulator and the lanes the
  gate-open case rests on a proved property (every control register clear while the gate is closed)
  plus a written argument for the data registers, not a full machine proof (`doc/test_plan.rst`,
  Mutation check).
- The design is about 3.2 times the requirements' 38,000 cells. The locked plan (244,000 as the ceiling of
  about 122,000 planned) holds it; LANES stays 4, the only value the microprogram supports.
- Release 1.0 (4f33e78) carries its own open items: both revisions SIGNOFF OPEN on electrical (42 and 31
  slew pins at ss, most on three clock nets driven by clkbuf_16 cells) and the clock report's skew (0.900
  and 0.902 ns at ss) (Release, `runs/release1.rst`).

## Release

**Release 1.0 is commit 4f33e78.** `make signoff NUM_CORES=14` from a clean checkout of it, in an empty
build folder, rebuilt both revisions to GDS and ran both sign-off configurations and the project's own
checks (`runs/release1.rst`, excerpts in `runs/reports/signoff_release1.txt`):

| Revision | Sign-off verdict | Own checks |
|---|---|---|
| Base, 81 MHz (`signoff/ersa_fpe.toml`) | SIGNOFF OPEN: 29 pass, electrical open | all pass but the clock report |
| ECO, 84.375 MHz (`signoff/ersa_fpe_eco.toml`) | SIGNOFF OPEN: 30 pass, electrical open | all pass but the clock report |

Neither revision is signed off. The open items, each with its figure and cause under What is open:

- electrical, both revisions: slew over 0.5 ns at ss on 42 pins (base) and 31 pins (ECO), most of them on
  three clock nets driven by clkbuf_16 cells;
- the project's clock report, both revisions: clk skew 0.900 ns at ss and 0.392 ns at ff against 0.30 and
  0.15 ns, and four SRAMs' clock offsets.

`signoff run signoff/ersa_fpe.toml --release` on the base (run M's database, equal to the release's, from a
clean checkout of 4f33e78) gives SIGNOFF FAIL on electrical alone, 29 checks passing. The same run of the
ECO configuration was killed for memory beside the release build and has not been run again. Commits up to
1f6a064 changed documents, records and one probe script (`flow/scripts/hold_rc_probe.tcl`). From 3a4d2f1 on,
main changes the clock tree, the routed repair stage and `make signoff` itself, so it no longer
builds release 1.0's databases.

## Pose refinement

The pose refinement is a reduced four-parameter Gauss-Newton (the tilts about the marker's two diagonals,
the spin and the scale, with the centre kept on its image ray), three steps, not the full six-parameter
one. Against the true pose of 1,000 generated scenes (`scripts/refinement_error.py 1000 2024`, the script
of 0b080fe on the microprogram of 9d8de09) the engine's median rotation error is 0.048 degrees for markers
of 100 to 400 px, 1.13 degrees for 30 to 100 px and 25.5 degrees for 12 to 30 px. Three full six-parameter
steps in double precision give 0.024, 0.155 and 8.2 degrees, and no refinement 0.18, 4.8 and 47 degrees.
The engine matches the reduced method in double precision, so the gap is the method's (specification, Pose
microsequence). Below 30 px every method is poor (95th percentile above 115 degrees), often because the
residual picks the wrong one of the two planar solutions.


## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest and NumPy,
and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). The test command is `make test`.

| Command | What it does |
|---|---|
| `make test` | model tests (pytest) and every bench run from each start state (all zeros, all ones, two random); this is the test command CI calls. `make bench-broken` runs the bench on a copy of the RTL with a fault that only a non-zero start shows, and passes only if a run fails |
| `make lint` | Verilator lint of the RTL |
| `make ucode` / `make cases` | regenerate the microcode ROM / the bench's cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route` | flow stages, results under `build/flow/results/sky130hd/ersa_fpe/base` |
| `make final` | the base revision's final database: the routed repair stage on the routed base (three passes), fill and GDS, under `build/flow/results/sky130hd/ersa_fpe/repaired`, which sign-off judges |
| `make eco` | the routed repair stage on the base's routed database, in the variant folder `repaired` (`ECO_VARIANT`): `make eco-first` (repair), `make eco-second` (repeater chains, slew and hold from the first's `5_2_route_first.odb`), then `make eco-third` (setup by resizing and hold, antenna rounds, fill and GDS); `ECO_AFTER_EDITS=1` finishes a pass after its edit step; a DRT-1231 stop of the router is resumed by itself (`doc/spec/eco.rst`) |
| `make eco84` | the 84.375 MHz rounds (`eco/round*.tcl`) on a copy of the repaired base's routed database, then `make eco-share`; `ECO84_RESUME=round2` starts again at a round |
| `make eco-proof` | the routed repair stage on a one-cell change (one resize, one buffer), compared wire by wire |
| `make eco-share`, `eco-share-broken` | the ECO's share of the base's instances, from the two databases |
| `make routed-picture` | `runs/img/routed.png` from the final database, with the router's violations marked |
| `make views` | hand-off views (GDS, LEF, netlist, and for ss, tt and ff a timing model, a SPEF and the SDC of each mode, read at that corner) under `build/views/repaired` (the base), or `build/views/eco84` with `VIEW_VARIANT=eco84` |
| `make views-compare` | the port delays of each mode's SDC at each corner of `VIEW_VARIANT` against the constraints that its finished sign-off run timed there (`scripts/view_sdc_compare.sh`) |
| `make power-sources` | the IR check's feed points, `signoff/power_sources.toml`, from the floorplan database |
| `make place-report` | placed timing at both periods, congestion estimate, `runs/img/placed.png` |
| `make endpoint-trace` | setup slack at one list of endpoints on any stage's database (`TRACE_ODB`, `TRACE_STAGE`, `SPEF`) |
| `make check-floorplan`, `utilization`, `clock-report`, `latency-check`, `reset-check`, `scan-flush` | the project's own checks; each has a `-broken` target that must see it fail |
| `make signoff-quick` | `signoff run --only lock,design,bench` |
| `make signoff` | both revisions from this checkout to GDS, both sign-off configurations and `make own-checks` on each, stage by stage (`scripts/stage.sh`); a build folder that an earlier `make signoff` of the same sources (by content, tools and thread counts) left resumes after its last finished stage, and the stage times are printed at the end and kept in `build/stamps/times` |
| `make mutant-proofs` | formal proofs that the mutation check's four survivors can't show at the ports, each also on a broken copy that must fail (`tb/formal/`) |
| `make own-checks` | bench, latency, reset check, utilization, clock report with the final SPEF and scan flush on the final database of `FLOW_VARIANT` |
| `make signoff-eco` | `signoff run signoff/ersa_fpe_eco.toml` on the 84.375 MHz revision |

Documents: `doc/specification.rst` (function, formats, schedule, microsequence, floorplan, clocking, the
clock tree and the timing ECO), `doc/interface.rst` (ports, registers, record), `doc/integration.rst` (what
chip integration needs to place and connect the block), `doc/design_review.rst` (review table),
`doc/test_plan.rst` (bench runs and what they cover). `runs/README.md` lists the runs and their records.
