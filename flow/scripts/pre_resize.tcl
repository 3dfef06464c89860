# Ahead of repair_design: the microcode ROM's own masters again, the port-to-port path beside its ports,
# then fan-out trees by location
source $::env(PROJECT_DIR)/flow/scripts/rom_restore.tcl
source $::env(PROJECT_DIR)/flow/scripts/port_paths.tcl
source $::env(PROJECT_DIR)/flow/scripts/fanout_trees.tcl
