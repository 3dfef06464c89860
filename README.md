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

The picture is the base revision's final database (run M, RTL of 5a2bc5e, after the routed repair
stage): the nine SRAMs along the north and south edges, the standard cells between them coloured by unit,
each lane in a colour of its own, and the ten worst setup paths at ss with the final SPEF as black lines
(`make routed-picture FLOW_VARIANT=repaired`, 81bac69).
`runs/img/placed.png` is the placement with the lane cluster (`runs/placed_lane_cluster.rst`).

## Status

**Main has moved on from release 1.0 in its RTL, the clock tree, the routed repair stage and the hand-off
views.** The microprogram of 9d8de09 makes the pose's R orthonormal exactly. Both columns are brought to unit
length by RSQ and replaced by the orthonormal pair nearest to them (specification, Pose microsequence).
Release 1.0's microprogram took one symmetric step and one Newton step instead, which left the R of small
markers far from a rotation (max |R^T R - I| 0.1075 and det R 0.8925 on a 14.8 px marker). The bench and the
model tests now check R on every record that is neither degenerate nor saturated (max |R^T R - I| and
|det R - 1| within 1e-5). Release 1.0's microprogram fails them in 4 of the 12 bench runs, and main's passes
all 12 (worst 1.4e-6). `make views` writes the SDC of each mode at each corner after that corner's Liberty and
extracted SPEF, as sign-off reads them, and the routed repair stage extracts with the kit's via resistances.
The base's tree (3a4d2f1, `runs/runN.rst`) is the one described under What is open. Run P (`runs/runP.rst`)
lays the new RTL out from an empty build folder at 12 threads: synthesis (121,461 cells), placement, the
tree and global routing, with no overflow and setup at -0.543 ns after the global-routing repair, all on
the sequencer's microcode ROM paths. On its global routes the tree reads clk skew 0.526 ns at ss and
0.169 ns at ff. Detailed routing took 1 h 13 min and left 24 violations at one place and 8 antenna nets.
The routed repair stage now runs three passes (`doc/spec/eco.rst`). After the first (repair on global
routes), run P's extraction read setup -0.773 ns at ss: the worst path crossed eleven repeaters that
repair_design had strung along one decode net of the ROM (2.6 ns). The second pass gives the far loads
of such chains repeaters of their own (78 loads, 155 `buf_8`), repairs slew and hold on the extraction,
and took setup to -0.097 ns at ss (hold +0.047 ns at ff, 53 slew pins). The third resizes for setup on the
extraction (158 cells upsized, +0.431 ns on its SPEF before routing). Its routing left 30 violations (29
shorts) in one place of the ROM, where the second pass had left two. Its first antenna round, which also
routes those nets again, stood at 272 violations after nine iterations and was stopped as not
converging. A routing of those 21 nets alone (the stage's drc step) came to 5 violations after 20
iterations, four of them shorts between the A and B pins of one cell (`u_sequencer/u_rom/_6902_`,
nand2_1), which a second routing did not mend. The stage has therefore not reached fill and GDS. Sign-off
of the new base, the 84.375 MHz rounds on it and the hand-off views are still to come, so no database of
the new RTL has been signed off.
Every sign-off figure below is still release 1.0's (RTL 5a2bc5e). `make signoff` runs stage by stage and
carries on from the last finished stage of an earlier run of the same sources (Using it).

**Release 1.0 is commit 4f33e78** (Release). Its build is one `make signoff NUM_CORES=14` from a clean
checkout of that commit in an empty build folder (`runs/release1.rst`), 09:25 to 15:28 (6 h 3 min): it rebuilt both
revisions to GDS, ran both sign-off configurations and the project's own checks on each. Every stage came out
as run M's (`runs/runM.rst`): the routed base is run M's instance for instance and wire for wire
(`scripts/eco_compare.tcl`, 0 of 147,213 instances and 0 nets changed), and the ECO rounds made run M's 314
edits. Run M's records therefore describe the release's databases. Run M kept run L's base flow and
the first pass of the routed repair stage (run L rebuilt both from the repository, cell for cell equal to run
K, `runs/rebuild_runL.rst`), rebuilt the stage's second pass at 78377ec, whose buffering puts a buffer at
each slow output port and repeaters along long nets, and ran the ECO rounds again with a round 3 of useful
skew.

**Base revision, 81 MHz: SIGNOFF OPEN (not signed off).** `signoff run signoff/ersa_fpe.toml -j 6` in
release 1.0's `make signoff`, 44 minutes: 29 classes pass, among them **slack** (setup +0.045 ns at ss in
func, hold +0.0046 ns at ff), **routing, drc, lvs, antenna, clocks, ir, power, equiv, rtl, gatesim,
coverage, mutants, crossings, size, lock, record and goals**. Only **electrical** is open, on its pending
row: 42 pins over the 0.5 ns slew limit at ss and none at tt (What is open). Every figure equals run M's
sign-off from a clean checkout of 85d6c11. With the release bars (`signoff run --release`, on run M's
equal database from a clean checkout of 4f33e78) the verdict is SIGNOFF FAIL on electrical alone.

