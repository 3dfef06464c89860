# Clock-tree repair of the routed repair stage (ECO_CLOCK_TCL): clock buffers upsized where routed
# parasitics put a clock pin over the slew target
source [file join [file dirname [info script]] clock_repair.tcl]
repair_routed_clocks 0.22
