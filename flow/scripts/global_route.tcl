# Global routing layers and capacity

# Signals on met1 to met4 and clocks on met3 and met4; met5 carries the grid alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back for detailed routing
# met1 carries the rails and most pin access, so it keeps back most. The upper layers keep back little:
# average demand is about a third of capacity, and the overflow sits in a few crowded regions that need
# every track there. The adjustments are set here rather than at the floorplan, where the placer would
# read them too and inflate every cell.
# At 0.3 and 0.2 on met1 and met2, detailed routing of a74bce0 left 586 violations after 8 rounds, 480 of
# them met1 shorts and spacing in the lanes' and the moment accumulator's fields. Global routing of the
# same placement with 0.5 and 0.3 had no overflow and moved a fifth of the met1 demand up (338,713 to
# 270,845 track units; met3 285,326, met4 97,275); 0.7 and 0.4 overflowed on 22,588 edges
# (runs/route_second.rst).
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(PROJECT_DIR)/flow/scripts/cell_padding.tcl
