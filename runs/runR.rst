Run R: both revisions of the mended RTL, kept across sessions
==============================================================

Run R builds both revisions of the mended RTL again with the release's command, ``make signoff
NUM_CORES=12`` (``SIGNOFF_JOBS=6``, ``ECO84_CORES=8``), on a clean checkout of a7fbde8 in an empty build
folder: synthesis to the routed base, the routed repair stage, then the base's sign-off and own checks
beside ``make eco84``, then the ECO revision's sign-off and own checks. Both sign-off runs carry
``--record`` from a7fbde8 on.

Its layout sources (``rtl``, ``constraints``, ``flow``, ``eco``, ``ucode`` and
``scripts/eco_compare.tcl``) are those of 0337719, which run Q built, so the stages are expected to
repeat run Q's figures at the same thread count. ``scripts/stage.sh`` keys the build folder in two parts
since 124e66a: the layout's key (``8b7964c9c0276dbc`` for this run) decides whether finished layout
stages stand, and the whole key adds what sign-off and the own checks read, whose change reruns only the
sign-off and own-check stages. Since 11b59c9, the routed repair stage's second and third passes are
stages of their own (``repair-second``, ``repair-third``), so that a run stopped in the third pass
resumes there; a7fbde8, on which run R started, still ran both passes as one stage, ``repair-second``.

Stages
------

Times from ``build/stamps/times``; figures at ss in func from the stage logs.

