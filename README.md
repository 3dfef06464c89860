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

The picture is the routed design of run D (RTL of 5639f20, flow of b477a19), still the last one routed: the nine
SRAMs along the north and south edges, the standard cells between them coloured by unit, and the router's
33 remaining violations as black crosses (`make routed-picture`). `runs/img/placed.png` is the placement
with the lane cluster (lanes 2x2 around the exchange in the middle of the spine, each lane in a colour of
its own; `runs/placed_lane_cluster.rst`). The next routed picture also draws the ten worst setup paths.

## Status

**Nothing is signed off, and the current RTL has no routed database.** The last whole sign-off run is run
D's (RTL of 5639f20, flow of b477a19): `SIGNOFF OPEN`, with setup -2.156 ns after routing and rtl,
routing, antenna, drc, lvs, clocks and electrical open (`runs/route_third.rst`, `runs/signoff.csv`).

Runs F to K (`runs/route_fourth.rst`, `runs/route_fifth.rst`) take the causes of run D's misses at their
source: lanes 2x2 around the exchange, registered read, exchange and write-back selects, registered Booth
digits, wire RC from the extraction rules, setup repair in the functional mode, a new clock tree. Setup
after the tree is met at 12.345 ns (run G: +0.420 ns in the repair's own table; run F +0.460 with
placement parasitics). What stops the layout now is global routing over the microcode ROM:

- Run F (2edddef) overflowed on 513 edges, most at the lane crossing. A partial placement blockage over
  the crossing during the cluster's global placement (5a2bc5e) cleared it: run G overflowed on 260
  edges and run I on 162, all of them at the ROM, which lies on the top edge of the SRAM `u_cbuf1`, where
  the macro leaves only met4 for its horizontal wires.
- In that congestion the global router detours ROM nets over the macro, and `repair_design` buffers
  along the detours. Run G's legalization could not place 16 such buffers; the wider second window
  moved them up to 688 um, and setup at global routing started from -4.569 ns at the ROM's output
  register. Taking the buffers out instead (aab3c67) ran into the incremental router (GRT-0703 and a long
  re-route) in run I.
- Drawing the ROM larger does not help: `ROM_SPREAD` above about 4.3 changes nothing, since the gates'
  families end there (run J equal to run I). Run K keeps the ROM off the macro's edge with a blockage
  strip along the south row's tops during the same placement, now the flow's default (20bd541): its
  global routing ended with **no overflow**, the repair there took 324 s and left setup at +0.321 ns in
  the functional mode, and its legalization passed at the first try. Detailed routing (14 threads, 55
  minutes with two antenna rounds) ended with **no router violations**; the router's antenna check still
  reports 9 nets. Its whole sign-off run has started; its verdict is not in this commit.

The rtl check now passes on the synthesized netlist of 5a2bc5e: the reciprocal unit's stage flags are a
packed array (27 registers were unpaired), and the sampler's scale register, which synthesis moves
behind its scale-factor ROM, is listed under `[[retimed]]` (`signoff --only rtl -D stage=1_synth`:
7 of 8 items, the eighth the pending row, since removed; 104 of 39,354 points rest on random cycles).

No netlist freeze is declared: it belongs to the commit of the base's whole sign-off run, which has not
been made on this RTL. The RTL changed since the freeze declared at 5639f20, each change for a timing
path or a check named in its commit. The outline stays as frozen: die 3,439.88 x 1,732.64 um, core
(10.12, 10.88) to (3,429.76, 1,721.76) um. The 84.375 MHz ECO, its sign-off and the hand-off views have
not run on the full design; the routed repair stage has passed its one-cell proof only on two small
blocks (`runs/eco_rounds.rst`).

