Fifth pass: runs G and H, the lane crossing opened
====================================================

What run F left
---------------

Run F (2edddef, ``runs/route_fourth.rst``) met setup after the clock tree but stopped in global routing
with 513 overflowed edges, and its netlist failed the rtl check on 43 registers. Three causes were read off
its databases and reports before these runs.

1. Congestion. The overflowed gcells of run F's last global-routing report (``congestion.rpt``, 357
   gcells with one or two tracks over a capacity of 12 to 15) binned by 200 um::

       x 1,800 y 600: 73     x 1,600 y 600: 71     x 1,800 y 800: 70     x 1,600 y 800: 57
       x 1,400 y 600: 23     x 1,800 y 1,000: 22   x 600 y 400: 11       all others: 30

   316 of the 357 lie within 300 um in x and 250 um in y of the crossing of the lane cluster's gaps
   (1,720, 866) um. The cluster step's own lines show why: after its global placement lane 0, drawn west
   of the crossing (x 827 to 1,653 um), had 96% of its cells in x 997 to 2,026 um, and lane 1, drawn east
   (from 1,787 um), in x 1,620 to 2,621 um. The placer pulled the four lanes in over the gaps and packed
   the crossing to the same density as the rest, while every lane-exchange net, ``in_data`` and the
   reciprocal results cross there. The nets named in the report are those: ``u_exchange/selects``,
   ``in_data[47]``, ``rf_read_a``, the lanes' registers and selects.

2. rtl. The 27 unpaired netlist registers ``u_recip.control[0][...]`` are the reciprocal unit's stage
   flags, an unpacked array of packed structs (``control_t control [2:11]``) that synthesis stored under
   one flat name. The lane registers reported different (``window_amount``, ``exponent[7]``) read
   ``rcp_shift`` and ``rcp_tag``, which come from those flags.

3. The six ROM wire buffers that legalization could not place (DPL-0036) are taken by the step's second
   try with a wider window (209440b), seen on the kept database only.

Changes (5a2bc5e, 65bac11)
--------------------------

- ``rtl/recip_unit.sv``: ``control_t [11:2] control``, a packed array, shifted in one process. Same
  function: bench 12 of 12.
- ``flow/scripts/lane_cluster.tcl``: a partial placement blockage over the crossing, 600 x 500 um centred
  on it, for the cluster's global placement only, removed before legalization (the global placer blocks
  the share ``100 - max density`` of the sites under it with dummy cells; the legalizer would read it as a
  hard blockage). Run G has a maximum density of 50% (the default), run H 35% (``CROSSING_MAX_DENSITY``).
- ``signoff/ersa_fpe.toml`` and ``ersa_fpe_eco.toml``: the sampler's ``scale`` register listed under
  ``[[retimed]]``. With the reciprocal flags paired, the rtl check on the synthesized netlist of 5a2bc5e
  left 9 registers (``u_sampler.digit``) different behind 17 unpaired ``u_sampler.factor`` registers:
  synthesis maps the scale-factor table to a ROM and moves the 6-bit ``scale`` register that addresses
  it to the ROM's 17-bit output. With the entry, ``signoff --only rtl -D stage=1_synth`` passed 7 of 8
  items and failed only on the pending row, which is removed; 104 of 39,354 compare points
  (``u_matcher.distance``) rest on 20,000 random cycles rather than a proof.

Runs G and H are the same commit from empty build folders, ``make final NUM_CORES=7`` side by side.

Placement
---------

Cluster step lines (``3_3_place_gp.log``), 96% of each unit's cells after its global placement, in um::

    unit        run F                      run G (50%)               run H (35%)
    lane 0      (997 739) (2026 1166)      (875 809) (1825 1234)     (867 806) (1814 1246)
    lane 1      (1620 865) (2621 1253)     (1848 913) (2716 1260)    (1891 913) (2737 1260)
    lane 2      (1049 389) (1826 755)      (1053 337) (1892 854)     (1039 328) (1947 861)
    lane 3      (1789 362) (2587 750)      (1778 419) (2661 881)     (1758 420) (2683 883)
    exchange    (1598 761) (1921 805)      (1679 744) (1974 832)     (1702 733) (2060 831)

``make check-floorplan`` on run G's second global placement passes every item, with the lane route at
2,174 um against the budget of 2,500 um (run F: 2,210).

Placed timing of run G (``flow/scripts/report_placed.tcl``, ss, extracted wire RC, ideal clocks)::

    period 12.345 ns    worst slack max -0.033   tns max -0.0     (u_moment, 1 endpoint)
    period 11.851 ns    worst slack max -0.527   tns max -14.2    (u_moment 53, u_sequencer 3)

