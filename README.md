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

The picture is the routed design of a74bce0 (run C): the nine SRAMs along the north and south edges, the
standard cells between them, and the router's remaining violations as white crosses in the lanes' field.
The placed picture, coloured by unit, is `runs/img/placed.png`.

## Status

The RTL, the reference model, the testbench, the constraints and the flow from synthesis to GDS exist at
full size. Nothing is signed off. The second full pass (run C, flow settings of a74bce0, RTL of 1037b7f,
which later commits leave unchanged) placed within 0.33 ns of the 81 MHz period, routed to 586 router
violations in 8 rounds, and went through the whole `signoff run signoff/ersa_fpe.toml --record` in both
modes `func` and `shift` (figures in `runs/signoff.csv`, record in `runs/route_second.rst`). The block is
one flat level, so no hierarchy is timed apart. The first such run ended `SIGNOFF FAIL`
(size and rtl without a pending row, and a stale row of the first pass). With every failing item listed
in `signoff/pending`, the same run on the same database ends `SIGNOFF OPEN`: 20 groups pass, and size,
rtl, routing, antenna, drc, lvs, slack, clocks and electrical are open. CI (`.ci/run`) passed on a clean clone of 1153939 in 442 s (on
a74bce0, the commit of the runs, in 535 s).

The RTL is not frozen. The routed setup misses by 2.67 ns on paths that cross the die in one cycle: the
sequencer's microinstruction into a lane's operand read, through the operand exchange into another lane's
multiplier, with about 7 ns of wire repeaters. The 84.375 MHz revision can't add stages, so these paths are
to be registered in the RTL first, and the freeze follows that change.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | bench `test=workload,seed=1`, CI at a74bce0 |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | bench, all 12 runs; `make latency-check`, CI at a74bce0 |
| Bench, goals | all runs pass | 12 of 12 pass; goals pass | `signoff --only lock,design,bench,goals`, CI at a74bce0 |
| Coverage | 90% of lines and branches | passes | `signoff`, run C |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff`, run C |
| Gate-level bench, final netlist | every run, random and all-ones starts | 24 of 24 items pass | `signoff`, run C |
| Structure, equivalence, crossings | clean, final netlist equal to synthesis, every crossing listed | pass | `signoff`, run C |
| Final netlist against the RTL | every register | fails on a naming mismatch of the moment bank (81 registers, see `signoff/pending`) | `signoff`, run C |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | `make reset-check`, CI at a74bce0 |
| Constraints, taps (early) | clean | lock, sdc, constrained, exceptions and placement pass | `signoff --early` on the first global placement, CI at a74bce0 |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass (chains 8 x 1,408-1,409 on clk, 296 on pclk) | `make check-floorplan`, CI at a74bce0 |
| Scan flush | every chain shifts | 9 of 9 chains, 11,561 flops, placed and final databases | `make scan-flush`, CI at a74bce0 and run C's final database |
| Cells | about 38,000 | 124,527 at synthesis (757,623 um2); 117,570 by sign-off's count | run C; `signoff` size fails against the lock's 76,000 |
| Starting utilization, aspect | 46%, 2:1 | 46.56%, 2.00:1 | `make utilization`, CI at a74bce0 |
| Placed setup at ss, 12.345 ns | WNS about -0.6 ns or better | -0.331 ns (TNS -21.5) | run C (`runs/placed_merged.rst`) |
| Placed setup at ss, 11.851 ns | met after the ECO | -0.825 ns (TNS -228.3) | run C |
| Clock skew, routed, ss / ff | 0.30 / 0.15 ns | 0.750 / 0.307 ns over registers and SRAM clocks | `make clock-report` with the final SPEF, run C |
| Insertion delay, clk, ss | at most 8 ns | 4.26 to 5.01 ns | same |
| Utilization, routed | reported | 53.10% (cells, taps and macros over the core; 46.56% at the start) | `make utilization`, run C |
| Global routing | no overflow | none | run C |
| Detailed routing | clean | 586 violations after 8 rounds (347 shorts) | run C; `signoff` routing |
| Setup at ss, 12.345 ns, routed | met in func and shift | -2.674 ns in func (1,986 endpoints); shift met | `signoff` slack, run C |
| Hold at ss and ff | met | met | same |
| Slew, capacitance | Liberty and SDC limits | 3,905 pins over slew at ss (worst 0.839 ns), one SRAM output over capacitance | `signoff` electrical, run C |
| Antennas | none | 171 nets | `signoff` antenna, run C |
| Clocks (sign-off) | clock slew 150 ps at tt | 182.9 ps (1,722 pins over) | `signoff` clocks, run C |
| Power, IR drop | drop at most 3% per rail, fed at both ends of every met5 strap | 158 mW on the workload; drop 0.52% (9.4 mV) | `signoff` power and ir, run C |
| Grid, placement, macros, parasitics, corners, sdc, constrained, exceptions | pass | pass | `signoff`, run C |
| LVS | pass | 63 shorts from the router's violations; 11 of 12 items pass | `signoff` lvs, run C |
| DRC | pass | 122 m1.2 and 25 m2.2 spacing errors, 2 m1.7 areas, at the router's violations | `signoff` drc, run C |
| 84.375 MHz ECO | setup met, hold met at ss and ff, at most 3% of instances | not run | |

## What is open

- Setup after routing: -2.674 ns. The worst classes are the sequencer's microinstruction into the lanes'
  operand reads and the operand exchange between lanes, and the moment accumulator's `mom_valid` into
  the microcode ROM's fetch. Each spends more time in wire than in logic, so they need a register near the
  far end (RTL) before the ECO can close the rest by sizing.
- RTL freeze is not declared, for the reason above. The outline stays: die 3,439.88 x 1,732.64 um, core
  (10.12, 10.88) to (3,429.76, 1,721.76) um, 46.56% starting utilization with 124,527 cells.
- Detailed routing leaves 586 violations after 8 rounds. Global routing loads met1 more than met3 and met4;
  keeping back 0.5 of met1 and 0.3 of met2 fits without overflow and moves a fifth of the met1 demand up,
  and is the next change (`runs/route_second.rst`).
- Antennas (171 nets), slew (3,905 pins at ss) and clock slew at tt (1,722 pins) wait for a repair on the
  routed database. The ECO stage (`make eco`) is written, but its first try stops in detailed routing on
  askew wires (`runs/route_second.rst`).
- Clock skew is 0.750 ns at ss against the 0.30 ns that `make clock-report` holds; `u_cbuf0` is clocked
  0.48 ns after its launch registers.
- The final netlist's moment bank registers are named differently from the RTL, which fails sign-off's
  comparison with the RTL. Equivalence with the synthesized netlist and the gate-level bench pass.
- The design is 3.3 times the planned cell count (124,527 against about 38,000; `runs/first_synthesis.rst`,
  `runs/placed_merged.rst`). LANES stays at 4, the only value the microprogram supports. The lock's planned
  size (`cells = 76000`) is twice the requirements' 38,000; the size check reads it as given.
- The pose refinement is a reduced four-parameter Gauss-Newton (tilts, spin and scale), not the full six
  degrees of freedom (specification, Pose microsequence).
- The flow SDC leaves `scan_en` free, so the repair counts reported by the flow include every flop's scan
  enable; sign-off holds it by case analysis.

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
| `make eco` | repair on the routed database in the variant folder `eco` (stops in detailed routing, `runs/route_second.rst`) |
| `make views` | hand-off views (GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views` |
| `make power-sources` | the IR check's feed points, `signoff/power_sources.toml`, from the floorplan database |
| `make place-report` | placed timing at both periods, congestion estimate, `runs/img/placed.png` |
| `make check-floorplan`, `utilization`, `clock-report`, `latency-check`, `reset-check`, `scan-flush` | the project's own checks; each has a `-broken` target that must see it fail |
| `make signoff-quick` | `signoff run --only lock,design,bench` |
| `make signoff` | the whole sign-off run on the final database |

Documents: `doc/specification.rst` (function, formats, schedule, microsequence, floorplan, clocking and
the clock tree), `doc/interface.rst` (ports, registers, record), `doc/design_review.rst` (review table),
`doc/test_plan.rst` (bench runs and what they cover). `runs/README.md` lists the runs and their records.
