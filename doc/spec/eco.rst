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

The routed repair stage
~~~~~~~~~~~~~~~~~~~~~~~

The base revision's final database is made by the same stage: ``make final`` runs it on the base flow's
routed database in the variant folder ``repaired``, with the stage's own repair in place of a round
(repair_design, setup repair with the flow's 0.5 ns margin in the functional mode, hold repair in both
modes, the clock-tree repair), and sign-off judges that folder. The stage runs three passes there. The
first pass (``make eco-first``) makes the repair above and keeps its result as ``5_2_route_first.odb``. The
second (``make eco-second``, ``flow/scripts/repair_second.tcl``) works on the extraction of the first pass's
result, because the global routes read slews lower than the extraction. It makes three edits in turn:
repeaters for the far loads of long buffer chains, slew repair, and hold repair in both modes on the
extracted wires, and keeps its result as ``5_2_route_second.odb``. The third (``make eco-third``,
``flow/scripts/repair_setup.tcl``) repairs setup by resizing alone, with the flow's 0.5 ns margin in the
functional mode, and hold again in both modes, on the extraction of the second pass's result: run P's
second pass left two endpoints of the sequencer at -0.097 and -0.078 ns at ss there, behind small
repeaters of the ROM (two ``buf_2`` at 0.45 and 0.51 ns). Its routing also takes again the nets of the
second pass's last router violations.

Repeater chains (``flow/scripts/repair_chains.tcl``). repair_design at global routing buffers a net whose
loads are strung out along a line as a chain, each repeater driving one load and the next repeater. On
the microcode ROM, which global placement spreads over about 1.8 mm, such chains lie on the setup paths
from the sequencer through the ROM: run P's worst path crossed eleven buffers of one decode net (2.6 ns at
ss) to its last load. For every endpoint under the flow's setup margin (0.5 ns) in the functional mode, the
pass reads the worst path at ss. Where it passes at least four buffers in a row, and the run takes more
than 0.2 ns longer than repeaters of its own would (one ``buf_8`` per 400 um at most, about 0.3 ns each),
the load at the run's end leaves the last buffer's net for the net that the first buffer hangs on, and
gets ``buf_8`` repeaters on the straight line from that net's driver, the first beside the driver. Every
buffer passes its signal unchanged, so the logic is the same, and the other loads keep the chain. Up to
four rounds of this run, since cutting a path's chains can leave another path to the same endpoint worst,
with its own chains; each load moves once, at most 200 loads in all.

Slew repair (``flow/scripts/repair_slew.tcl``). It resizes the driver of every pin over
0.45 ns at ss, a step at a time and up to eight steps, and then buffers each net that still has a pin over,
by its span from the driver to the loads over the target. Between the two, the resized cells are
legalized with every other cell locked, and where one of them moved more than 5 um, the driver of each of
its inputs takes the next size up if its drive is 1 or 2. On run M's base legalization had moved upsized
cells up to 38 um from such drivers, which the SPEF did not show, and ten of the 13 data pins over
0.5 ns at sign-off came from them. The buffering:

* an output port among them gets a ``buf_8`` at the port and repeaters at most 450 um apart back to the
  driver;
* a net under 200 um is left, since a buffer there only takes the driver's slew over to its own input;
* any other net gets repeaters at most 450 um apart towards its far loads (one halfway up to 900 um).

Repeaters are moved out of the macros' halos. Clock nets are left alone: a copy of a clock driver beside
it moves its whole subtree earlier. Run M tried such splits as an ECO round with a hold round after it
(``eco/trials/``). They left hold at tt short on a scan input and raised the clock skew, and they are not
part of ``make eco84``. Hold repair (``repair_timing -hold`` with the flow's 0.05 ns margin, ``scan_en`` and ``scan_mode`` at 0 and
then at 1) follows, since the first pass repaired hold on global-route parasitics, which run P's
extraction after it read 0.023 ns short at ff and 0.015 ns at tt. The pass runs on the SPEF alone, which
``insert_buffer`` needs; a net that it creates has no parasitics until the extraction after routing,
which times it.
The 84.375 MHz rounds start from the repaired base's routed
database, and their share is counted against it.

The steps, each in an OpenROAD session of its own:

1. Extraction of the routed wires, written as a SPEF only (``ECO_STEP=extract``), once for each corner
   with the kit's rules for it, as sign-off extracts: max for ss, nom for tt and min for ff
   (``ECO_RC_CORNER``, ``flow/scripts/eco_extract.sh``). The three run side by side. Where the database
   is the one that the previous pass or round extracted after its edits, checked by its checksum, those
   SPEFs are taken instead. With the max rules alone the stage timed ff on slow wires: it read hold
   -0.066 ns on run M's base, where sign-off read +0.0046 ns and a min-rule extraction +0.0079 ns
   (``flow/scripts/hold_rc_probe.tcl``), and it did not time tt at all.
2. The edits. The database is loaded without constraints and the revision's SDC is read once
   (``PERIOD`` = 11.851 for the rounds), then timed with the SPEF for the report before the edits. The
   stage loads ss, tt and ff, each with its own SPEF, so that setup and hold repair see every corner
   that sign-off times. The edits themselves are timed on global-route parasitics
   (``estimate_parasitics -global_routing`` after ``global_route -start_incremental``), so that a net that an edit creates gets a route-based estimate;
   repair_design runs with a 20% margin on slew and capacitance, since the global routes read slews about
   10% below the extraction. A round that touches more than 3% of the cells stops here. The cells that
   the edits left alone are locked while the legalizer places the new and resized ones, except the tie
   cells (``conb_1``): run O's base held one inside the padding that sky130's npc.2 rule needs, after the
   router's diodes were placed beside it, and the legalizer must be free to move it.
