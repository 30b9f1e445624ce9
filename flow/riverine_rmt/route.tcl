# Detailed routing takes most of the run, so it starts only from a global route whose timing is
# nearly met. The global router itself stops on overflow.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::report [format "route: worst slack after global route %.1f ps (setup), %.1f ps (hold)" $setup $hold]
if {min($setup, $hold) < -$::env(DETAILED_ROUTE_SLACK_LIMIT)} {
    utl::error FLW 941 "route: slack below -$::env(DETAILED_ROUTE_SLACK_LIMIT) ps, detailed routing not started"
}