.. list-table:: Run R stage by stage
   :header-rows: 1

   * - Stage
     - Time
     - Figures
     - Against run Q
   * - synthesis
     - 2 min (19:56 to 19:58)
     - 121,461 cells
     - equal
   * - floorplan
     - 1 min
     -
     -
   * - placement
     - 36 min (19:59 to 20:35)
     - worst slack -0.46 ns, TNS -534.45 ns after the placement's repair (scan ports free)
     - equal
   * - tree step (4_1_cts)
     - 12 min (20:35 to 20:47)
     - 197 hold buffers in the repair after the tree
     - equal
   * - global routing and detailed routing (``make route``)
     - 109 min (20:47 to 22:36)
     - global routing: no overflow, 8,810,361 um of wire; repair_design resized 1,532 and added 365
       buffers; the setup repair ended at -0.543 ns with 28 endpoints failing at
       ``u_sequencer/fetched[48]``; hold repair found 60 endpoints; the antenna repair left no global
       routes (FLW-0971) and the design was routed again. Detailed routing: 12 violations after the
       first routing's eighth iteration, 18,552 at the second routing's start and 24 at its end
     - equal
   * - routed repair stage, first pass (``make final-first``)
     - 61 min (22:36 to 23:37)
     - before the edits: setup -0.659 ns at ss, hold -0.093 ns at tt, 3,162 slew pins and 2 capacitance
       pins; repair_design found 9,200 slew pins; 9,835 cells new, resized or moved and 26,546 nets to
       route, 12 of them from the router's report. The routing stopped on DRT-1231 at
       ``g_lane[1].u_lane/accumulator[15]`` ``RESET_B``, and the resume routed from 90,878 violations to
       none. After it: setup -0.773 ns at ss (TNS -5.246 ns), hold -0.023 ns at ff, 67 slew pins, no
       capacitance pin
     - equal
   * - routed repair stage, second pass (``eco-second``)
     - 49 min (23:37 to 00:25)
     - repair_chains' first round read 69 endpoints under the 0.5 ns margin. The routing stopped on
       DRT-1231 at ``g_lane[3].u_lane/flags[16]`` ``RESET_B``; the resume went from 12,999 violations to 2
       after its twentieth iteration. After it: setup -0.097 ns at ss (TNS -0.175 ns), hold +0.047 ns at
       ff, 53 slew pins (``5_2_route_second.odb``)
     - equal
   * - routed repair stage, third pass (``eco-third``), fill, final database and GDS
     - 99 min (00:25 to 02:04); stage ``repair-second`` of a7fbde8 ended at 02:04 with status 0
     - the edits changed 134 cells and released 284 nets, one from the second pass's router report. The
       routing stopped on DRT-1231 at ``g_lane[3].u_lane/flags[16]`` ``RESET_B``; the resume went from
       4,743 violations to 30 after its twentieth iteration. Antenna round 1 resized two ROM cells whose
       input pins were shorted (``u_sequencer/u_rom/_6905_`` a31oi_1 to a31oi_2, ``_6902_`` nand2_1 to
       nand2_2), released 182 nets (16 from the router's report) and routed from 3,286 violations to none;
       round 2 (19 nets) routed to none; round 3 found no antenna violation. The stage's report after
       extraction: **setup -0.1612 ns at ss** (TNS -0.161 ns, so one endpoint), +1.5721 at tt, +1.7493 at
       ff; hold +0.2890, +0.0987 and +0.0497 ns at ss, tt and ff (func, and the same with scan_en and
       scan_mode at 1); 124 slew pins over 0.5 ns at ss; no antenna violation
     - run Q did not reach it. Run P's base, whose third pass was finished by hand in several routings,
       read setup +0.2045 ns and 107 slew pins
   * - base sign-off (``signoff-base``, ``signoff run signoff/ersa_fpe.toml --record -j 6``) beside
       ``make eco84``
     - from 02:04
     - not finished when the session stopped, which ended both. By then (1,563 s) it had printed 27 classes:
       **slack fails** (setup -0.16124 ns at ss in func, 1 of 26,099 endpoints,
       ``u_sequencer/in_index[0]`` to ``u_sequencer/in_data[8]``); electrical is open on its pending row
       (124 pins over 0.5 ns at ss, 18 at tt, 15 at ff, worst ``u_sequencer/wire15496/A`` 1.52 ns at ss);
       lock, design, size, bench, structure, crossings, antenna, equiv, coverage, grid, placement,
       gatesim, macros, parasitics, corners, power, mutants, exceptions, constrained, clocks, sdc, rtl,
       ir, routing and lvs pass. drc, goals and record had not printed
     -

Where run R stands
------------------

The base's final database and GDS exist in run R's build folder, but they miss setup by 0.161 ns at ss:
the routed repair stage's own report and sign-off's slack class give the same figure to the fourth
digit. This is the first run in which ``make final`` took the third pass to the end unattended.

Sign-off's worst path (its ``timing/func/ss_100C_1v60/setup.rpt``, read here) runs from
``u_sequencer/in_index[0]`` through three ``buf_8`` repeaters that the second pass's ``repair_chains``
added (``chain_buffer_33_0`` to ``chain_buffer_33_2``). The last of them drives 380.6 fF at a slew of
0.828 ns, and the ``clkbuf_8`` it drives, ``u_sequencer/wire15496``, then takes 1.561 ns; that input pin
is also the worst slew pin of the electrical class (1.52 ns). The second pass's report gave -0.097 ns
at ss as the worst slack of any path, so this path lost at least 0.064 ns after it, in the third pass's
routing or its antenna rounds, which give each net with a new diode a fresh global route (the way run
P's detours were made). Which step lengthened it, and whether the load is wire or diodes, has not been
read from the databases, and nothing has been mended: the next step is to read the net's wire and guides in the third pass's databases and
mend the cause in the stage, and only then let ``make signoff`` go on to the ECO rounds, which start
from this base.

``make eco84`` started on this base and stopped with the session. The stamps of a7fbde8 name
``repair-second`` finished, which in that commit's ``make signoff`` covered both passes; from 11b59c9 on,
``repair-third`` finds the GDS newer than the second pass's database and does nothing. A later ``make
signoff NUM_CORES=12`` of the same layout sources in this build folder would therefore resume with the
base's sign-off beside ``make eco84``; a change to the stage's scripts, which the mend needs, changes the
layout key and starts again from synthesis.