CI (`.ci/run`) passed on clean clones of 3439bbb (577 s) and 20bd541 (758 s, beside run K's detailed routing); later commits change records and documents only.

## Targets and results

Base revision at 81 MHz (12.345 ns) unless the row says otherwise. Run G is the layout of 5a2bc5e and
run I of 65bac11 with the same RTL (`runs/route_fifth.rst`); run F is 2edddef (`runs/route_fourth.rst`);
run D (RTL 5639f20) is the last one with a whole sign-off run.

| Target | Specification | Base, 81 MHz | ECO, 84.375 MHz | Run |
|---|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | same RTL | bench `test=workload,seed=1`; `make latency-check`, CI |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | same RTL | bench, all 12 runs; `make latency-check`, CI on e82ddd6 |
| Bench | all runs pass | 12 of 12 | same RTL | `make test`, CI on e82ddd6 |
| Coverage | 90% of lines and branches | 94.85% of lines, 93.28% of branches | same RTL | `signoff --only coverage`, 55953de |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | same RTL | `signoff --only mutants`, rtl-wb at 022e580 |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | same RTL | `make reset-check`, CI |
| Cells | about 122,000 planned (at most 244,000) | 121,258 at synthesis (760,211 um2); run F's tree 115,199 by sign-off's count | | run G (`make unit-cells`); `signoff --only size` on run F's tree |
| Outline (goal) | die 5,955,000 to 5,965,000 um2 | 3,439.88 x 1,732.64 um (die_area_um2 5.9601e6) | same outline | `signoff --only placement,goals` figures on run E0's floorplan, same outline; the goals check itself runs only in a whole run |
| Starting utilization, aspect | 46%, 2:1 | 46.6%, 2.00:1 | | `make check-floorplan`, run F |
| Lane route | at most 2.5 mm (specification, Floorplan) | 2.17 mm | | `make check-floorplan` on run G's second global placement (all items pass) |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass | | `make check-floorplan`, CI on e82ddd6 |
| Scan flush | every chain shifts | 9 of 9 chains | | `make scan-flush`, CI on e82ddd6 (run D: 11,669 scan flops on its final database) |
| Placed setup at ss, 12.345 ns | WNS about -0.6 ns or better | -0.033 ns (TNS -0.0) | | run G, extracted wire RC (run F -0.434) |
| Placed setup at ss, 11.851 ns | met after the ECO | -0.527 ns (TNS -14.2) | | run G (run F -0.928) |
| Setup after the tree, ss | met, 0.5 ns margin in the base | +0.420 ns at 12.345 (repair table, func) | run F: -0.034 ns at 11.851 (6 endpoints) | run G; run F with placement parasitics |
| Clock skew, ss / ff | 0.30 / 0.15 ns | 0.611 / 0.216 ns after the tree (estimated wires); run D routed 0.652 / 0.264 | | `make clock-report`, run G and run D |
| Insertion delay, clk, ss | at most 8 ns | 4.38 to 4.99 ns after the tree | | same, run G |
| Clock-pin slew, tt | 150 ps | 0 pins over on the tree trial (worst 127 ps, estimated); run D routed 248.9 ps | | tree trial on run E0's placement; `signoff` clocks, run D |
| Global routing | no overflow | 0 overflowed edges (run I 162 at the ROM on `u_cbuf1`'s top edge, run G 260, run F 513) | | run K (20bd541 settings); runs I, G, F |
| Setup after the repair at global routing, ss | met, 0.5 ns margin | +0.321 ns (func, repair table; hold +0.040 flow SDC) | | run K |
| Setup at ss, routed | met in func and shift | not routed; run D -2.156 ns (981 endpoints) | not run | `signoff` slack, run D |
| Hold at ss and ff | met | run D met (worst 0.005 ns) | not run | `signoff`, run D |
| Routing, DRC, LVS, antennas | clean | run D: 33 router violations, 6 DRC, 2 LVS shorts, 113 antenna nets | not run | `signoff`, run D |
| Slew, capacitance | Liberty and SDC limits | run D: 3,084 slew pins at ss, two SRAM outputs over capacitance | not run | `signoff`, run D |
| Power, IR drop | drop at most 3% per rail | run D: 156.3 mW, 0.52% | not run | `signoff`, run D |
| Equivalence, structure | final netlist equal to synthesis | pass on run F's tree netlist | not run | `signoff --only equiv,structure` on run F's tree |
| Netlist against the RTL | every register | passes on the synthesized netlist (104 of 39,354 points on random cycles); not run on a layout of this RTL | not run | `signoff --only rtl -D stage=1_synth`, 65bac11 on run G's synthesis |
| ECO share | at most 3% of the base's instances | | not run | `make eco-share` (seen to fail on a broken copy) |

## What is open

- Run K is routed (no router violations, 9 antenna nets by the router's check), but its sign-off
  verdict, its routed WNS and TNS at 11.851 ns, the ECO rounds and the hand-off views are not in this
  commit.
- The legalization after the repair at global routing failed in runs F, G and I on buffers that the repair
  put on the router's detours over `u_cbuf1`. Neither a wider window (run G: buffers 688 um away,
  -4.569 ns) nor taking them out inside the incremental routing (run I: GRT-0703 and a long re-route) is
  right; the step keeps the wider window as its last try. Without overflow (run K) it did not occur.
- Clock skew after run G's tree is 0.611 ns at ss and 0.216 ns at ff against the project's 0.30 and
  0.15, and four SRAMs (`u_cbuf0`, `u_dict1`, `u_dict2`, `u_dict3`) are clocked 0.16 to 0.26 ns away from
  their registers at ss (`make clock-report`). The trunks keep the default rule, not the plan's
  double-width rule, since run E0's global routing stopped on a trunk with GRT-0183.
- Setup at 11.851 ns after placement misses by up to 0.527 ns in the moment accumulator
  (`offset_side`/`square_side` into `job_y`, `digit_y` and the side sums) and the sequencer, both of the
  kind that resizing and buffering can take, which is what the ECO may do.
- The routed repair stage has passed its one-cell proof only on small blocks (`runs/eco_rounds.rst`). On a
  small block a full repair round stalled at 4 router violations against held nets, which the stage cannot
  yet release. The 84.375 MHz rounds, `make views` and `signoff/ersa_fpe_eco.toml` have not run.
- Sign-off's own rows (`signoff/pending`) keep run D's figures for every layout check.
- The rtl check leaves 104 compare points (`u_matcher.distance`) to 20,000 random cycles rather than a
  proof.
- The bank_yy mutant (`bank_write` stuck at 1) is caught by the moment bank's RTL assertions in the bench,
  but sign-off's mutant check simulates without assertions and still counts it as a survivor.
- A late-record case of the formatter (beat 0 pushed behind a full entry in cycle 2,175) is not reached by
  any bench run; the formatter change was checked against the old formatter in a lock-step run outside
  the repository, which is not kept.
- The design is about 3.2 times the requirements' 38,000 cells. The locked plan (244,000 as the ceiling of
  about 122,000 planned) holds it; LANES stays 4, the only value the microprogram supports.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, results under `build/flow/results/sky130hd/ersa_fpe/base` |
| `make eco` | routed repair stage on the base's routed database, in the variant folder `eco` |
| `make eco84` | the 84.375 MHz rounds (`eco/round*.tcl`) on a copy of the base's routed database, then `make eco-share` |
| `make eco-proof` | the routed repair stage on a one-cell change (one resize, one buffer), compared wire by wire |
| `make eco-share`, `eco-share-broken` | the ECO's share of the base's instances, from the two databases |
| `make routed-picture` | `runs/img/routed.png` from the final database, with the router's violations marked |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC by mode) under `build/views/base`, or `build/views/eco84` with `VIEW_VARIANT=eco84` |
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
