# The flow reads the parasitics once for every corner, which leaves the fast corner's hold a few
# ps away from sign-off, so each corner reads them again here.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
    utl::report [format "final: %s corner, worst slack %.1f ps (setup), %.1f ps (hold)" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
