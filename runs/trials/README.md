# Tree trials of run O

Each file is the difference (`diff -u`) between a trial's copy of a flow script and the flow's own script
at dbb50af; `patch -p1` applies it to a checkout of that commit. The trials and their figures are in
`runs/runO.rst`. None of them is the flow: `flow/scripts/cts_clk.tcl` and `flow/scripts/post_cts.tcl` are
still those of trial B of run N.

| File | Trial |
| --- | --- |
| runO_E_cts_clk.patch, runO_E_post_cts.patch | E: split buffers on the way to far groups; raised leaves kept off nets they take over the target |
| runO_H_cts_clk.patch, runO_H_post_cts.patch | H: E, with the slew step in rounds on fresh estimates, a late gated branch delaying the free registers' root, and the trim judged from each leaf's own input |
| runO_I_cts_clk.patch, runO_I_post_cts.patch | I: H with the split buffers at their groups' centres again, and a net split only where each group gathers at least two loads |
| runO_J_cts_clk.patch | J: the flow's tree step with the clock wires estimated as global routing reads them (resistance x3, capacitance x1.25) |

Trial G is E with the builder's `-branching_point_buffers_distance 150` added to CTS_ARGS; trial F only
wrote the builder's tree (a probe).