**84.375 MHz revision: SIGNOFF OPEN (not signed off).** `signoff run signoff/ersa_fpe_eco.toml -j 14` in
release 1.0's `make signoff`, after `make eco84` on a copy of its final base (1 h 23 min), 48 minutes: 30
classes pass, among them **slack** (setup +0.023 ns at ss in func at 11.851 ns, hold +0.0019 ns at tt and
+0.0023 ns at ff), **routing, drc, lvs, antenna, clocks, ir** (0.59%, 10.7 mV), **power** (175.9 mW on the
workload at 11.851 ns), **equiv, rtl, gatesim, frozen, lock, record and goals** (period 11.851 ns, share).
Only **electrical** is open, on its pending row: 31 pins over 0.5 ns at ss, nearly all on three clock nets.
Every figure equals run M's ECO sign-off from a clean checkout of ba9624d. Round 1 (`eco/round1.tcl`,
resizing and hold repair, 273 cells) took setup at 11.851 ns from -0.446 ns (TNS -13.59 ns) to -0.226 ns
by the stage's report. Round 2 (`eco/round2.tcl`, the slew pass, 29 drivers resized) took the slew count
from 50 to 31. Round 3 (`eco/round3.tcl`, useful skew: 10 `clkbuf_1` in front of 9 leaf buffers) took
setup to +0.026 ns. Every round routed to no router violation, and `make eco-share` counts 314 of 147,213
instances touched (0.213%). Two more rounds were tried on top in run M (clock-net splits, then hold
repair, `eco/trials/`). They took slew to 4 pins, but sign-off (81bac69) then failed on hold at tt
(-0.011 ns on one scan input) and on clk's port skew (0.510 ns against 0.5), so the revision stays at
rounds 1 to 3 (What is open).

**Netlist freeze** is declared again at 9d8de09, the mended RTL. It changes only the microprogram ROM and
its constant ROM (`rtl/pose_ucode_rom.sv`, `rtl/pose_const_rom.sv`), and keeps the latency constant (2,176
cycles), the nine scan chains, the macro placement, pins, outline (die 3,439.88 x 1,732.64 um, core
(10.12, 10.88) to (3,429.76, 1,721.76) um) and power grid of run K, which the flow's scripts build
unchanged. Release 1.0's freeze was declared at 3211c9f on the RTL of 5a2bc5e (121,258 cells at
synthesis, 147,213 instances in run M's routed base without fill, decap and tap cells). After the new base
is signed off, only the ECO's resizing, buffering and moves change its layout. The scripts that no current
build runs stay in the tree outside the build and CI: run M's trial rounds 4 and 5 (`eco/trials/`) run on
release 1.0's databases at 81bac69, and the tree trials' patches (`runs/trials/`) apply at dbb50af.

The project's own checks in release 1.0's `make signoff` (`make own-checks` on each final database): bench
12 of 12, latency 2,176 for every record, reset check, utilization (54.11% without taps on the base,
54.13% on the ECO revision) and scan flush (9 of 9 chains) pass on both. The clock report fails on both, on
skew (0.900 ns at ss and 0.392 ns at ff on the base, 0.902 and 0.392 ns on the ECO revision, against 0.30
and 0.15 ns) and on four SRAMs' clock offsets (What is open).

CI (`.ci/run`) passed on a clean clone of 88d6f98 (797 s), whose files are those of this commit but for
this paragraph and the run table, and of 6c5c84e (1,082 s, beside the third pass's routing), and before on 6e6e152 (939 s) and f7472c8 (829 s, beside run P's global routing). It passed before on clean clones of
4f33e78, release 1.0 (725 s), and of 3fdef15 (1,427 s, beside a
detailed routing run), which adds the survivors' proofs (`make mutant-proofs`) to it, and of 60a90a0
(1,290 s), and of 9a21dd6 (1,581 s, beside the routed repair stage at 11 threads).

