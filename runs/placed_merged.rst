Placement of the timing RTL
===========================

Three units were pipelined further after the first full pass: the sequencer reads its microcode ROM with
the address that ``pc`` takes next and registers the word, the reciprocal unit's three idle wait stages
now split its D0, c and N2 stages, and the moment accumulator compares the sides in parallel and forms its
first moments and cross product from registered offsets. All three are cycle-exact at the ports, so the
latency constant and the bench's expected records did not change. The merged RTL is 1037b7f.

Synthesis grew by 8,157 cells over the trial netlist of ``runs/placed_enable_flops.rst``, most of it the
reciprocal unit's new stage registers (``make unit-cells``, run B)::

    unit                          cells    area um2
    contour intake                 1479        8938
    tile intake                     583        4585
    moment accumulator            20747      121310
    lanes                         56755      335537
    reciprocal unit               13741       74006
    sequencer and exchange         9823       50981
    bit sampler and matcher       11811       89278
    output formatter               6012       44197
    APB and crossings              2672       21747
    wrappers                        791        6486
    top level                       113         558
    total standard cells         124527      757623
    SRAM macros                             1966868

Run B placed it with the committed settings of 1037b7f (density 0.5, ROM spread 4.0, 8 threads). Its
worst paths were long wires more than deep logic. A lane's write-back into its register file spent
2.2 ns in eight repeaters after the window's output mux, and its shift amount reached the window through a
chain of four ``load_slew`` buffers that ``repair_design`` had hung on an 87-load net::

     0.702    0.702 ^ g_lane[1].u_lane/wb_amount[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     0.329    1.031 ^ g_lane[1].u_lane/wire13548/X (sky130_fd_sc_hd__buf_6)
     0.400    1.430 ^ g_lane[1].u_lane/u_window/load_slew13547/X (sky130_fd_sc_hd__buf_6)
     ...
     0.422    9.115 ^ g_lane[1].u_lane/_10937_/Y (sky130_fd_sc_hd__mux2i_4)
     0.420    9.535 ^ g_lane[1].u_lane/wire4336/X (sky130_fd_sc_hd__buf_4)
     ...
     0.252   12.619 v g_lane[1].u_lane/_11003_/Y (sky130_fd_sc_hd__o21ai_0)
    -1.141   slack (VIOLATED)

The congestion estimate had room (23 overflowed edges, at most 4 tracks), so run C raised the placement
density to 0.6 and let ``fanout_trees.tcl`` build trees from 64 loads instead of 100, on the same
synthesis and floorplan (686128f, merged as a74bce0, 4 threads). The shift amounts now go through trees
of four to six buffers. The worst path is now logic, the moment accumulator's job adder from ``job_step``
into ``acc_xx``.

.. list-table:: Placed setup at ss_100C_1v60, clocks ideal, 5% OCV and the uncertainty in (``make place-report``)
   :header-rows: 1

   * - Run
     - WNS 12.345 (ns)
     - TNS 12.345 (ns)
     - WNS 11.851 (ns)
     - TNS 11.851 (ns)
     - Hold (ns)
     - Overflow estimate
   * - B, density 0.5 (1037b7f)
     - -1.163
     - -429.0
     - -1.657
     - -1,039.7
     - +0.569
     - 23 edges
   * - C, density 0.6, trees from 64 loads (a74bce0)
     - -0.331
     - -21.5
     - -0.825
     - -228.3
     - +0.581
     - 15 edges

.. list-table:: Failing endpoints by class, run C
   :header-rows: 1

   * - Class
     - 12.345 ns
     - 11.851 ns
   * - ``u_moment`` to ``u_moment``
     - -0.331 (23)
     - -0.825 (105)
   * - ``u_contour_intake`` to ``u_formatter``
     - -0.291 (2)
     - -0.785 (2)
   * - ``u_sequencer`` to lanes
     - -0.270 (1)
     - -0.764 (6)
   * - lane to the same lane
     - -0.259 (160)
     - -0.753 (618)
   * - ``u_moment`` to ``u_sequencer``
     - met
     - -0.459 (22)
   * - ``u_sequencer`` to ``u_sequencer``
     - met
     - -0.115 (2)

Placed timing is within 5% of the 12.345 ns period. At 11.851 ns it misses by 0.825 ns on the same classes,
which the ECO has to take by sizing, since the 84.375 MHz revision can't add stages. Global placement
still stops on a divergence in both runs and falls back to its best snapshot (``GPL-0999 Revert to iter:
464 overflow: 0.233`` in run C); detailed placement legalizes the rest. This was read, not changed.

Run B went on through the clock tree and global routing, which ended with no overflow on any layer::

    Total          2778534        856015           30.81%             0 /  0 /  0

An earlier run on the RTL of c878b82 with the ROM spread (run A) showed the spread's effect on the
congestion estimate at global placement, 747 overflowed edges (at most 9 tracks) against 8,579 without
it. That run was lost with its machine before it reached routing, so only this figure is kept.
