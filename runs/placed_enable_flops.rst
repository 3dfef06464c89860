Placement without enable flops
==============================

After the first tree the worst paths of the moment accumulator started and ended on ``sedfxbp`` cells,
the scan twins of the ``edfxtp`` enable flops that synthesis had chosen for 8,096 of the 11,470
registers. At ss_100C_1v60 such a flop takes 1.34 ns from clock to output and 0.88 ns of setup, against
about 0.73 and 0.53 ns for ``sdfxtp``::

    5.101 ^ u_moment/corner[1][1]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxbp_2)
    1.338    6.439 v u_moment/corner[1][1]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
    ...
   -0.880   15.891   library setup time          (job_y[1], sky130_fd_sc_hd__sedfxbp_1)

This run repeated synthesis and placement of the same RTL (c878b82) with ``edfxtp`` on the synthesis
don't-use list, meant to turn every enable into a ``mux2`` in front of a plain flop. It did not: synthesis
took ``edfxbp_1`` for the same 8,096 registers instead (see Correction below). It was made with a copy of the flow settings in a separate work folder, since the
routed run of dac9f2a was still in progress; the setting is not yet in ``flow/config.mk``.

.. list-table:: Placed setup at ss_100C_1v60, clocks ideal (``report_placed.tcl``)
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - WNS 12.345 (ns)
     - TNS 12.345 (ns)
     - WNS 11.851 (ns)
     - TNS 11.851 (ns)
     - Overflow estimate
   * - enable flops (dac9f2a)
     - 97,547
     - 720,846
     - -1.994
     - -418.8
     - -2.488
     - -691.7
     - 1,613
   * - no enable flops
     - 97,214
     - 740,140
     - -1.105
     - -192.7
     - -1.599
     - -384.9
     - 3,314

Failing setup endpoints by class without enable flops, at 12.345 ns::

    u_recip -> u_recip                              -1.105     37
    u_sequencer -> u_sequencer                      -1.093     94
    u_moment -> u_moment                            -1.038    174
    u_cbuf1 -> u_moment                             -0.649      8
    u_cbuf0 -> u_moment                             -0.606     20
    port -> port                                    -0.541      1
    u_sequencer -> g_lane[k].u_lane                 -0.093      2
    port -> u_formatter                             -0.027      1

Setup improved by 0.9 ns for 2.7% more cell area (with ``edfxbp`` in place of ``edfxtp``, not plain flops), and the congestion estimate doubled, mostly on met1 and
met3 where the extra multiplexers connect. The remaining classes are logic depth (the reciprocal unit's
product, the moment accumulator's job arithmetic) and the sequencer's microcode read, which no flop choice
removes. The next full run takes this setting together with a lower density for the microcode ROM.

A second trial on the same floorplan sized every gate of the microcode ROM up before global placement
(3,907 gates, 17,368 to 48,105 um2), so that the placer gives them more room. The congestion estimate at
global placement, before any buffering, compares the two without enable flops:

.. list-table:: Congestion estimate at global placement (``congestion.tcl`` on 3_3_place_gp.odb)
   :header-rows: 1

   * - Run
     - Overflow (edges)
     - Max H / V
     - Entries of ``u_sequencer`` nets in the report
   * - ROM as synthesized
     - 8,579
     - 17 / 16
     - 29,476
   * - ROM gates sized up
     - 6,781
     - 18 / 15
     - 17,799

The ROM's share fell by 40% and the lanes' share rose, so the ROM needs more room than this and the lanes
some too. The script for the trial was kept out of the flow until a full placement has been judged.

Correction
----------

The netlist of the run without ``edfxtp`` was read again on 23 December: it holds 8,096 ``edfxbp_1``, the
enable flop with both outputs, and the moment accumulator's worst path still starts on a ``sedfxbp_2`` and
leaves it by ``Q_N`` (1.64 ns from the clock). So the trial compared two enable-flop netlists, and the 0.9 ns
came from synthesis and placement choices, not from plain flops. The flow now bars both enable flops
(8c4830e). Path cost through the flop at ss_100C_1v60, from a two-flop netlist in OpenSTA with a 0.2 ns
input slew:

.. list-table::
   :header-rows: 1

   * - Cell
     - Clock to Q (ns)
     - Setup (ns)
   * - ``sedfxtp_1``
     - 0.732
     - 0.952
   * - ``sedfxbp_1``
     - 0.762
     - 0.949
   * - ``sdfxtp_1`` (plus a ``mux2`` of about 0.3 ns in front)
     - 0.531
     - 0.460

With both barred, synthesis of c878b82 gives 10,292 ``dfxtp_1``, 1,162 ``dfrtp_1`` and 16 ``dfstp_1`` and
no enable flop, and 116,370 cells in all (2,691,314 um2 with the macros).
