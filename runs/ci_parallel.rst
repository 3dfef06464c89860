CI with the two halves side by side
===================================

``.ci/run`` now runs the function checks (model tests, bench, sign-off's function groups with mutants and
coverage, the latency check and the four-state reset check) beside the layout checks (the flow through the
first global placement, sign-off's early run, the floorplan check, utilization), each with its broken
copy. On a fresh clone of b7fb5ac, with an empty environment but for ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` and no ``HOME``, it passed in 856 s::

    === make test (4 s)
    === latency and interval against the specification, and on broken logs (269 s)
    === signoff lock,design,bench,goals (279 s)
    === signoff mutants (342 s)
    === signoff coverage (767 s)
    === four-state reset check, and on its broken copy (839 s)
    === function checks done (856 s)
    === flow through global placement (4 s)
    === signoff --early (444 s)
    === floorplan check (744 s)
    === utilization (828 s)
    === layout checks done (838 s)

The scan flush and its broken copy joined the layout half after this run; they run in the background
beside the early sign-off, about 4.5 minutes each, almost all of it the Verilator build. The lock check is
N/A in a clone without the locked files beside it, and passes where they are.

On 56f1638, with the scan flush in the layout half, a fresh clone passed again in 1,388 s, on a machine
that was running detailed routing on 12 threads at the same time (CI at a lower priority). The halves
ended at 1,356 s (function) and 1,388 s (layout, scan flush included).

On b007486 a fresh clone passed in 868 s with the scan flush included (function half 868 s, layout half
823 s), while sign-off's power and deck checks ran beside it.

On a74bce0 (the timing RTL, the ROM spread, density 0.6) a fresh clone passed in 535 s at a lower
priority, beside detailed routing on 8 threads and a clock-tree run on 6. The flow through global
placement took 239 s, mutants 332 s (27 of 30, 17 of 20) and coverage 30 s. The starting utilization
reads 46.56% against the planned 46% within one point.

On 1153939 (sign-off rows, records and the ECO target after the routed pass) a fresh clone passed in
442 s, beside the end of the sign-off run's DRC deck.