Run F had -0.434 and -0.928 at the same two periods. After the tree and its repair (functional mode,
scan_en low) the repair's own table ends at +0.420 ns at 12.345 ns; the step's closing report on the flow
SDC with ``scan_en`` free reads -2.242 ns, as in run F, since it times the shift paths at the functional
period.

Global routing: the crossing opened, the microcode ROM left
-----------------------------------------------------------

Overflowed gcells in the tenth round's congestion report, binned by 200 um (``congestion-10.rpt``)::

    run     gcells   overflow   crossing (x 1,400-2,000, y 600-1,000)   ROM region (x 300-1,100, y 150-900)
    F       883      989        about 645                                about 160
    G       619      694        under 30                                 about 540
    H       732      850        under 30                                 about 660

The blockage cleared the crossing. What is left sits over the microcode ROM: of the nets named in run G's
report inside the ROM region, 5,215 mentions are ROM nets (``u_sequencer/u_rom``), 1,131 the moment
accumulator's and 373 the sequencer's. The ROM's 3,712 gates (16,486 um2; 69,906 um2 as spread for global
placement) lie in a strip 650 um wide and 145 um high (5th to 95th percentile x 375 to 1,022 um, y 447 to
591 um) between the south SRAM row and the moment accumulator, which run G's placement moved down by
about 70 um (its 5th percentile in y from 708 to 635 um). Cell density there is low (19 to 36% in 100 um
bins), so the demand is the ROM's own wiring, pressed into a strip that can only grow sideways; most of
the overflow is horizontal (500 of 619 gcells). Run H's lower density at the crossing pushed more cells
west and made it worse, so run H was stopped after its tenth round.

Run I takes run G's synthesis and floorplan and places again with the ROM's gates spread eight times
(``ROM_SPREAD=8.0`` in place of 4.0) through global placement, so that the ROM takes about twice the area.

A ``kill`` of run H's process group also ended run G, whose make had been started from the same shell
and shared the group; run G's global routing was started again from its tree database (same commit and
thread count), and each run now starts in a session of its own.

Run G's global routing ended its 30 rounds with 260 overflowed edges (met1 44, met2 36, met3 135, met4
45; run F 513), on 193 gcells, all of them over the ROM (x 400 to 800 um, y 400 to 600 um, and a few
beside)::

    Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    met1     589166     306836    52.08%      2 /  0 /  44
    met2     700818     304012    43.38%      0 /  2 /  36
    met3     698291     315514    45.18%      1 /  1 / 135
    met4     446643     105495    23.62%      1 /  1 /  45

Before repair, on the flow SDC (``scan_en`` free), the worst slack was -6.580 ns. ``repair_design`` took
1,798 s (2,148 slew and 5 capacitance violations; 791 buffers), and its legalization failed again, now on
16 ROM wire buffers (``u_sequencer/u_rom/wire19129`` and 15 more, DPL-0036). The wider window of the
second try placed them, but up to 688 um from where they were put, and the setup repair that followed
started from -4.569 ns at ``u_sequencer/fetched[40]``, the ROM's output register (212 endpoints).

Why the repair puts buffers where no row is: it buffers along each net's global route, and in the
congested ROM region the router detours. Run F's kept database shows it: a two-pin ROM net from (444.8,
505.9) to (783.4, 505.9) um got a ``buf_16`` at (10.6, 57.1) um, in the strip between ``u_cbuf1`` and the
core's west edge, and five others on that macro's bottom edge; the route had gone round over the macro on
met4. Moving such buffers back near their nets by a wider legalization window only makes the detour a
real one. The step now (aab3c67) takes out the data buffers that stand on a macro, its halo or a row piece
under 30 um when legalization fails, so that their nets are as before the repair, and legalizes again;
on run F's kept database that took out 18 ROM wire buffers and legalization passed. The cause itself is
the ROM's congestion.

Run J takes the same synthesis and floorplan with the ROM spread twelve times (``ROM_SPREAD=12.0``) and
the new step (aab3c67), beside run I, in case run I's spread of eight leaves overflow.

Run I's global routing ended its 30 rounds with 162 overflowed edges (met1 14, met2 12, met3 109, met4
27), on 77 gcells, again all at the ROM: x 450 to 750 um and y 400 to 650 um, that is on and just above
the top edge of ``u_cbuf1`` (x 27.6 to 710.7 um), where the macro leaves only met4 and the ROM's
horizontal demand has no track. 751 of the net mentions there are ROM nets and 187 the moment
accumulator's.

