# Clock-tree repair of the routed repair stage's first pass: the leaves sized anew on the extracted wires,
# then clock buffers upsized where a clock pin is over the slew target
source [file join [file dirname [info script]] clock_repair.tcl]
trim_routed_leaves 0.22
repair_routed_clocks 0.22
