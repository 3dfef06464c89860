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

The picture is run K's routed design (RTL of 5a2bc5e, flow settings of 20bd541): the nine SRAMs along the
north and south edges, the standard cells between them coloured by unit, each lane in a colour of its own,
and the ten worst setup paths at ss with the final SPEF as black lines, all of them through the microcode
ROM; the router left no violation to mark (`make routed-picture`). `runs/img/placed.png` is the placement
with the lane cluster (lanes 2x2 around the exchange in the middle of the spine, each lane in a colour of
its own; `runs/placed_lane_cluster.rst`).

## Status

**Not signed off.** Run K (RTL of 5a2bc5e, flow settings of 20bd541) is the first routed database of the
current RTL, and its whole sign-off run (`signoff run signoff/ersa_fpe.toml --record -j 14`, 52 minutes)
ends `SIGNOFF FAIL`: 21 classes pass, among them **routing, drc, lvs, rtl, equiv, structure, gatesim,
crossings, grid, ir, power, corners, parasitics, sdc, goals, size, bench, coverage and mutants**; the
three that failed (routing, drc, lvs) failed only because their pending rows from run D were still in
place, and those rows are now removed. Open with their rows in `signoff/pending`:

- slack: setup at ss in func -0.989 ns on 2 of 26,098 endpoints (TNS -1.063 ns), through the microcode ROM
  into `u_sequencer/fetched`; hold -0.043 ns at tt (12 endpoints) and -0.036 ns at ff (33), all at scan
  inputs;
- electrical: 2,862 pins over the 0.5 ns slew limit at ss, nearly all on ROM nets, and one ROM output
  over capacitance;
- antenna: 9 nets after the router's two antenna rounds;
- clocks: clock-pin slew 224 ps at tt on 6 of 12,926 pins (run D: 794 pins).

These are the classes that the routed repair stage (`make eco`: slew and capacitance, setup, hold, the
clock tree, antenna rounds) is for; it has not finished on this design (see What is open). The run was
made from a worktree whose parent folder holds no locked limits, so its lock class reads not applicable;
CI's function sign-off compares the lock on every clean clone.

