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

The picture is the routed design of run D (RTL of 5639f20, flow of b477a19): the nine SRAMs along the north
and south edges, the standard cells between them coloured by unit (lanes red, moment accumulator green,
reciprocal unit orange, sequencer and exchange purple), and the router's 33 remaining violations as black
crosses in lanes 1 and 2 (`make routed-picture`). The placed picture is `runs/img/placed.png`.

## Status

The RTL, the reference model, the testbench, the constraints and the flow from synthesis to GDS exist at
full size. Nothing is signed off. The third full pass (run D: RTL of 5639f20, flow settings of b477a19)
placed within 0.07 ns of the 81 MHz period, routed to 33 router violations in 8 rounds, and went through
the whole `signoff run signoff/ersa_fpe.toml --record` in both modes `func` and `shift` (figures in
`runs/signoff.csv`, record in `runs/route_third.rst`). The block is one flat level, so no hierarchy is
timed apart. The verdict is `SIGNOFF OPEN`: 20 groups pass, and size, rtl, routing, antenna, drc, lvs,
slack, clocks and electrical are open, each with its row in `signoff/pending`.

**RTL freeze** is declared at 5639f20 (the RTL of run D): 122,429 cells at synthesis (756,628 um2), die
3,439.88 x 1,732.64 um, core (10.12, 10.88) to (3,429.76, 1,721.76) um, 46.55% starting utilization (cells
and the nine macros over the core; 52.90% routed). From here an RTL change needs a reason from a report, a
review or a failing test, written in its commit. One has been made since: cbcc5e9 packs the moment bank's
`bank_xy`, `bank_count` and `bank_exp`, for run D's rtl check (below); it is not yet laid out, so every
layout figure here is run D's, on the RTL of 5639f20. CI (`.ci/run`) passed on clean clones of d253b43
(597 s) and 61e2964 (562 s). The exchange path, which misses setup by 2.16 ns, is the other known RTL question (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | bench `test=workload,seed=1`; `signoff` bench, run D |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | bench, all 12 runs; `make latency-check`, CI |
| Bench, goals | all runs pass | 12 of 12 pass; goals pass | `signoff`, run D |
| Coverage | 90% of lines and branches | 94.3% of lines, 92.5% of branches | `signoff`, run D |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20; 27 of 30, 17 of 20 on cbcc5e9 | `signoff`, run D; `signoff --only`, cbcc5e9 |
| Gate-level bench, synthesis and final netlists | every run, random and all-ones starts | 24 of 24 items pass | `signoff`, run D |
| Structure, equivalence, crossings | clean, final netlist equal to synthesis, every crossing listed | pass | `signoff`, run D |
| Final netlist against the RTL | every register | fails on a naming mismatch of the moment bank's `bank_xy` (57 registers, see `signoff/pending`) | `signoff`, run D |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | `make reset-check`, CI |
| Constraints, taps (early) | clean | lock, sdc, constrained, exceptions and placement pass | `signoff --early` on the first global placement, CI |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass | `make check-floorplan`, CI |
| Scan flush | every chain shifts | 9 of 9 chains, 11,669 scan flops | `make scan-flush` on run D's final database, and CI |
| Cells | about 38,000 | 122,429 at synthesis (756,628 um2); 115,440 by sign-off's count | run D; `signoff` size open against the lock's 76,000 |
| Starting utilization, aspect | 46%, 2:1 | 46.55%, 2.00:1 | `make utilization`, run D |
| Placed setup at ss, 12.345 ns | WNS about -0.6 ns or better | -0.070 ns (TNS -0.3) | run D (`runs/reports/placed_runD.txt`) |
| Placed setup at ss, 11.851 ns | met after the ECO | -0.545 ns (TNS -26.4) | run D |
| Clock skew, routed, ss / ff | 0.30 / 0.15 ns | 0.652 / 0.264 ns over registers and SRAM clocks | `make clock-report` with the final SPEF, run D |
| Insertion delay, clk, ss | at most 8 ns | 4.35 to 5.00 ns | same |
| Utilization, routed | reported | 52.90% (cells, taps and macros over the core) | `make utilization`, run D |
| Global routing | no overflow | none (met1 44.6% of capacity) | run D |
| Detailed routing | clean | 33 violations after 8 rounds (24 met1 shorts, 9 met1 spacing) | run D; `signoff` routing |
| Setup at ss, 12.345 ns, routed | met in func and shift | -2.156 ns in func (981 endpoints); shift met | `signoff` slack, run D |
| Hold at ss and ff | met | met (worst 0.005 ns) | same |
| Slew, capacitance | Liberty and SDC limits | 3,084 pins over slew at ss (worst 2.454 ns), two SRAM outputs over capacitance | `signoff` electrical, run D |
| Antennas | none | 113 nets | `signoff` antenna, run D |
| Clocks (sign-off) | clock slew 150 ps at tt | 248.9 ps (794 pins over) | `signoff` clocks, run D |
| Power, IR drop | drop at most 3% per rail, fed at both ends of every met5 strap | 156.3 mW on the workload; drop 0.52% (9.3 mV) | `signoff` power and ir, run D |
| Grid, placement, macros, parasitics, corners, sdc, constrained, exceptions | pass | pass | `signoff`, run D |
| LVS | pass | 2 shorts at the router's violations; 11 of 12 items pass | `signoff` lvs, run D |
| DRC | pass | 6 m1.2 spacing errors at the router's violations | `signoff` drc, run D |
| 84.375 MHz ECO | setup met, hold met at ss and ff, at most 3% of instances | not run | |

## What is open

- Setup after routing: -2.156 ns in run D (981 endpoints). Every operand A passes the operand exchange,
  the own lane's too, and the exchange sits between four lanes that span 2.5 mm of the core: the worst
  path, from lane 1's copy of `uinst` through its read port to `u_exchange` and back into lane 1, spends
  about 5.5 ns in repeaters. Registering the exchange needs one more lane stage, and the microprogram
  assembled that way needs 1,065 words for the ROM's 1,024 (`runs/route_third.rst`). Next in the list are
  lane write-backs into the register files and the moment accumulator's Booth steps.
- The ECO stage (`make eco`, `flow/scripts/eco.tcl`) has not yet produced a database. On run C detailed
  routing stopped on wires that it read back as askew (DRT-1010); on run D the antenna repair's global
  routing stopped on congestion (GRT-0232). With both changed, the next try on run D got through the
  repair (flow WNS -2.982 to -1.900 ns, 615 cells resized, 389 cloned, 40 hold buffers, 802 diodes) and
  into detailed routing, whose first round ended with 1,126,709 violations (494,529 met2 shorts); that run
  was stopped as not converging (`runs/route_third.rst`). Slew (3,084 pins at ss), capacitance (two SRAM
  outputs), antennas (113 nets) and clock slew at tt (794 pins) wait for that repair.
- Detailed routing leaves 33 violations in two spots in lanes 1 and 2, which give the 6 DRC errors and the
  2 LVS shorts.
- Clock skew is 0.652 ns at ss against the 0.30 ns that `make clock-report` holds; three SRAMs are clocked
  0.24 to 0.36 ns away from the registers that face them.
- Run D's final netlist names the `bank_xy` registers differently from the RTL (synthesis stored the four
  words as two of 48 bits), which fails sign-off's comparison with the RTL; `bank_xx` and `bank_yy`, packed
  in 5639f20, pass. cbcc5e9 packs the rest and waits for the next layout. Equivalence with the synthesized
  netlist and the gate-level bench pass.