## Targets and results

Base revision at 81 MHz (12.345 ns), ECO revision at 84.375 MHz (11.851 ns). Run K is the layout of the
frozen RTL (5a2bc5e) that first reached sign-off, routed with the flow settings of 20bd541 and mended by the
routed repair stage (`runs/route_sixth.rst`); run L rebuilt it cell for cell (`runs/rebuild_runL.rst`), and
run M rebuilt the stage's second pass and ran the five ECO rounds (`runs/runM.rst`). The rows marked
`signoff` come from run M's whole sign-off runs (base at 85d6c11, ECO revision at ba9624d), whose figures are
in `runs/signoff.csv`; release 1.0's `make signoff` at 4f33e78 gave every one of them again, on databases
equal to run M's (`runs/release1.rst`).

| Target | Specification | Base, 81 MHz | ECO, 84.375 MHz | Run |
|---|---|---|---|---|
| Candidate interval x lanes | at most 6,400 cycles | 1,600 x 4 = 6,400 | same RTL | bench `test=workload,seed=1`; `make latency-check`, CI |
| Latency, every record | constant, at most 2,200 | 2,176 for every record (spread 0) | same RTL | bench, all 12 runs; `make latency-check`, CI |
| Bench | all runs pass | 12 of 12 | same RTL | `make test`, CI |
| Coverage | 90% of lines and branches | 95.04% of lines, 93.30% of branches | same RTL | `signoff`, run M |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | same RTL | `signoff`, run M |
| No unknown control output after reset | four-state simulation | passes, fails on the broken copy | same RTL | `make reset-check`, CI |
| Cells | about 122,000 planned (at most 244,000) | 121,258 at synthesis (760,211 um2); 115,012 by sign-off's count; 147,204 placed | 115,012 by sign-off's count (sizes differ; 12 cells added, among them round 3's 10 clock buffers; 300 resized, 145 moved) | `make unit-cells`; `signoff`, run M |
| Outline (goal) | die 5,955,000 to 5,965,000 um2 | 3,439.88 x 1,732.64 um (die_area_um2 5.9601e6), goals pass | same outline | `signoff`, run M |
| Starting utilization, aspect | 46%, 2:1 | 46.6%, 2.00:1 | | `make check-floorplan`, run F |
| Lane route | at most 2.5 mm (specification, Floorplan) | 2.17 mm | | `make check-floorplan` on run G's second global placement |
| Floorplan and scan targets | plan's rows, channels, pins, nine chains | all pass | | `make check-floorplan`, CI |
| Scan flush | every chain shifts | 9 of 9 chains (1,833 shift cycles) | 9 of 9 chains (1,833 shift cycles) | `make scan-flush` on the final databases; CI on the placed database |
| Global routing | no overflow | 0 overflowed edges (run I 162, run G 260, run F 513) | | run K |
| Setup at ss, routed, 12.345 ns | met in func and shift | +0.045 ns in func (worst `u_sequencer/in_index[0]` to `in_data[85]`); shift met with 5.83 ns | | `signoff`, run M final base |
| Setup at ss, routed, 11.851 ns | met in func and shift | -0.446 ns (TNS -13.59) on the final base (stage report of ECO round 1, before its edits) | +0.023 ns by sign-off after rounds 1 to 3 (stage report +0.026; -0.226 after round 1) | `signoff_eco`, run M rounds 1 to 5 |
| Hold at every corner | met | +0.0046 ns at ff, +0.0057 ns at tt, +0.087 ns at ss (func and shift) | +0.0019 ns at tt, +0.0023 ns at ff, +0.082 ns at ss by sign-off | `signoff` |
| Routing, DRC, LVS, antennas | clean | routing, DRC, LVS and antennas clean | routing, DRC, LVS and antennas clean by sign-off | `signoff` |
| Slew, capacitance | Liberty and SDC limits | 42 pins over 0.5 ns at ss (none at tt or ff), worst `clkbuf_1_1_0_clk_lanes/A` 0.588 ns: 29 pins of three clock nets and their diodes, 13 data pins; no capacitance pin (run L 50, run K before the stage 2,862) | 31 pins over 0.5 ns at ss by sign-off, worst `clkbuf_1_1_0_clk_lanes/A` 0.588 ns; no capacitance pin (trial rounds 4 and 5: 4 pins, but hold at tt failed) | `signoff` |
| Clock-pin slew, tt | 150 ps | 124.7 ps at tt, no pin over | clocks pass | `signoff` |
| Clock skew, ss / ff | 0.30 / 0.15 ns | 0.900 ns at ss, 0.392 ns at ff | 0.902 ns at ss, 0.392 ns at ff | `make clock-report` with the final SPEF |
| Insertion delay, clk, ss | at most 8 ns | 4.60 to 5.50 ns (mean 4.95) over 12,631 sinks | 4.60 to 5.50 ns (mean 4.95) | same |
| Power, IR drop | drop at most 3% per rail | 170.9 mW at tt on the workload; IR drop 0.58% (10.4 mV) per rail; SRAMs from their typical view | 175.9 mW at tt on the workload at 11.851 ns; IR drop 0.59% (10.7 mV) per rail; SRAMs from their typical view | `signoff` |
| Equivalence, structure, netlist against the RTL | final netlist equal to synthesis; every register | pass (103 of 39,354 register compare points on 20,000 random cycles rather than a proof) | equiv, structure, rtl and frozen pass | `signoff` |
| ECO share | at most 3% of the base's instances | | 314 of 147,213 instances (0.213%); `make eco-share` passes; sign-off's formula 0.310% | `make eco-share` (seen to fail on a broken copy); `signoff_eco` goal |
| Hand-off views | GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC by mode | built (`make views`, ee7bd07), not committed | built (`make views VIEW_VARIANT=eco84`, 2a2cb8b), not committed | run M |
| Period (goal) | 11.851 ns for the ECO | 12.345 | 11.851; goals pass (7 of 7) | `signoff_eco` |

## What is open

- The mended RTL (9d8de09) has no signed-off layout. Run P (`runs/runP.rst`) routed it, and the routed
  repair stage's passes took setup at ss on the extraction from -0.773 ns (after the first pass) to
  -0.097 ns (after the second); the third pass's resizing read +0.431 ns on its SPEF before routing. Its
  routing left 30 violations in the ROM around (718 to 736, 597 to 602) um, the place where the second
  pass's routing had left two (met2 spacing to VGND). The first antenna round, which routes those nets
  with its diodes' nets, stood at 272 violations after nine iterations and was stopped. The drc step
  routed the 21 nets alone to 5 violations in 20 iterations, and its second routing stayed at 5: four are
  shorts between the A and B pins of `u_sequencer/u_rom/_6902_` (nand2_1, MX, at (736.0, 601.1) um),
  which no routing of the nets mends; a one-cell edit (another size or place) is the next thing to try.
  The repaired folder holds the drc step's first result. Also seen: the routings start from hundreds to
  thousands of violations although few nets are released (658 for 21 nets in the drc step), which may
  come from the access points that every routing of the stage computes anew (`eco_clear_access` in
  `flow/scripts/eco.tcl`); not examined yet. Still to come: the rest of the stage (the cell's edit,
  antenna rounds, clean-up routing, extraction, fill and GDS), sign-off at 81 MHz and the
  correlation of the stage's report with it, the 84.375 MHz rounds derived again on the new base with
  their sign-off, and the hand-off views (`make views`, with one SDC per mode and corner, run so far only
  on a routed stand-in and as a smoke test on the placement). Release 1.0's microprogram, whose R fails
  the orthonormality bound for small markers, is the one in every signed figure below.
- On run P's base, the first pass's antenna round and the edit routings of the second and third passes
  stopped first on DRT-1231 at `g_lane[3].u_lane/flags[16]` `RESET_B`, a pin that no edit reaches (the
  first pass's edit routing at `g_lane[1].u_lane/accumulator[15]` `RESET_B`). Each was resumed, at about
  7 minutes' cost.
- Slew at ss after the second pass: 53 pins over the limit on the extraction, among them hold buffers of
  the second pass on scan inputs (`g_lane[2].u_lane/hold21119`, 0.621 ns), an SRAM address
  (`u_dict3/u_macro/addr0[6]`, 0.692 ns), the pclk root (0.542 ns) and a long net's 22 diodes (0.52 ns).
- Base, electrical: 42 pins over the 0.5 ns slew limit at ss (none at tt), by sign-off at 85d6c11 and in
  release 1.0 (4f33e78). 29
  are on three clock nets, each driven by a clkbuf_16 whose load sets its slew: `clknet_2_2_0_pclk`
  (15 leaf buffers), and the clk_lanes and clk_regs roots (worst `clkbuf_1_1_0_clk_lanes/A`, 0.588 ns). The
  other 13 lie on 8 data nets. Three are small drivers whose loads the slew pass upsized and legalization
  then moved (up to 38 um). Two are APB outputs (`prdata[5]`, `prdata[24]`) that read under the pass's
  target on its extraction. The last three are two first repeaters of APB chains and one ROM buffer.
  Attempts, each recorded: the stage on the SPEF alone (899 pins), on global routes with margins (62), the
  resizing pass (50, `runs/route_sixth.rst`), the halfway repeaters with clock-driver copies beside the far
  loads (36, but hold -1.3 ns, `runs/rebuild_runL.rst`), and run M's repeaters at the ports and along long
  nets (42, `runs/runM.rst`). Run M's trial rounds 4 and 5 (`eco/trials/`, clock-net splits and a hold
  repair) mended the clock nets on the ECO revision but missed hold at tt (below). Neither the base's routed
  repair stage nor `make eco84` runs them, so both revisions keep the clock nets' pins.
- ECO revision, electrical: 31 pins over 0.5 ns at ss by sign-off at ba9624d and in release 1.0 (worst
  `clkbuf_1_1_0_clk_lanes/A` 0.588 ns, `clkbuf_leaf_51_pclk/A` 0.574 ns): the same three clock nets as the
  base, and the APB outputs `prdata[5]` and `prdata[24]`. Round 4 of run M's trial (`eco/trials/round4.tcl`)
  split each of the three nets between its driver and a copy beside it. A split root reaches its whole tree
  earlier, so the trial's round 5 then repaired hold (188 buffers) on the stage's global routes at ss and ff.
  Sign-off of that database (81bac69) counted 4 slew pins (`prdata[5]`, `prdata[24]`, `clkbuf_leaf_51_pclk/A` and its diode) but
  failed on hold at tt: -0.011 ns on `u_sampler/centre[3][77]` to `g_lane[2].u_lane/emit_data[15]/SCD`, a
  corner that the flow does not repair. It also failed on clk's port skew, 0.510 ns against 0.5 ns (9 of
  185 port registers over), since the split clk_regs root clocks them earlier. The clock report's skew rose from 0.902 to 1.182 ns at ss, and pclk's
  from 0.134 to 0.495 ns. A hold round that also times tt, and a split of the pclk net's other half, were
  not run.
