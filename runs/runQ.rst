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
     - started 22:32
     - 121,461 cells
     - equal
