Run Q: both revisions of the mended RTL from an empty build folder
==================================================================

Run P's databases (the base's final database and the 84.375 MHz revision built on it, ``runs/runP.rst``)
are no longer in the build folder, and neither had been through the ECO revision's whole sign-off. Run Q
builds both again with the release's command, ``make signoff NUM_CORES=12`` (``SIGNOFF_JOBS=6``,
``ECO84_CORES=8``), on a clean checkout of 0337719 whose build folder was empty: synthesis to the routed
base, the routed repair stage (``make final``), then the base's sign-off and own checks beside ``make
eco84``, then the ECO revision's sign-off and own checks. ``scripts/stage.sh`` keys the build folder to the
sources (key ``b706661bf14fc026``), so that a later ``make signoff`` of the same sources resumes after the
last finished stage.

The flow, the rounds and the sign-off configurations of 0337719 are those of 326ee87, which made run P's
ECO revision, but for the text of one pending row; the stages through detailed routing are those of
9d8de09, which made run P's routed base, but for a comment. Run P ran them at 12 threads as well, so they
are expected to repeat run P's; its routed repair stage was stopped and resumed by hand in places, which
``make final`` does not do, so from there run Q's database can differ.

Stages
------

Times from ``build/stamps/times`` and the stage logs; figures at ss in func from the stage logs.

.. list-table:: Run Q stage by stage
   :header-rows: 1

   * - Stage
     - Time
     - Figures
     - Against run P
   * - synthesis
     - 2 min (22:32 to 22:34)
     - 121,461 cells
     - equal
   * - floorplan
     - 1 min
     -
     -
   * - placement
     - 42 min (22:35 to 23:17)
     - worst slack -0.46 ns, TNS -534.45 ns after the placement's repair (scan ports free)
     - equal
   * - tree step (4_1_cts)
     - 14 min (23:17 to 23:31)
     - 197 hold buffers in the repair after the tree
     - equal
   * - global routing (5_1_grt)
     - 72 min (23:31 to 00:43)
     - no overflow, 8,810,361 um of wire; repair_design resized 1,532 and added 365 buffers; the setup
       repair ended at -0.543 ns with 28 endpoints failing at ``u_sequencer/fetched``; hold repair found
       60 endpoints; the antenna repair left no global routes (FLW-0971) and the design was routed again
     - equal
   * - detailed routing (5_2_route)
     - 57 min (00:43 to 01:40)
     - 88,410 violations after iteration 0, 12 after iteration 8; the antenna repair between the two
       routings found 453 nets; the second routing went from 18,552 to 24 after iteration 8
     - equal in every figure that run P's record gives (88,410, 45,487 and 24)
   * - routed repair stage, first pass (``make final-first``)
     - 71 min (01:40 to 02:51)
     - before the edits: setup -0.659 ns at ss, hold -0.093 ns at tt, 3,162 slew pins. repair_design
       resized 8,254 cells and added 1,051 buffers; the setup repair resized 466 and added 107 buffers;
       54 hold buffers. The routing stopped on DRT-1231 at ``g_lane[1].u_lane/accumulator[15]``
       ``RESET_B`` and the resume routed from 90,878 violations to none (02:10 to 02:47). After it:
       setup -0.7725 ns at ss (TNS -5.246 ns), hold +0.1485, -0.0145 and -0.0231 ns at ss, tt and ff, 67
       slew pins, no capacitance pin
     - equal
   * - routed repair stage, second pass (``make final``: ``eco-second``)
     - 72 min (02:51 to 04:03)
     - repair_chains' first round read 69 endpoints under the 0.5 ns margin. The routing stopped on
       DRT-1231 at ``g_lane[3].u_lane/flags[16]`` ``RESET_B``; the resume (03:06 to 03:59) went from 12,999
       violations to 2 after its twentieth iteration. After it: setup -0.0970 ns at ss, hold +0.2850,
       +0.0977 and +0.0474 ns at ss, tt and ff, 53 slew pins (``5_2_route_second.odb``)
     - equal
   * - routed repair stage, third pass (``make final``: ``eco-third``)
     - from 04:03
     - not finished in this run: the machine stopped it
     -

Run Q ends here. Its build folder, with the routed base and ``5_2_route_second.odb``, is no longer on
the build machine, so the third pass, the ECO rounds, both sign-offs and the own checks did not run on it,
and a new ``make signoff`` starts again from synthesis.
