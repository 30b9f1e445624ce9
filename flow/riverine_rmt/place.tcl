source $::env(BLOCK_DIR)/scan.tcl
source $::env(BLOCK_DIR)/slice_outputs.tcl
