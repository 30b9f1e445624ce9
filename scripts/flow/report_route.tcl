source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# The congestion map needs the global router's own grid, so the route is run again with the
# stage's settings and left in memory.
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORT_DIR)/congestion_grt.rpt

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(REPORT_DIR)/congestion_grt.png
