source $::env(ACC_DIR)/port_cells.tcl
source $::env(ACC_DIR)/repeaters.tcl
source $::env(ACC_DIR)/scan_stitch.tcl