The spread of eight was not what run I got: the cluster step's line reads ``16486 um2 to 70858 um2 (4.30
times)`` against run G's 4.24. ``rom_spread.tcl`` takes for each gate the drive of its family whose area
is at least ROM_SPREAD times its own, or the largest there is, and at four times most families already
end, so ROM_SPREAD above about 4.3 changes nothing. Run J (twelve) had the same 4.30 and gave the same
global routing figures as run I to the edge, and was stopped. The difference between runs G and I comes
from the placement's response to a 1.4% larger ROM, not from a spread ROM. The ROM's congestion needs
another lever: where it lies (off the macro's edge) rather than how large it is drawn.

The legalization fix of aab3c67 did not hold in run I: ``remove_buffers`` inside the incremental global
routing started by ``global_route -start_incremental`` logged ``[ERROR GRT-0703] No segment was found in
the routing that connects to the pin position`` and then re-routed every dirty net of the failed
legalization in the congested region (seen in a stack of the running process:
``rsz::remove_buffers_cmd`` -> ``IncrementalParasiticsGuard`` -> ``GlobalRouter::updateDirtyRoutes`` ->
``FastRouteCore::mazeRouteMSMD``), still running after 25 minutes.

Run K (06f34c6, run I's synthesis, floorplan and first placement) keeps the ROM off the macro's edge: a
blockage strip of 80 um at 0% along the south row's tops west of the lanes (x 10.1 to 831.7 um, y 457.3
to 537.3 um) for the cluster's global placement only (``SOUTH_EDGE_HEIGHT=80 SOUTH_EDGE_MAX_DENSITY=0``).

Run I's ``remove_buffers`` ended after about 35 minutes of re-routing: the parasitics update inside it ran
the legalization of the incremental routing, which failed again on the same 22 buffers (DPL-0036, logged
as ``[WARNING EST-0165] Exception during parasitic update``), and the step stopped with GRT-0703. The step
is back to the wider-window retry (the stranded buffers stay where it puts them), and the record of both
tries stands: the cause is the congestion that makes the router detour, and the repair at global routing
has to start without overflow at the ROM.

Run K: no overflow
------------------

Run K's cluster step placed the ROM 300 um east of run I's (5th to 95th percentile x 687 to 1,200 um,
y 444 to 648 um; run I x 391 to 1,041, y 450 to 594), off ``u_cbuf1``'s top edge. Its tenth and
twentieth rounds left one overflowed gcell, and global routing ended with none::

    Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    met1     588991     294602    50.02%      0 / 0 / 0
    met2     700818     264195    37.70%      0 / 0 / 0
    met3     698291     298215    42.71%      0 / 0 / 0
    met4     446643      89587    20.06%      0 / 0 / 0

Figures of the steps (functional mode, ``scan_en`` low, from the repairs' own tables; the flow SDC with
``scan_en`` free reads the shift paths at the functional period and is not sign-off's figure)::

    step                      run G                        run K
    tree, setup after repair  +0.420 ns                    +0.486 ns (post_cts.tcl 500 s)
    global routing overflow   260                          0
    repair_design at GRT      1,798 s, 791 buffers         324 s
    legalization after it     DPL-0036, 16 buffers moved   passed at the first try
                              up to 688 um
    setup after GRT repair    -2.73 ns after 2,000 passes  +0.321 ns (u_sequencer/in_index[1], 178 s)
    hold after GRT repair                                  +0.040 ns (flow SDC)
    antenna diodes            not reached                  338 (39 nets left for the router's repair)

The south-edge strip and ROM_SPREAD 8.0 are now the flow's defaults (20bd541); run K made them by
environment with the same values from 06f34c6, so ``make`` at 20bd541 repeats it. Placement, the tree
and global routing ran at 7 threads; detailed routing was started again at 14 threads from the global
routing database (``make final NUM_CORES=14``).

Run K's detailed routing, 14 threads (``make final NUM_CORES=14`` from the global-routing database),
took 55 minutes for routing and the router's two antenna rounds. The first routing went from 87,338
violations in round 0 to 46,042, 42,305, 6,818, 719, 90, 7 and 0; each antenna round added diodes and
routed the changed nets again (4,675 down to 0, then 55 down to 0). The router's antenna check then
still reports 9 nets. Wire length 6,704,851 um, 1,025,585 vias. Fill, the final database and the GDS
followed (``6_final.odb``, ``6_final.gds`` at 10:13). The whole sign-off run on it
(``signoff run signoff/ersa_fpe.toml --record -j 14``) started at 10:17.

Run K's sign-off run
--------------------

``signoff run signoff/ersa_fpe.toml --record -j 14`` on run K's final database (52 minutes)::

    PASS  design size bench structure equiv coverage crossings placement mutants gatesim grid power
          macros parasitics corners constrained exceptions sdc rtl ir goals
    FAIL  routing      6 of 7 items passed   only: nothing fails under the pending row ersa_fpe:routing
    FAIL  lvs          12 of 13 items passed only: nothing fails under the pending row ersa_fpe:lvs
    FAIL  drc          3 of 4 items passed   only: nothing fails under the pending row ersa_fpe:drc
    OPEN  antenna      9 nets break an antenna rule (u_moment/net2191 on met3, ratio 548.75 against 400;
                       u_tbuf1 din0[2] and din0[21] on met4, about 9,300 to 9,600 against 7,138)
    OPEN  slack        setup/func/ss -0.98945 ns, loop_count[0][7] to u_sequencer/fetched[39]; 2 of 26,098
                       endpoints, 1.063 ns in all; hold/func/tt -0.043 ns (12 endpoints, u_recip/control[139]
                       to a lane register's SCD), hold/func/ff -0.036 ns (33 endpoints); shift the same
    OPEN  electrical   slew at ss 2,862 pins (worst u_sequencer/u_rom/_6922_/B 1.863 ns), tt 63, ff 3;
                       capacitance 1 pin (u_sequencer/u_rom/_6862_/Y 210.9 fF, at most 167.6)
    OPEN  clocks       clock-pin slew at tt 224.16 ps on 6 of 12,926 pins (at most 150)
    SIGNOFF FAIL ersa_fpe (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna, slack,
    clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Routing, DRC and LVS pass on their own items: the three pending rows came from run D and are removed.
Other figures: coverage 95.04% of lines, 93.30% of branches; mutants 28 of 30, 17 of 20 in control;
power 169.5 mW, IR drop 0.57% (10.3 mV); rtl passes with 102 of 39,354 points on random cycles; sign-off's
cell count 115,012. The lock class read not applicable, since the run was made from a worktree whose
parent folder holds no locked limits.

The project's own checks on the same database: ``make scan-flush`` passes (9 chains, 1,833 cycles);
``make utilization`` passes (54.45% with macros, cells +51.9% on synthesis); ``make clock-report`` with
the final SPEF fails on skew, 0.889 ns at ss and 0.395 ns at ff against 0.30 and 0.15, and on four SRAMs
(u_cbuf1, u_dict2, u_dict3, u_tbuf1) 0.11 to 0.35 ns from their registers; insertion 4.61 to 5.50 ns.

Routed setup at the ECO's period, ss, final SPEF, propagated clocks (``endpoint_trace.tcl``,
PERIOD=11.851): worst slack **-1.481 ns, TNS -18.6 ns**; at 12.345 ns the same script reads -0.987 and
-1.1, as sign-off does.

Endpoints followed through the stages (run K; the twenty worst placed endpoints, ss, functional SDC;
five shown)::

    endpoint                           placed    tree     global route   sign-off SPEF   placed     SPEF
                                       12.345    12.345   12.345         12.345          11.851     11.851
    u_moment/sum_xx[1][30]/D           -0.489    +0.542   +0.441         +0.104          -0.983     -0.390
    u_moment/sum_xx[3][30]/D           -0.476    +0.532   +0.458         +0.110          -0.970     -0.384
    u_moment/sum_xx[0][30]/D           -0.474    +0.557   +0.496         +0.119          -0.968     -0.375
    u_moment/sum_xx[3][27]/D           -0.408    +0.660   +0.650         +0.234          -0.902     -0.260
    u_moment/sum_xx[0][27]/D           -0.382    +0.689   +0.685         +0.256          -0.876     -0.238
    whole design, worst                -0.489    +0.482   -0.655         -0.987

Between global routing and sign-off these endpoints lose 0.34 to 0.43 ns (run D lost 2.1 ns between
placement and sign-off); the wire RC from the extraction rules holds the estimate close. The design's
worst path moved to the ROM: with global-routing parasitics it was already -0.655 ns, and the repair
there (+0.321 ns in its own table, on the flow SDC with its margins) did not reach it. The ten worst
sign-off paths, drawn in ``runs/img/routed.png``, all run through the ROM from the sequencer's
``loop_count`` and address registers into ``fetched``.

``make eco`` (the routed repair stage) was started on run K's database after the sign-off run began; it
had reached the antenna rounds when this record was written.

``make eco`` on run K's database (7 threads) ran its steps in turn: the edits (repair_design and the
timing repair at the stage's margins) changed 1,035 cells (75 buffers in 728 nets, 188 resized), with
144,980 cells locked and 134,062 routed nets held; 2,849 nets were routed again, the router going from
10,288 violations to 0, and three antenna rounds followed. The closing report step then stopped with a
segmentation fault inside OpenSTA (``sta::ArrivalVisitor::enqueueRefPinInputDelays``, make error 139),
so the stage wrote no final database or GDS and its result has not been signed off. The cause is not
found; the report step is the one to take apart next, in a session of its own on the stage's
``5_2_route.odb``.
