# Ersa-FPE

Ersa-FPE is the square-fiducial pose engine of a vision companion chip. For every marker candidate the
contour tracer sends a closed contour of up to 512 points and a 90x90 binarized tile. The engine fits the
four sides, forms the homography, derives and refines the planar pose on four 24-bit multiply-accumulate
lanes with a shared Goldschmidt reciprocal unit, reads the 6x6 payload from the tile, matches it against up
to 1,024 codes in four rotations and sends an 8-beat pose record, exactly 2,176 cycles after the contour's
last beat. It takes one candidate every 1,600 cycles. The block is one flat level, `ersa_fpe`, in sky130hd
with nine OpenRAM macros, built with OpenROAD-flow-scripts. The base revision targets 81 MHz; a timing ECO
on the routed database is to take it to 84.375 MHz.

![Placed layout](runs/img/placed.png)

The picture is the placed design of dac9f2a: the nine SRAMs in grey along the north and south edges,
standard cells coloured by unit.

## Status

The RTL, the reference model, the testbench, the constraints and the flow from synthesis to GDS exist at
full size. Nothing is signed off. A first full pass reached a routed GDS of the whole design (results of the flow
variant `quick`, settings of ac23f26 on the placement of dac9f2a), and sign-off's checks were run on it in
groups: the netlist, equivalence, crossings, grid, placement, macros, constraints, power and IR drop pass; setup,
hold, clocks, slew, antennas and routing fail, nearly all because the microcode ROM's nets detour around a congested field
(`runs/route_first.rst`). The open items stand in `signoff/pending` with their figures. CI (`.ci/run`) passed on a clean clone of
b007486 in 868 s. The RTL is not frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | bench `test=workload,seed=1`, CI at b7fb5ac |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | bench, all 12 runs; `make latency-check`, CI at b7fb5ac |
| Bench, goals | all runs pass | 12 of 12 pass; goals pass | `signoff --only lock,design,bench,goals`, CI at b7fb5ac |
| Coverage | 90% of lines and branches | passes | `signoff --only coverage`, CI at b7fb5ac |
| Mutants | 26 of 30, 14 of 20 in control | passes (27 of 30, 17 of 20 at 67c94f6) | `signoff --only mutants`, CI at b7fb5ac |
| Gate-level bench, synthesized netlist | every run, random and all-ones starts | 24 of 24 items pass | `signoff --only gatesim` on the netlist of dac9f2a |
| Netlist structure, crossings, equivalence | clean, every crossing listed, placed netlist equal to synthesis | pass | `signoff --only structure,crossings` (synthesis) and `structure,equiv` (placement), dac9f2a |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | `make reset-check`, CI at b7fb5ac |
| Constraints, taps (early) | clean | lock, sdc, constrained, exceptions and taps pass | `signoff --early` on the first global placement, CI at b7fb5ac |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass (chains 8 x 1,378-1,379 on clk, 296 on pclk) | `make check-floorplan`, CI at b7fb5ac |
| Scan flush | every chain shifts | 9 of 9 chains, 11,327 flops | `make scan-flush` on the placed and clock-tree databases of dac9f2a |
| Starting utilization, aspect | 46%, 2:1 | 45.94%, 2.00:1 | `make utilization`, CI at b7fb5ac |
| Cells | about 38,000 | 97,547 (720,846 um2 of cells) | synthesis at dac9f2a (RTL of c878b82) |
| Placed setup at ss, 12.345 ns | WNS about -0.6 ns or better | -1.994 ns (TNS -418.8) | placement of dac9f2a (`runs/placed_padding.rst`) |
| Placed setup at ss, 11.851 ns | met after the ECO | -2.488 ns (TNS -691.7) | same |
| Setup after the tree, 12.345 ns | met | -1.648 ns (TNS -382.1), placement parasitics | clock tree of dac9f2a |
| Clock skew, ss / ff | 0.30 / 0.15 ns (`make clock-report`) | 0.663 / 0.267 ns over registers and SRAM clk0 | clock tree of dac9f2a |
| Global routing | no overflow | 612 overflowed edges after 30 rounds, nearly all on the microcode ROM | first pass, ac23f26 |
| Detailed routing | clean | 90,341 violations after two rounds (71,125 shorts) | first pass, ac23f26 |
| Utilization, final | reported | 53.14% (cells, taps and macros over the core) | `make utilization`, first pass |
| Scan flush, final database | every chain shifts | 9 of 9 chains | `make scan-flush`, first pass |
| Setup at ss, 12.345 ns, routed | met in func and shift | -12.513 ns in func (789 endpoints) | `signoff --only slack`, first pass |
| Hold at ss and ff | met | -0.575 ns (ss), -0.329 ns (ff), into `u_cbuf1` | same |
| Slew, capacitance | Liberty and SDC limits | 12,306 pins over slew, 82 over capacitance at ss | `signoff --only electrical`, first pass |
| Antennas | none | 1,030 nets (no repair in this pass) | `signoff --only antenna`, first pass |
| Clock skew, routed, ss / ff | 0.30 / 0.15 ns | 1.878 / 0.971 ns (`u_cbuf1`'s clock crosses the ROM's field) | `make clock-report` with the extracted SPEF, first pass |
| Clocks (sign-off) | clock slew 150 ps at tt, port registers near the mean arrival | 230 ps (1,272 pins over); `u_cbuf1`'s port registers 0.91 ns from the mean | `signoff --only clocks`, first pass |
| Structure, equivalence, crossings, grid, placement, macros, parasitics, corners, sdc, constrained, exceptions | pass | pass | `signoff --only` groups, first pass |
| Power, IR drop | drop at most 3% per rail, fed at both ends of every met5 strap | 168.4 mW on the workload (SRAMs 66.5 mW); drop 0.58% (10.4 mV) | `signoff --only power,ir`, first pass |
| DRC, LVS, gate-level bench on the final netlist, rtl | pass | not finished in this pass | |
| 84.375 MHz ECO | setup met, hold met at ss and ff, at most 3% of instances | not run | |