- The clock report fails on skew (0.900 ns at ss, 0.392 ns at ff against 0.30 and 0.15 ns on run M's base)
  and on the clock offsets of `u_cbuf1`, `u_dict2`, `u_dict3` and `u_tbuf1` (0.11 to 0.34 ns at ss). The tree
  builder does not balance the gated branches (`u_cg_lanes` alone spans 0.62 ns) against the free ones, and
  no repair after routing moves insertion. The ECO revision's round 3 adds useful skew on purpose. Sign-off's
  own clock checks (clock-pin slew, port skew) pass. Attempts, each recorded: run E0's tree (0.473 ns at
  ss at the tree stage), the tree script of 9807587 with small leaf clusters, trimmed early leaves and the
  SRAMs' clk0 matched to their registers (0.323 ns at the tree stage, `runs/route_fourth.rst`), run G's
  tree with the lane cluster (0.611 ns, `runs/route_fifth.rst`), and the routed bases of runs K, L and M
  with the final SPEF (0.889 to 0.903 ns); the routed figure has never come near the tree stage's. Run N's
  tree (3a4d2f1, `runs/runN.rst`) reads 0.292 ns at ss and 0.113 at ff at the tree stage, against 0.402 and
  0.145 for release 1.0's tree on the same placement, but 0.654 and 0.228 ns on the global routes, where
  release 1.0's tree reads 0.657 and 0.240. Its clock nets over 0.25 ns at ss fall from 54 to 16 there. The
  leaf trim's last move hangs late leaves on upper nets (`clknet_1_1_1_clk`, 23 loads, 0.438 ns), and one
  pclk net keeps a load group 700 um from the rest (0.545 ns). A trim that sized every leaf buffer anew on
  the global routes (tried at 3a4d2f1, then taken out) widened the leaves' spread from 0.653 to 0.699 ns.
  Run O (`runs/runO.rst`) found a fault in the tree step's own estimates: resizing a cell drops the
  estimate of the net at its input until the next estimate, so the slew step missed nets whose loads it
  had just upsized, and the leaf trim read every leaf after the first on a parent net early by that net's
  wire delay. With both read on fresh estimates (trial I) the tree step gave clk skew 0.313/0.140 ns
  against B's 0.292/0.113 and twice the delay buffers, and the routed trim, corrected the same way, gave
  0.682 ns on the global routes; buffers on the way to far loads (trials E, H) and the builder's
  branching-point buffers (G) unbalanced or deepened the tree. None of these is in the flow. What the
  global routes add is wire: on trial B's global routes the registers' mean clock arrival reads 6.116 ns
  against 5.626 ns on the tree step's estimate, more on the lanes branch (+0.63 ns) than on the free
  registers (+0.35 ns), so branches balanced at the tree step part by 0.3 ns. Trial J estimates the clock
  wires as the global routes read them (resistance x3, capacitance x1.25) while the tree is built and
  balanced. Read back on the unscaled estimate it shows 0.793 ns, as a tree balanced for heavier wires
  should. Judged at global routing on run P's placement, it reads 0.662 and 0.234 ns against the flow's
