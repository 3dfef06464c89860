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

The picture is the base revision's final database (run K, RTL of 5a2bc5e, after the routed repair
stage): the nine SRAMs along the north and south edges, the standard cells between them coloured by unit,
each lane in a colour of its own, and the ten worst setup paths at ss with the final SPEF as black lines
(`make routed-picture FLOW_VARIANT=repaired`). Run L, below, rebuilt the same database cell for cell.
`runs/img/placed.png` is the placement with the lane cluster (`runs/placed_lane_cluster.rst`).

## Status

Every result was rebuilt from this repository in an empty build folder (run L, `runs/rebuild_runL.rst`),
after run K's databases were lost with the machine that held them: the base flow at 4217355 (`make route`),
the routed repair stage at b605daa (`make final`), the ECO rounds (round 1 at b605daa, round 2 at 786294e,
`make eco84 ECO84_RESUME=round2`) and the sign-off runs from clean checkouts. Run L repeats run K figure for
figure up to the final base: 121,258 cells, the same repair tables, router and antenna counts, the same
edits in both passes of the repair stage, and a sign-off record (`runs/signoff.csv`) that did not change.
The flow repeats at 7 and 14 threads.

**Base revision, 81 MHz: SIGNOFF OPEN (not signed off).** `signoff run signoff/ersa_fpe.toml --record -j 7`
on run L's final base, from a clean checkout of b605daa, 66 minutes: 27 classes pass, among them **slack**
(setup +0.052 ns at ss in func, hold +0.004 ns at ff), **routing, drc, lvs, antenna, clocks, ir, power,
equiv, rtl, gatesim, coverage, mutants, size and goals**; only **electrical** is open, on its pending row:
50 pins over the 0.5 ns slew limit at ss (What is open). The lock is compared only in the project's own
checkout, where `signoff lock` passes; the run from the separate checkout gives it N/A.

**84.375 MHz revision: not signed off.** Two ECO rounds on a copy of run L's final base: round 1
(`eco/round1.tcl`, resizing and hold repair, 273 cells) took setup at 11.851 ns from -0.439 ns (TNS -13.25 ns)
to -0.219 ns (TNS -2.97 ns) by the stage's report, and round 2 (`eco/round2.tcl`, 19 drivers resized and
repeaters on 55 data nets) took its slew count from 52 pins to 42. Both rounds routed to no router
violation and no antenna net; `make eco-share` counts 351 of 147,173 instances touched (0.238%).
`signoff run signoff/ersa_fpe_eco.toml -j 8` from a clean checkout of 75b7eb6: **SIGNOFF FAIL**, 49 minutes. 27 classes pass, among them hold (+0.004 ns at ff), **routing, drc, lvs, antenna, clocks, ir** (0.59%, 10.7 mV), **power** (176.0 mW on the workload at 11.851 ns), **equiv, rtl, gatesim, frozen and goals** (period 11.851 ns, share). **Slack** (setup -0.222 ns on 26 endpoints) and **electrical** (42 slew pins, one capacitance pin) are open on their pending rows, and **record** failed because `runs/signoff.csv` has no row for this configuration yet: it wants one run with `--record`, committed (What is open).

**Netlist freeze** is declared at the base's sign-off commit 3211c9f: RTL of 5a2bc5e (latency constant
2,176 cycles), nine scan chains, the macro placement, pins, outline (die 3,439.88 x 1,732.64 um, core
(10.12, 10.88) to (3,429.76, 1,721.76) um) and power grid of run K; 121,258 cells at synthesis, 115,012
cells by sign-off's count, 147,160 instances in the repaired base's routed database without fill, decap
and tap cells. From here on only the ECO's resizing, buffering and moves change the layout.

The project's own checks on run L's final base (`make own-checks FLOW_VARIANT=repaired` at b605daa): bench
12 of 12, latency 2,176 for every record, reset check, utilization (54.10% without taps) and scan flush (9
of 9 chains) pass; the clock report fails on skew (0.903 ns at ss and 0.393 ns at ff against 0.30 and 0.15
ns) and on four SRAMs' clock offsets (What is open).

CI (`.ci/run`) passed on clean clones of b605daa (782 s) and 75b7eb6 (612 s); the commits after 75b7eb6 change documents, the runs record and the pending rows only.

## Targets and results