What changed since run D's `SIGNOFF OPEN` (setup -2.156 ns on 981 endpoints, 33 router violations, 6 DRC
errors, 2 LVS shorts): the lanes 2x2 around the exchange with registered selects (runs E0, F), a partial
blockage over the lane crossing during the cluster's placement (run G: the crossing's overflow gone), and
a blockage strip along the south SRAM row's tops that keeps the microcode ROM off `u_cbuf1`'s edge (run
K: global routing without overflow, where runs F, G and I had 513, 260 and 162 edges and their repairs
buffered the router's detours over the macro). Records: `runs/route_fourth.rst`, `runs/route_fifth.rst`.

The rtl check passes on the routed netlist: the reciprocal unit's stage flags are a packed array, and
the sampler's scale register, which synthesis moves behind its scale-factor ROM, is listed under
`[[retimed]]`; 102 of 39,354 compare points rest on 20,000 random cycles rather than a proof.

No netlist freeze is declared: it belongs to the commit of a base sign-off run that passes, which run K's
does not. The outline stays as frozen: die 3,439.88 x 1,732.64 um, core (10.12, 10.88) to (3,429.76,
1,721.76) um. The 84.375 MHz ECO, its sign-off and the hand-off views have not run on the full design.

CI (`.ci/run`) passed on clean clones of 3439bbb (577 s), 20bd541 (758 s, beside run K's detailed
routing) and 771f8eb (539 s, with run K's pending rows); later commits change records and documents only.

## Targets and results

Base revision at 81 MHz (12.345 ns) unless the row says otherwise. Run K is the routed layout of the
RTL of 5a2bc5e with the flow settings of 20bd541, and its whole sign-off run is the source of the rows
marked `signoff`, run K (`runs/route_fifth.rst`, `runs/signoff.csv`); runs G and I are earlier layouts of
the same RTL; run F is 2edddef (`runs/route_fourth.rst`).

| Target | Specification | Base, 81 MHz | ECO, 84.375 MHz | Run |
|---|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | same RTL | bench `test=workload,seed=1`; `make latency-check`, CI |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | same RTL | bench, all 12 runs; `make latency-check`, CI on e82ddd6 |
| Bench | all runs pass | 12 of 12 | same RTL | `make test`, CI on e82ddd6 |
| Coverage | 90% of lines and branches | 95.04% of lines, 93.30% of branches | same RTL | `signoff`, run K |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | same RTL | `signoff`, run K |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | same RTL | `make reset-check`, CI |
| Cells | about 122,000 planned (at most 244,000) | 121,258 at synthesis (760,211 um2); 115,012 by sign-off's count | | `make unit-cells`; `signoff`, run K |
| Outline (goal) | die 5,955,000 to 5,965,000 um2 | 3,439.88 x 1,732.64 um (die_area_um2 5.9601e6), goals pass | same outline | `signoff`, run K |
| Starting utilization, aspect | 46%, 2:1 | 46.6%, 2.00:1 | | `make check-floorplan`, run F |
| Lane route | at most 2.5 mm (specification, Floorplan) | 2.17 mm | | `make check-floorplan` on run G's second global placement (all items pass) |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass | | `make check-floorplan`, CI on e82ddd6 |
| Scan flush | every chain shifts | 9 of 9 chains on the final database | | `make scan-flush`, run K; CI on the placed database |
| Placed setup at ss, 12.345 ns | WNS about -0.6 ns or better | -0.033 ns (TNS -0.0) | | run G, extracted wire RC (run F -0.434) |
| Placed setup at ss, 11.851 ns | met after the ECO | -0.527 ns (TNS -14.2) | | run G (run F -0.928) |
| Setup after the tree, ss | met, 0.5 ns margin in the base | +0.420 ns at 12.345 (repair table, func) | run F: -0.034 ns at 11.851 (6 endpoints) | run G; run F with placement parasitics |
| Clock skew, ss / ff | 0.30 / 0.15 ns | 0.889 / 0.395 ns routed (final SPEF); 0.611 / 0.216 after run G's tree | | `make clock-report`, run K; run G |
| Insertion delay, clk, ss | at most 8 ns | 4.61 to 5.50 ns routed | | same, run K |
| Clock-pin slew, tt | 150 ps | 224.16 ps on 6 of 12,926 pins (run D: 794 pins) | | `signoff`, run K |
| Global routing | no overflow | 0 overflowed edges (run I 162 at the ROM on `u_cbuf1`'s top edge, run G 260, run F 513) | | run K (20bd541 settings); runs I, G, F |
| Setup after the repair at global routing, ss | met, 0.5 ns margin | +0.321 ns (func, repair table; hold +0.040 flow SDC) | | run K |
| Setup at ss, routed | met in func and shift | -0.989 ns on 2 endpoints (TNS -1.063), through the ROM | -1.481 ns (TNS -18.6) at 11.851 on the base before any ECO | `signoff`, run K; `endpoint_trace.tcl` with the final SPEF |
| Hold at every corner | met | -0.043 ns at tt (12 endpoints), -0.036 ns at ff (33), at scan inputs | not run | `signoff`, run K |
| Routing, DRC, LVS, antennas | clean | routing, DRC and LVS clean; 9 antenna nets | not run | `signoff`, run K |
| Slew, capacitance | Liberty and SDC limits | 2,862 slew pins at ss (63 at tt, 3 at ff), one ROM output over capacitance | not run | `signoff`, run K |
| Power, IR drop | drop at most 3% per rail | 169.5 mW, 0.57% (10.3 mV); SRAMs from their typical view | not run | `signoff`, run K |
| Equivalence, structure | final netlist equal to synthesis | pass | not run | `signoff`, run K |
| Netlist against the RTL | every register | passes (102 of 39,354 points on random cycles) | not run | `signoff`, run K |
| ECO share | at most 3% of the base's instances | | not run | `make eco-share` (seen to fail on a broken copy) |

## What is open

- The base is not signed off: slack, electrical, antenna and clocks are open on run K (Status), and the
  project's clock report fails on skew (0.889 ns at ss, 0.395 ns at ff) and on four SRAMs' clock offsets.
  The routed repair stage (`make eco`) is meant to take slew, capacitance, setup, hold, the clock tree and
  the antennas; it has passed its one-cell proof only on two small blocks. On run K's database it changed
  1,035 cells, routed 2,849 nets again down to no router violations and ran three antenna rounds, then its
  report step stopped with a segmentation fault in OpenSTA (`runs/route_fifth.rst`), so no repaired
  database exists. The flow does not yet end with it, so `make signoff` judges the
  database before repair.
- The microcode ROM carries the worst paths and nearly all slew misses: 3,712 small gates decoding 988
  words, placed beside the sequencer in the south-west of the spine.
- No netlist freeze, no 84.375 MHz round, no ECO sign-off and no hand-off views: they wait for a base that
  passes. At 11.851 ns run K reads -1.481 ns (TNS -18.6) before any ECO.
- The legalization after the repair at global routing failed in runs F, G and I on buffers that the repair
  put on the router's detours over `u_cbuf1`. Neither a wider window (run G: buffers 688 um away,
  -4.569 ns) nor taking them out inside the incremental routing (run I: GRT-0703 and a long re-route) is
  right; the step keeps the wider window as its last try. Without overflow (run K) it did not occur.
- The clock trunks keep the default rule, not the plan's double-width rule, since run E0's global routing
  stopped on a trunk with GRT-0183. On a small block a full round of the routed repair stage stalled at 4
  router violations against held nets, which the stage cannot yet release (`runs/eco_rounds.rst`).
- The rtl check leaves 102 compare points (`u_matcher.distance`) to 20,000 random cycles rather than a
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
