# Hold repair once more on the stage's legalised global route. In record Make signoff 10 the stage's own repair
# stopped (RSZ-0066) at hold -32.4 ps on u_read_return.response_data[51], having put no buffer on that bit's
# branch from u_slice2, and the route gate stopped the flow; the same repair, run on the stage's database in a
# session of its own, put 475 hold buffers on the response mux's branches and the counters' read paths in 59 s
# and left hold at -0.31 ps, setup unchanged at +7.97 ps. Why the stage's repair left those branches is not
# found. The changed cells are legalised and their nets routed again, as the stage does after its repairs.
utl::report "grt hold: hold repair again on the legalised global route"
estimate_parasitics -global_routing
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

# The dont-touch flags that grt.tcl set on the response mux's nets after a join of slices served the
# stage's hold repairs only, and are released here. Kept on, they also held the timing ECO's slew repair
# off those nets: the top of record Make signoff 10 read 17 slew misses at SS in sign-off, the worst
# on the joins' pins (_26135_/C at 418.9 ps against 320 ps).
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr released
    }
}
utl::report "grt hold: dont-touch released on $released nets"
