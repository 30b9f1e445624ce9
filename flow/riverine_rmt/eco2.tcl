# Guides for the second round of the timing ECO (stage eco2), in a session of its own before it.
# The first round's routed copy keeps the guides of its incremental global route, which no longer
# match the nets that its route laid: the resizer of the second round stopped on them (EST-0104 in
# record Make signoff 7, and RSZ-0074 on a clock gate's enable net in a session that tried it). A
# global route of the whole level, with the flow's layer adjustments, gives every net guides again
# and leaves every wire in place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
foreach variable {FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL} {
    if {[env_var_exists_and_non_empty $variable]} {
        source $::env($variable)
    }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_eco2_congestion.rpt -congestion_iterations 30
write_db $::env(RESULTS_DIR)/5_route.odb
