source $::env(COMMON_DIR)/scan.tcl

stitch_scan_chains 6 {}

source $::env(COMMON_DIR)/spares.tcl
::spares::insert

global_connect