Base revision at 81 MHz (12.345 ns), ECO revision at 84.375 MHz (11.851 ns). Run K is the layout of the
frozen RTL (5a2bc5e) that first reached sign-off, routed with the flow settings of 20bd541 and mended by the
routed repair stage (`runs/route_sixth.rst`); run L rebuilt it cell for cell and carries the ECO rounds
(`runs/rebuild_runL.rst`). The rows marked `signoff` come from run L's whole sign-off runs (base at b605daa,
ECO revision at 75b7eb6), whose figures are in `runs/signoff.csv` (base) and `runs/rebuild_runL.rst`.

| Target | Specification | Base, 81 MHz | ECO, 84.375 MHz | Run |
|---|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | same RTL | bench `test=workload,seed=1`; `make latency-check`, CI |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | same RTL | bench, all 12 runs; `make latency-check`, CI |
| Bench | all runs pass | 12 of 12 | same RTL | `make test`, CI |
| Coverage | 90% of lines and branches | 95.04% of lines, 93.30% of branches | same RTL | `signoff`, run L |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | same RTL | `signoff`, run L |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | same RTL | `make reset-check`, CI |
| Cells | about 122,000 planned (at most 244,000) | 121,258 at synthesis (760,211 um2); 115,012 by sign-off's count | 115,012 by sign-off's count (sizes differ; 18 cells added: 2 hold buffers and 16 antenna diodes) | `make unit-cells`; `signoff`, run K |
| Outline (goal) | die 5,955,000 to 5,965,000 um2 | 3,439.88 x 1,732.64 um (die_area_um2 5.9601e6), goals pass | same outline | `signoff`, run K |
| Starting utilization, aspect | 46%, 2:1 | 46.6%, 2.00:1 | | `make check-floorplan`, run F |
| Lane route | at most 2.5 mm (specification, Floorplan) | 2.17 mm | | `make check-floorplan` on run G's second global placement |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass | | `make check-floorplan`, CI |
| Scan flush | every chain shifts | 9 of 9 chains (1,833 shift cycles) | 9 of 9 chains (1,833 shift cycles) | `make scan-flush` on the final databases; CI on the placed database |
| Global routing | no overflow | 0 overflowed edges (run I 162, run G 260, run F 513) | | run K |
| Setup at ss, routed, 12.345 ns | met in func and shift | +0.052 ns in func (worst `u_sequencer/in_index[0]` to `in_data[85]`); shift met with 13.3 ns | | `signoff`, run K final base |
| Setup at ss, routed, 11.851 ns | met in func and shift | -0.439 ns (TNS -13.25) on the final base (stage report of ECO round 1, before its edits) | -0.222 ns on 26 of 26,098 endpoints (TNS -3.003) by sign-off after rounds 1 and 2 (stage report -0.219) | `signoff_eco`, run L rounds 1 and 2 |
| Hold at every corner | met | +0.004 ns at ff, +0.005 ns at tt, +0.087 ns at ss (func and shift, at a lane's scan input) | +0.004 ns at ff, +0.005 ns at tt, +0.086 ns at ss by sign-off | `signoff` |
| Routing, DRC, LVS, antennas | clean | routing, DRC, LVS and antennas clean | routing, DRC, LVS and antennas clean by sign-off | `signoff` |
| Slew, capacitance | Liberty and SDC limits | 50 pins over 0.5 ns at ss (4 at tt, none at ff), worst `prdata[7]` 0.771 ns: 14 APB outputs, 29 pins of the pclk tree and their diodes, 7 data pins; no capacitance pin (first pass: 62 pins; run K before the stage: 2,862) | 42 pins over 0.5 ns at ss (2 at tt) and 1 capacitance pin by sign-off, worst `u_sequencer/slew_buffer_4021199/A` 1.564 ns | `signoff` |
| Clock-pin slew, tt | 150 ps | 124.7 ps at tt, no pin over | clocks pass | `signoff` |
| Clock skew, ss / ff | 0.30 / 0.15 ns | 0.903 ns at ss, 0.393 ns at ff | 0.903 ns at ss, 0.392 ns at ff | `make clock-report` with the final SPEF |
| Insertion delay, clk, ss | at most 8 ns | 4.60 to 5.50 ns (mean 4.95) over 12,631 sinks | 4.60 to 5.50 ns (mean 4.95) | same |
| Power, IR drop | drop at most 3% per rail | 170.9 mW at tt on the workload; IR drop 0.58% (10.4 mV) per rail; SRAMs from their typical view | 176.0 mW at tt on the workload at 11.851 ns; IR drop 0.59% (10.7 mV) per rail; SRAMs from their typical view | `signoff` |
| Equivalence, structure, netlist against the RTL | final netlist equal to synthesis; every register | pass (103 of 39,354 register compare points on 20,000 random cycles rather than a proof) | equiv, structure and rtl pass | `signoff` |
| ECO share | at most 3% of the base's instances | | 351 of 147,173 instances (0.238%); `make eco-share` passes | `make eco-share` (seen to fail on a broken copy); `signoff_eco` goal |
| Hand-off views | GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC by mode | built (`make views`), not committed | built (`make views VIEW_VARIANT=eco84`), not committed | run L (b605daa) |
| Period (goal) | 11.851 ns for the ECO | 12.345 | 11.851; goals pass (7 of 7) | `signoff_eco` |

## What is open

- Base, electrical: 50 pins over the 0.5 ns slew limit at ss (4 at tt), worst `prdata[7]` 0.771 ns and
  `pready` 0.713 ns: fourteen APB outputs (`prdata`, `pready`, `pslverr`), 29 pins on the pclk tree under
  `clkbuf_2_2_0_pclk` and their diodes, and seven data pins. The APB outputs end 1.2 mm from their output
  buffers, round `u_dict3`. The stage's first pass repairs slew on global-route parasitics with a 20%
  margin, and the extraction reads some nets higher still; its second pass resizes the drivers of the pins
  left over 0.45 ns, and those still over are driven by cells at their family's largest size. Four
  attempts: the stage on the SPEF alone (899 pins, new nets on the wire-load model), on global routes with
  margins (62 pins by sign-off), the resizing pass (50 pins, `runs/route_sixth.rst`), and a buffering pass
  (run L's trial, `runs/rebuild_runL.rst`): repeaters halfway along the data nets and copies of the clock
  drivers took the stage's count to 36 pins, but the copies moved three tree roots and hold fell to
  -1.3 ns. The pass now buffers data nets only (786294e); the base with it has not been built, so the
  signed-off base still has the resizing pass alone, because `make final` at b605daa never passed the
  SPEF setting to the pass (fixed in 69ad843).
- ECO revision, slack: setup -0.222 ns at ss in func on 26 of 26,098 endpoints (TNS -3.003 ns), worst
  `u_sequencer/in_index[0]` to `in_data[85]`, by sign-off. Round 1's setup repair can only resize, because
  buffering along the repaired base's global routes stops with RSZ-0074: the routes read back from the
  database's guides miss pins after the stage's detailed routing moved neighbours (`runs/eco_rounds.rst`).
  A round that rebuilds the global routes of the whole database before buffering was not tried, nor a
  third round.
- ECO revision, electrical: 42 pins over 0.5 ns at ss and one pin over its capacitance limit, by sign-off.
  The worst is a repeater of round 2 (`u_sequencer/slew_buffer_4021199/A`, 1.564 ns), whose input net from
  `u_sequencer/_5809_` read 145.8 fF after routing although the two cells stand 61 um apart; that net was
  not looked into. The clock-tree pins are left to a later round.
- ECO revision, record: sign-off's record check compares a run's figures with its row in
  `runs/signoff.csv`, which holds only the base's row. The revision's configuration needs one whole run
  with `--record`, whose row is then committed; run L's run was made without it, so the check failed.
- The clock report fails on skew (0.903 ns at ss, 0.393 ns at ff against 0.30 and 0.15 ns) and on the clock offsets of
  `u_cbuf1`, `u_dict2`, `u_dict3` and `u_tbuf1` (0.11 to 0.34 ns at ss): the tree builder does not balance
  the gated branches (`u_cg_lanes` alone spans 0.62 ns) against the free ones, and no repair after routing
  moves insertion. Sign-off's own clock checks (clock-pin slew, port skew) pass.
- The stage's one-cell proof on the full design (`make eco-proof`) keeps every other wire but leaves two
  router violations against a held net.
- The clock trunks keep the default rule, not the plan's double-width rule (GRT-0183 on a trunk in run
  E0).
- The rtl check leaves 103 compare points (`u_matcher.distance`) to 20,000 random cycles rather than a
  proof.
- The sign-off mutation check leaves four survivors in its draw (28 of 30 over all modules, 18 of 20 in
  control logic, `signoff run signoff/ersa_fpe.toml --only mutants -j 4` on a1ad578's RTL with this bench):
  an inverted clock-gate test enable, a reset synchronizer stage stuck at 1 and two sampler `consume_used`
  mutants, none of which is known to show at the ports (`doc/test_plan.rst`, Mutation check).
- The design is about 3.2 times the requirements' 38,000 cells. The locked plan (244,000 as the ceiling of
  about 122,000 planned) holds it; LANES stays 4, the only value the microprogram supports.
- Release 1.0 is not named: run L rebuilt both revisions from the repository and both sign-off
  configurations ran in full on them, but from checkouts of two commits and with the ECO's round 2 resumed
  (`runs/rebuild_runL.rst`), not as one `make signoff`, and the items above are open.

## Release

Release 1.0 is not named. Its condition is `make signoff` on a clean checkout, rebuilding both revisions
to GDS and running both sign-off configurations and the project's own checks, with every verdict passing.
Run L came closest: both revisions were rebuilt from the repository and both configurations ran in full
(base SIGNOFF OPEN at b605daa, ECO revision as above at 75b7eb6), but its steps ran from checkouts of
several commits, not as one `make signoff`, and the items under What is open stay open.

## Pose refinement

The pose refinement is a reduced four-parameter Gauss-Newton (the tilts about the marker's two diagonals,
the spin and the scale, with the centre kept on its image ray), three steps, not the full six-parameter
one. Against the true pose of 1,000 generated scenes (`scripts/refinement_error.py 1000 2024`, commit
d5e1ac8) the engine's median rotation error is 0.047 degrees for markers of 100 to 400 px, 1.14 degrees for
30 to 100 px and 27 degrees for 12 to 30 px. Three full six-parameter steps in double precision give 0.024,
0.16 and 9.3 degrees, and no refinement 0.18, 4.8 and 47 degrees. The engine matches the reduced method in
double precision, so the gap is the method's (specification, Pose microsequence). Below 30 px every method
is poor (95th percentile above 120 degrees), often because the residual picks the wrong one of the two
planar solutions.


## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with pytest and NumPy,
and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). The test command is `make test`.

