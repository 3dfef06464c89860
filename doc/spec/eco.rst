Timing ECO to 84.375 MHz
------------------------

The 84.375 MHz revision is the base revision's routed database with a few hundred to a few thousand cells
resized, buffered or moved. Its RTL, netlist function, scan chains, floorplan, pins, power grid and latency
are those of the base, so both revisions share one specification and one test bench. Each change is made
by an ECO round, a short Tcl script under ``eco/`` that the routed repair stage runs on a copy of the
base's routed database. The same stage also mends the base's own last violations (``make eco``).

What stays fixed
~~~~~~~~~~~~~~~~

From the netlist freeze on, the following may not change. The last column names what holds each item.

.. list-table:: Frozen items
   :header-rows: 1

   * - Item
     - Held by
   * - RTL and the latency constant ``LATENCY`` = 2176
     - the locked RTL, the bench's latency check and sign-off's ``rtl`` and ``equiv`` checks of each round's
       netlist
   * - logic, registers and scan chains
     - ``[frozen] keep = logic`` (only sizes and buffers may differ)
   * - ports, pin shapes, pin order and sides, die and core outline
     - ``[frozen] keep = ports, pins, pin_order, outline``
   * - power grid
     - ``[frozen] layers = met5``, and ``make eco-share``, which fails on any change to a special net
   * - macro placement
     - ``make eco-share``, which fails on a moved macro

An ECO round may only resize cells, add buffers and move cells. Gate cloning, pin swaps and buffer removal
are left out of every repair command it runs. Antenna diodes added by the stage count as added cells.

Counting the share
~~~~~~~~~~~~~~~~~~

All rounds together may touch no more than 3% of the base's instances. We count them as follows.

* An instance is any cell of the base's routed database (``5_2_route.odb``) other than a fill, decap or tap
  cell. Macros count. Fill cells are inserted again after every round and taps never move, so neither
  tells anything about the ECO.
* An instance is touched when the final database adds it, removes it, gives it another master, or gives it
  another place or orientation. Each touched instance counts once, whatever happened to it.
* The share is the number of touched instances over the number of instances in the base.

``make eco-share`` compares the two databases by ``scripts/eco_compare.tcl`` and fails above 3%. The same
figure is a goal of the revision's sign-off, formed from sign-off's ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` over the base's count. That formula counts a cell that is both
resized and moved twice, so it can only come out higher than the script's. At run D's size (about 138,900
cells without taps) the limit is about 4,160 instances.

The round procedure
~~~~~~~~~~~~~~~~~~~

``make eco84`` copies the base's results into the variant folder ``eco84`` and runs every round under
``eco/`` in name order, each on the database that the round before it left. Each round goes through the
stage's steps, each in an OpenROAD session of its own.

1. Extraction of the routed wires, written as a SPEF only.
2. The round's edits with the SPEF's parasitics and the revision's SDC (``PERIOD`` = 11.851). A round
   that touches more than 3% of the cells stops here. Every cell that the edits left alone is then locked,
   and legalization moves only the new and resized ones.
3. Every net whose pins changed, or that reaches a new, resized or moved cell, loses its wires. Every other
   routed net is held while the router runs, and comes back unchanged.
4. Up to three rounds of antenna repair, each with diodes where a ratio comes within 10% of its limit, and
   routing of the nets that got them.
5. Extraction and a timing report at the slow corner.

Each round's routed database is kept as ``5_2_route_ROUND.odb`` in the variant folder, so a round can be
judged alone with ``signoff run signoff/ersa_fpe_eco.toml -D stage=5_2_route_round1`` (the GDS checks then
read the last round's GDS). Fill cells, the final database and the GDS follow once for the whole revision,
then ``make eco-share``.
The revision is signed off by ``signoff run signoff/ersa_fpe_eco.toml`` (``make signoff-eco``), with the
same limits as the base, ``clk`` at 11.851 ns in ``func`` and the base's 0.371 ns setup uncertainty, which
is above 3% of the new period. Each round is recorded in the runs record of ECO rounds with its WNS, TNS,
hold slack and the instances it touched.

Why the stage holds the other nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three behaviours of the tools shape the stage, each seen on this flow.

* Extraction rewrites every wire of the database in its own order. The detailed router then reads some of
  those wires askew (DRT-1010) and others in the wrong place. Run D's try of an earlier stage extracted
  first and started detailed routing at 1,126,709 violations. The stage therefore never extracts in a
  session that routes.
* The detailed router rips up and reroutes neighbours of the nets it routes, and it rewrites the wire of
  every net when it saves its results. A held net is therefore given to the router as a special net,
  whose shapes it can neither move nor cross, while its own wire is detached from the net and attached
  again afterwards.
* The incremental global route destroys the wires of every net that it takes as changed. The stage lists
  every net that has lost its wires without an edit reaching it, and routes it too.

``make eco-proof`` shows the result on the design. It runs the stage on a one-cell change
(``tests/cases/eco_one_cell.tcl``, one resize and one buffer in the pose formatter) and requires that only
the nets of those two cells have new wires and that every other wire, every cell and the grid are as they
were (``WIRES_EXACT=1``).