- The design is 3.2 times the planned cell count (122,429 against about 38,000; `runs/first_synthesis.rst`,
  `runs/placed_merged.rst`). LANES stays at 4, the only value the microprogram supports. The lock's planned
  size (`cells = 76000`) is twice the requirements' 38,000; the size check reads it as given.
- The pose refinement is a reduced four-parameter Gauss-Newton (tilts, spin and scale), not the full six
  degrees of freedom (specification, Pose microsequence).
- The flow SDC leaves `scan_en` free, so the repair counts reported by the flow include every flop's scan
  enable; sign-off holds it by case analysis.
- A mutant in control logic survives the bench (`bank_write` stuck at 1 for `bank_yy`); the test plan lists
  it with a probe that backs it, not a proof.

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
| `make eco` | repair on the routed database in the variant folder `eco` (state in What is open) |
| `make routed-picture` | `runs/img/routed.png` from the final database, with the router's violations marked |
| `make views` | hand-off views (GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views` |
| `make power-sources` | the IR check's feed points, `signoff/power_sources.toml`, from the floorplan database |
| `make place-report` | placed timing at both periods, congestion estimate, `runs/img/placed.png` |
| `make check-floorplan`, `utilization`, `clock-report`, `latency-check`, `reset-check`, `scan-flush` | the project's own checks; each has a `-broken` target that must see it fail |
| `make signoff-quick` | `signoff run --only lock,design,bench` |
| `make signoff` | the whole sign-off run on the final database |

Documents: `doc/specification.rst` (function, formats, schedule, microsequence, floorplan, clocking and
the clock tree), `doc/interface.rst` (ports, registers, record), `doc/design_review.rst` (review table),
`doc/test_plan.rst` (bench runs and what they cover). `runs/README.md` lists the runs and their records.
