# After global placement: scan chains, then the landing checks

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
