source $::env(COMMON_DIR)/scan.tcl

stitch_scan_chains 6 {}

global_connect
