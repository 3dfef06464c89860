Placement with the lane cluster and the SRAM capture cells
==========================================================

Run D's worst setup path went from lane 1 through ``u_exchange`` back into lane 1, over lanes that global
placement had spread across 2.5 mm of the spine, and two SRAM read-data nets broke the macros' 27.56 fF
output limit. This placement draws the four lanes 2x2 around the exchange after global placement
(``lane_cluster.tcl``) and holds the SRAM capture cells beside the data pins (``sram_capture.tcl``), as the
floorplan specification describes under Lane cluster. It was run on run E0's synthesis and floorplan
(main at 69668e8, copied with ``cp -a``), so only the placement stage differs from run E0.

Commands: ``make place NUM_CORES=4``, ``make place-report``, ``make check-floorplan`` and
``make check-floorplan-broken``, each in the branch's worktree. Run E0's own placement was reported with the
same scripts for the middle column. Timing is at ss_100C_1v60 with 5% OCV, the setup uncertainty and ideal
clocks, on estimated placement parasitics. Congestion is the global router's estimate after three rounds
(``congestion.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D (RTL 5639f20, flow b477a19)
     - Run E0 (69668e8)
     - Lane cluster (f062392 on run E0's floorplan)
   * - WNS / TNS at 12.345 ns
     - -0.070 / -0.3
     - -0.641 / -52.8
     - -0.076 / -0.1
   * - WNS / TNS at 11.851 ns
     - -0.545 / -26.4
     - -1.135 / -251.5
     - -0.492 / -7.8
   * - lane to lane at 11.851 ns (worst, endpoints)
     - -0.545, 57
     - -1.135, 542
     - -0.297, 15
   * - congestion estimate, total overflow (H / V max)
     - 12 (0 / 2)
     - 13 (1 / 2)
     - 50 (4 / 5)
   * - global-route wire length
     -
     - 7.52 m
     - 7.81 m
   * - lane route (check-floorplan, budget 2.5 mm)
     -
     - 3.00 mm, fails
     - 1.99 mm
   * - farthest SRAM read-data cell from its pin (register behind it)
     -
     - 163 um (811 um)
     - 28 um (34 um)
   * - legalisation, average / largest move
     -
     - 1.5 / 238.4 um
     - 1.3 / 247.9 um

At 11.851 ns the worst class is now the moment accumulator's own logic (-0.492 ns, 12 endpoints), and the
lanes' paths are down to 15 failing endpoints. ``make check-floorplan`` passes every check on the placed
database::

    INFO lane 0: centroid (1348, 1032) um, 574 um from the exchange's (1703, 812)
    INFO lane 1: centroid (2110, 1088) um, 684 um from the exchange's (1703, 812)
    INFO lane 2: centroid (1482, 556) um, 477 um from the exchange's (1703, 812)
    INFO lane 3: centroid (2091, 564) um, 636 um from the exchange's (1703, 812)
    PASS lane route: 1986 um lane to exchange to lane (2 x 684 + 618 inside the lane), budget 2500 um
    PASS SRAM capture: 148 capture registers, farthest cells 28 um (on the pin's net) and 34 um (behind it), 0 too far
    CHECK PASSED

On run E0's placement the same check fails both new rules (3,003 um, and 397 read-data cells too far, up
to 811 um). ``make check-floorplan-broken`` failed on its broken copy as it must, with the mirrored
``u_dict1``, lane 1 at (300, 900) um (route 3,599 um), its capture cells 469 um from their pins and met5 in
the config.

How the cluster was reached. Placement regions were tried first, one per lane, the exchange, the sequencer
and the reciprocal unit. The placer charged every placement blockage of the core (the halos and channel
mouths, 2.1 mm2) against each region's free area and stopped (GPL-0304, step length NaN). With the
blockages taken out for global placement, the regions converged but the top level did not: its overflow
stayed at 0.3 for 1,000 iterations while the wire length grew from 3.5 to 74 m, and the run was stopped. The
boxes are therefore drawn after global placement and the placer runs again from there. With the default
starting density penalty that second run undid the cluster (lane 0's cells spread over 1.2 mm), with 0.05
and 0.5 it held it. We kept 0.05, which gave the tighter lanes in a trial on run E0's database.

The congestion estimate is worse than run E0's: 50 against 13. About half of the overflow lies at the
microcode ROM, which the sequencer's box put at the mouth of the channel between ``u_cbuf1`` and ``u_tbuf1``
(around (700, 450) um), and a fifth inside the cluster next to the exchange. The overflow along the top
edges of ``u_dict3`` and ``u_dict4`` (y = 455 um) is in run E0 as well. Global routing and detailed routing
were not run on this placement, and neither was the clock tree.

One trial against the ROM's overflow was placed and reported the same way (variant ``v2`` in the build
folder, working tree after 3407fb3, not committed). It kept the sequencer's box 60 um clear of the band's
edges and put each SRAM bit's gates and register on successive rows. The ROM's cells still drifted to the
same corner, since the box holds nothing once the placer runs again, and every figure came out worse:
-0.873 / -43.0 ns at 12.345 ns, -1.367 / -135.7 ns at 11.851 ns (the bit sampler's own paths, 266
endpoints, and 90 lane-to-lane endpoints at -0.632 ns) and a total overflow of 78. The trial was dropped.
Its sampler paths, which neither change touches, moved by 1.4 ns, so a single placement's slack is only a
rough guide at this size.

The picture (``runs/img/placed.png``, from ``make place-report``) shows each lane in its own colour: lane 0
red, lane 1 salmon, lane 2 dark red, lane 3 gold, the exchange navy between them.