| Command | What it does |
|---|---|
| `make test` | model tests (pytest) and every bench run; this is the test command CI calls |
| `make lint` | Verilator lint of the RTL |
| `make ucode` / `make cases` | regenerate the microcode ROM / the bench's cases from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route` | flow stages, results under `build/flow/results/sky130hd/ersa_fpe/base` |
| `make final` | the base revision's final database: the routed repair stage on the routed base (two passes), fill and GDS, under `build/flow/results/sky130hd/ersa_fpe/repaired`, which sign-off judges |
| `make eco` | the routed repair stage on the base's routed database, in the variant folder `repaired` (`ECO_VARIANT`): `make eco-first` (repair) then `make eco-second` (slew pass from the first's `5_2_route_first.odb`); a DRT-1231 stop of the router is resumed by itself (`doc/spec/eco.rst`) |
| `make eco84` | the 84.375 MHz rounds (`eco/round*.tcl`) on a copy of the repaired base's routed database, then `make eco-share`; `ECO84_RESUME=round2` starts again at a round |
| `make eco-proof` | the routed repair stage on a one-cell change (one resize, one buffer), compared wire by wire |
| `make eco-share`, `eco-share-broken` | the ECO's share of the base's instances, from the two databases |
| `make routed-picture` | `runs/img/routed.png` from the final database, with the router's violations marked |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC by mode) under `build/views/repaired` (the base), or `build/views/eco84` with `VIEW_VARIANT=eco84` |
| `make power-sources` | the IR check's feed points, `signoff/power_sources.toml`, from the floorplan database |
| `make place-report` | placed timing at both periods, congestion estimate, `runs/img/placed.png` |
| `make endpoint-trace` | setup slack at one list of endpoints on any stage's database (`TRACE_ODB`, `TRACE_STAGE`, `SPEF`) |
| `make check-floorplan`, `utilization`, `clock-report`, `latency-check`, `reset-check`, `scan-flush` | the project's own checks; each has a `-broken` target that must see it fail |
| `make signoff-quick` | `signoff run --only lock,design,bench` |
| `make signoff` | both revisions from this checkout to GDS, both sign-off configurations and `make own-checks` on each |
| `make own-checks` | bench, latency, reset check, utilization, clock report with the final SPEF and scan flush on the final database of `FLOW_VARIANT` |
| `make signoff-eco` | `signoff run signoff/ersa_fpe_eco.toml` on the 84.375 MHz revision |

Documents: `doc/specification.rst` (function, formats, schedule, microsequence, floorplan, clocking, the
clock tree and the timing ECO), `doc/interface.rst` (ports, registers, record), `doc/integration.rst` (what
chip integration needs to place and connect the block), `doc/design_review.rst` (review table),
`doc/test_plan.rst` (bench runs and what they cover). `runs/README.md` lists the runs and their records.
