Placement with fan-out trees and padding
========================================

Two placements followed the first one. Both build fan-out trees by location on every data net of 100
loads or more before ``repair_design`` (``fanout_trees.tcl``), give the short rows beside the end macros
a tap, and take chains of four or more ``rebuffer`` cells out again after setup repair
(``place_repair.tcl``). The second also pads every cell by one site on each side in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``). Timing is from ``make place-report`` at ss_100C_1v60 with
5% OCV and the setup uncertainty, clocks ideal; congestion is the global router's estimate after three
rounds (``congestion.tcl``, adjustment 0.2 on met1 to met4).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Period (ns)
     - WNS (ns)
     - TNS (ns)
     - Overflow (edges)
     - Max H / V
   * - fan-out trees, no padding
     - working tree of 23 Dec 01:22 (netlist before the bit sampler's emit-order change)
     - 12.345
     - -0.557
     - -8.6
     - 11,004
     - 18 / 20
   * - same
     - same
     - 11.851
     - -1.051
     - -69.8
     -
     -
   * - fan-out trees, one site of padding
     - dac9f2a (RTL of c878b82)
     - 12.345
     - -1.994
     - -418.8
     - 1,613
     - 10 / 10
   * - same
     - same
     - 11.851
     - -2.488
     - -691.7
     -
     -

The fan-out trees did most of the work: the sampler's load enable (1,512 loads) now hangs under 73 buffers
instead of a serial chain of 45, and the lanes-to-sampler class is gone. Without padding, though, the
congestion estimate overflowed 11,004 edges, up to 26 tracks wanted where 17 were free in the microcode
ROM, which is built of small gates. Padding took that to 1,613 edges with at most 5 on any one, which
global routing can clear, and placement setup became 1.4 ns worse, because the whole logic now spreads
over about a third more area and setup repair at placement covers only the worst fifth of the endpoints.

Failing setup endpoints by class with padding, at 12.345 ns::

    u_sequencer -> u_sequencer                      -1.994     96
    port -> port                                    -1.837      1
    u_sequencer -> g_lane[k].u_lane                 -1.801     64
    u_recip -> u_recip                              -1.655     45
    u_moment -> u_moment                            -1.519    262
    u_cbuf1 -> u_moment                             -0.596     14
    u_sequencer -> u_recip                          -0.018      1

The sequencer's worst path reads the microcode ROM from the program counter and selects an operand into
``in_data`` in the same cycle, through 2.3 ns of wire buffers across the spread ROM. The one port-to-port
path is ``s_cnt_tlast`` to ``s_cnt_tready`` through the intake's single gate (the interface allows it), with
8.9 ns of the 12.345 ns period taken by the two 40% port budgets; its gate was placed about 1 mm in from
the west pins, behind seven wire buffers. The reciprocal unit's worst path is a 48-gate product between
``square_9`` and ``c_10``.

We kept the padding, since routing is the larger risk at this size, and leave the setup misses to the
repair after the clock tree, which works on every failing endpoint. Placement is therefore not within 5%
of the period in this run.