0.526 and 0.169 ns, with its branches spread by 0.26 ns, so it is not taken (`runs/runP.rst`).
- The stage's hold reading differs from sign-off's: the stage reports -0.067 ns (base) where sign-off
  reads +0.0046 ns at ff. The cause is the stage's parasitics: it extracts once with the max-RC rules and
  times its fast corner on that SPEF too. On a min-RC extraction the same database reads +0.0079 ns
  (`flow/scripts/hold_rc_probe.tcl`, `runs/release1.rst`). The stage's hold repair is therefore
  pessimistic at ff and does not time tt; round 5's trial missed at tt for that reason. Since 3a4d2f1 the
  stage extracts each corner with its own rules (max, nom and min) and repairs and reports ss, tt and ff;
  run O is the first to run it on a routed database: before its edits it read, on run O's routed base,
  setup -0.378 ns at ss and hold -0.130, -0.129 and -0.105 ns at ss, tt and ff (each on its own
  extraction), and after its first pass setup +0.122 ns at ss and hold +0.182, +0.012 and +0.003 ns at
  ss, tt and ff. The correlation with sign-off is still to be read, since no sign-off of the new
  tree has run.
- The stage's one-cell proof on the full design (`make eco-proof`) keeps every other wire but leaves two
  router violations against a held net.
