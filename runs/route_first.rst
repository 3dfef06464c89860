First routing at full size
==========================

The placed database of dac9f2a (``runs/placed_padding.rst``) went through the clock tree, global and
detailed routing, filler cells and the GDS. Timing below is from ``report_placed.tcl`` with the functional
SDC at ss_100C_1v60, 5% OCV and the setup uncertainty, clocks propagated.

Clock tree
----------

The tree script (section Clock tree of the specification) built both trees, balanced the gated branches
with one buffer each, trimmed 745 of 884 leaves of ``clk`` and hung the SRAM clock pins on the register
tree. Setup and hold repair at both corners followed, against the port budgets read again from the built
tree. ``make clock-report`` on that database::

    PASS clk insertion: min 4.691, mean 4.989, max 5.354 ns over 11046 sinks, limit 8.00
    FAIL clk skew: 0.663 ns, limit 0.30
    PASS pclk skew: 0.266 ns, limit 0.30
    FAIL SRAM u_dict0/u_macro: -0.283 ns from its launch registers

.. list-table:: Setup after the tree, placement parasitics
   :header-rows: 1

   * - Period (ns)
     - WNS (ns)
     - TNS (ns)
     - Worst hold, ff (ns)
   * - 12.345
     - -1.648
     - -382.1
     - +0.251

Failing classes: the port path ``s_cnt_tlast`` to ``s_cnt_tready`` (-1.648), the reciprocal unit's product
(-1.646, 49 endpoints), the moment accumulator (-1.640, 252), ``u_cbuf1`` read data into the moment
accumulator (-1.554, 55) and the sequencer's microcode read (-1.475, 96). The moment accumulator's worst
path starts and ends on ``sedfxbp`` scan enable flops, 2.2 ns of the path in the two flops alone, which
led to the trial in ``runs/placed_enable_flops.rst``. The flow's own repair report counted 12,452
failing endpoints and a TNS of -7,681 ns, because the flow SDC leaves ``scan_en`` free and so times the
scan enable tree at the functional period; in sign-off's modes ``scan_en`` is held.

Global routing
--------------

Global routing ended its 30 rounds with overflow in the same place both times::

    Total          2742903       1011030           36.86%             9 /  7 / 612
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 492 congested cells in the last report, about 470 lie in a field about 400 by 200 um (x 400 to 800,
y 400 to 600 um) north-east of ``u_cbuf1``, and 7,755 of the net entries listed there belong to
``u_sequencer``, nearly all to the microcode
ROM (3,908 cells, 988 words of 60 bits decoded in gates). Padding had spread the ROM only as much as
every other gate. The flow stops on any overflow, the second time in the incremental pass it runs after
power recovery, where ``-allow_congestion`` is not passed, so ``flow/scripts/global_route_step.tcl`` now
routes with ``-allow_congestion`` and leaves the rest to detailed routing.

With global-route parasitics the ROM's detours dominate setup::

    worst slack max -8.667
    tns max -1701.0
      u_sequencer -> u_sequencer                      -8.667    109
      u_cbuf1 -> u_moment                             -3.731    110
      u_recip -> u_recip                              -3.458     71
      u_sequencer -> u_cg_lanes                       -3.324      1
      u_moment -> u_moment                            -2.916    336

The worst path drives 0.38 pF from a ``nand3_4`` inside the ROM, a detour of about 2.5 mm, with a 2.5 ns
slew. Antenna repair after global routing then found 1,680 nets over the ratio and spent more than 40
minutes rerouting the diodes' nets through the same field without finishing its rounds; that run was
stopped, and the pass was made again without antenna repair (results in the variant folder ``quick``,
with the committed settings of ac23f26), leaving the antennas to the ECO stage.

Detailed routing and the final database
---------------------------------------

The run with 20 rounds took 28 minutes for its first round and left 129,168 violations, so it was stopped
and the pass made again with ``DETAILED_ROUTE_END_ITERATION=1`` at 12 threads, which ran two rounds::

    [INFO DRT-0199]   Number of violations = 90341.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0  13578      0   3255      0   2201      0     28
    Short                0  59020     18   9237      1   2594      2    253

Filler cells, the final database and DEF, extraction and the GDS followed (``make final
FLOW_VARIANT=quick NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=1`` on ac23f26's settings; the earlier stages
are those of dac9f2a, copied into the variant folder). Utilization as the plan defines it is 45.94% at the
start and 53.14% in the final database (cells, taps and macros; filler left out).

Sign-off on the final database
------------------------------

``signoff run`` was run in groups with ``-D variant=quick``, since the whole run would not have finished in
this pass:

.. list-table::
   :header-rows: 1

   * - Groups
     - Result
   * - size, structure, equiv, crossings, grid, placement, macros
     - pass (equivalence in functional mode, scan held)
   * - antenna
     - fail: 1,030 nets over the ratio, none repaired in this pass
   * - parasitics, corners
     - pass
   * - slack
     - fail: setup -12.513 ns at ss in func (789 endpoints), -1.187 ns at tt; hold -0.575 ns at ss,
       -0.329 ns at ff
   * - electrical
     - fail: 12,306 pins over the slew limit at ss, 82 over capacitance
   * - sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass: 168.4 mW on the workload run (66.5 mW of it in the SRAMs), static
       drop 0.58% (10.4 mV) with the 62 feed points a rail
   * - clocks
     - fail: clock slew 230 ps at tt (1,272 pins over 150 ps); ``u_cbuf1``'s read-data registers 0.91 ns
       from the mean arrival at ss
   * - drc, lvs, routing, gatesim on the final netlist, rtl
     - started or not run; not finished when the pass was recorded

The worst setup path is the sequencer's microcode read: a ``nand3_4`` in the ROM drives a detoured wire
with an 8 ns slew. The hold misses are on ``u_moment/cbuf_re`` into ``u_cbuf1``'s ``csb0``: the macro's clock
wire also crosses the ROM's field and arrives 1.57 ns after its launch registers at ss (``make clock-report``
with the extracted SPEF: ``clk`` span 1.878 ns at ss and 0.971 ns at ff). ``make scan-flush`` on the final
database passes (9 of 9 chains).

Causes and next steps
---------------------

The ROM needs room of its own before the next placement: a region at a lower density for its cells, or a
ROM built from fewer, wider gates. The enable flops go (``runs/placed_enable_flops.rst``). Both are flow
changes at synthesis and placement, so the RTL is not frozen on this pass.