3. Every net whose pins changed, or that reaches a new, resized or moved cell, loses its wires, and the
   database is written as ``5_2_route_released.odb``. In the base's first pass the nets of the violations
   that detailed routing left (``ECO_DRC_REPORT``, the router's ``5_route_drc.rpt``) lose theirs too. The detailed router then routes those nets with
   access points computed anew for every pin, and may rip up and reroute their neighbours where it needs
   room, with up to 20 iterations. When the router stops with DRT-1231 (a pin without access point) on a
   net that no edit reached, ``flow/scripts/eco_edit_step.sh`` resumes from the released database
   (``ECO_STEP=route``) with the nets of the named pins released too (``ECO_RELEASE_PINS``), up to three
   times.
4. Up to five rounds of antenna repair, each with diodes where a ratio comes within 10% of its limit, and
   routing of the nets that got them, resumed after DRT-1231 as the edits' routing is. The rounds stop at
   the first that finds no violation. In the base's stage they follow the third pass only, where the
   wires are final: each round costs a routing pass (37 minutes for run P's first). Up to two routings of
   the nets in the last router report's violations follow (``ECO_STEP=drc``), while that report lists any.
   Before each antenna round and each of those routings, a cell whose own input pins that report shows
   shorted to each other (a short between two nets that both end on its pins, inside its outline) takes
   the next drive strength of its family, whose pins have other shapes, and is legalized with every other
   cell held; its nets are routed again as a resized cell's. Run P's third pass left four met1 shorts
   between the two inputs of one ``nand2_1`` in the ROM that two routings of its nets did not mend.
5. Extraction after the edits (``ECO_STEP=extract_after``) at the three corners, then the timing report
   with ``scan_en`` and ``scan_mode`` at 0, as sign-off times the functional mode, and hold again with
   both at 1 (``ECO_STEP=report``). The report gives the worst setup and hold slack of each corner.

Fill cells, the final database and the GDS follow, by the flow's own steps.

The round procedure
~~~~~~~~~~~~~~~~~~~

``make eco84`` copies the repaired base's results into the variant folder ``eco84`` and runs every round
under ``eco/`` in name order, each through the steps above on the database that the round before it left.
Each round's routed database is kept as ``5_2_route_ROUND.odb`` in the variant folder, so a round can be
judged alone with ``signoff run signoff/ersa_fpe_eco.toml -D stage=5_2_route_round1`` (the GDS checks then
read the last round's GDS). Fill cells, the final database and the GDS follow once for the whole revision,
then ``make eco-share``.
The rounds:

.. list-table:: ECO rounds
   :header-rows: 1

   * - Round
     - Edits
     - Parasitics of the edits
   * - ``round1.tcl``
     - repair_design, setup repair by resizing with a 0.4 ns margin, hold repair with the flow's 50 ps in
       both modes
     - global routes
   * - ``round2.tcl``
     - the base's second pass without its hold repair at 11.851 ns: repeater chains
       (``repair_chains.tcl``) and slew (``repair_slew.tcl``)
     - the round's extraction
   * - ``round3.tcl``
     - useful skew: ``clkbuf_1`` cells in front of the leaf buffers that clock the endpoints still under
       +0.03 ns at ss, one at a time and up to three for each leaf, each kept only while the incoming setup
       of the leaf's flops improves and their outgoing setup at ss and incoming hold at ss and ff (with
       ``scan_en`` free) stay above 0.03 ns
     - the round's extraction; a new net is timed without wires until routed

Delaying a leaf moves slack from the paths that start at its flops to the paths that end at them. It does
not change any register, so the share counts only the added clock buffers; the skew that it adds is
reported by ``make clock-report``.

The revision is signed off by ``signoff run signoff/ersa_fpe_eco.toml`` (``make signoff-eco``), with the
same limits as the base, ``clk`` at 11.851 ns in ``func`` and the base's 0.371 ns setup uncertainty, which
is above 3% of the new period. Each round is recorded in the runs record of ECO rounds with its WNS, TNS,
hold slack and the instances it touched.

Why the stage is built so
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these behaviours of the tools was seen on this flow.

* Extraction rewrites every wire of the database in its own order. The detailed router then reads some of
  those wires askew (DRT-1010) and others in the wrong place. Run D's try of an earlier stage extracted
  first and started detailed routing at 1,126,709 violations. The stage therefore never extracts in a
  session that routes.
* With the SDC sourced on top of a loaded one, whose port delays name reference pins chosen at read time,
  OpenSTA stopped with a segmentation fault in its next timing update after ``read_spef`` (run K). Every
  step reads its constraints once.
* With the SPEF alone, the resizer times a net that an edit creates on the wire-load model (EST-0027):
  run K's first pass put a ``buf_1`` on a ROM net of 0.219 pF and setup went from -0.987 to -2.584 ns.
* Held as special nets, the other nets cannot make room: run K's repair, with 25,342 nets released and
  112,398 held, stalled at 3,457 router violations. Holding (``ECO_HOLD_NETS=1``) is kept for the proof
  below, where it shows that no other wire changes.
* With the base router's stored access points, the router stopped with DRT-1231 (a pin without access
  point) on two untouched flops' reset pins beside resized cells.
* ``insert_buffer`` stops with EST-0104 once an estimate is made in the session, so the proof and the
  passes that buffer by it keep the SPEF's parasitics alone (``ECO_PARASITICS=spef``).

``make eco-proof`` shows the stage's isolation on the design. It runs the stage on a one-cell change
(``tests/cases/eco_one_cell.tcl``, one resize and one buffer in the pose formatter) with the other nets
held, and requires that only the nets of those two cells have new wires and that every other wire, every
cell and the grid are as they were (``WIRES_EXACT=1``).
