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
     - from 23:37
     - repair_chains' first round read 69 endpoints under the 0.5 ns margin. The routing stopped on
       DRT-1231 at ``g_lane[3].u_lane/flags[16]`` ``RESET_B`` and was resumed
     - equal so far