- The clock trunks keep the default rule, not the plan's double-width rule (GRT-0183 on a trunk in run
  E0). Run N's trial C put the rule on every trunk of the new tree: global routing and its repair passed
  without GRT-0183, but the router dropped the rule on congested clock nets (GRT-0273), and the trial was
  stopped in its antenna repair before detailed routing (`runs/runN.rst`).
- The rtl check leaves 103 compare points (`u_matcher.distance`) to 20,000 random cycles rather than a
  proof.
- The sign-off mutation check leaves four survivors in its draw (28 of 30 over all modules, 18 of 20 in
  control logic, `signoff run signoff/ersa_fpe.toml --only mutants -j 4` on a1ad578's RTL with this bench):
  an inverted clock-gate test enable, a reset synchronizer stage stuck at 1 and two sampler `consume_used`
  mutants (the same draw at 1f6a064 and 3a4d2f1). Each is kept as a survivor with a formal proof that the
  ports can't show it under the specified clocks, resets and scan inputs (`make mutant-proofs`, in CI; each
  proof also fails on a broken copy). The proofs start from all-zero registers and hold `scan_en` and
  `scan_mode` low, and for the moment accumulator and the lanes the gate-open case rests on a proved
  property (every control register clear while the gate is closed) plus a written argument for the data
  registers, not a full machine proof (`doc/test_plan.rst`, Mutation check).
- The design is about 3.2 times the requirements' 38,000 cells. The locked plan (244,000 as the ceiling of
  about 122,000 planned) holds it; LANES stays 4, the only value the microprogram supports.
- Release 1.0 (4f33e78) carries the items above: its verdicts are SIGNOFF OPEN for both revisions (Release).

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
main changes the clock tree, the routed repair stage and `make signoff` itself (Status), so it no longer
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
| `make test` | model tests (pytest) and every bench run; this is the test command CI calls |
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