## What is open

- Timing. Setup misses by 1.6 ns after the clock tree and by much more with routed wires, because the
  microcode ROM's nets detour around a congested field (`runs/route_first.rst`). The next placement needs
  a lower density for the ROM's cells and plain flops instead of enable flops, whose scan twins cost
  2.2 ns a path (`runs/placed_enable_flops.rst`, 0.9 ns better at placement). The reciprocal unit's
  48-gate product and the moment accumulator's job arithmetic are the next classes.
- Placed timing within 5% of the period has not been reached on a committed tree: -0.557 ns came from a
  working tree without padding, whose congestion would not route; the committed run has -1.994 ns.
- Routing congestion: 612 overflowed edges after global routing, nearly all on the ROM.
- Antennas are not repaired in this pass (the repair after global routing rerouted in the ROM's field
  for over 40 minutes); they go to the ECO stage, which is not written yet.
- Clock skew is 0.663 ns at ss against the 0.30 ns that `make clock-report` holds; five SRAMs stand up to
  0.28 ns early against the registers that drive them.
- RTL freeze is not declared. The changes above are in synthesis and placement, but the ROM's form and the
  slowest classes may still call for RTL changes, and the freeze fixes the outline and the latency constant.
- The design is 2.6 times the planned cell count (97,547 against about 38,000; `runs/first_synthesis.rst`).
  LANES stays at 4, the only value the microprogram supports. The lock's planned size (`cells = 76000`) is
  twice the requirements' 38,000; the size check reads it as given.
- The pose refinement is a reduced four-parameter Gauss-Newton (tilts, spin and scale), not the full six
  degrees of freedom (specification, Pose microsequence).
- The 84.375 MHz ECO is not started.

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
| `make views` | hand-off views (GDS, DEF, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views` |
| `make power-sources` | the IR check's feed points, `signoff/power_sources.toml`, from the floorplan database |
| `make place-report` | placed timing at both periods, congestion estimate, `runs/img/placed.png` |
| `make check-floorplan`, `utilization`, `clock-report`, `latency-check`, `reset-check`, `scan-flush` | the project's own checks; each has a `-broken` target that must see it fail |
| `make signoff-quick` | `signoff run --only lock,design,bench` |
| `make signoff` | the whole sign-off run on the final database |

Documents: `doc/specification.rst` (function, formats, schedule, microsequence, floorplan, clocking and
the clock tree), `doc/interface.rst` (ports, registers, record), `doc/design_review.rst` (review table),
`doc/test_plan.rst` (bench runs and what they cover). `runs/README.md` lists the runs and their records.
