# Wire capacitance of every net of a level at the slow corner, from the global-route estimate of a
# database (CORR_MODE=grt) or from a SPEF read over it (CORR_MODE=spef), one "net farads" line each
# in CORR_OUT. scripts/flow/correlate_rc.py compares two such files.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CORR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(CORR_MODE) {
    grt {estimate_parasitics -global_routing}
    spef {read_spef $::env(CORR_SPEF)}
    default {error "correlate_rc: CORR_MODE is grt or spef, not $::env(CORR_MODE)"}
}
set scene [sta::cmd_scene]
set out [open $::env(CORR_OUT) w]
set count 0
foreach net [get_nets *] {
    puts $out "[get_full_name $net] [$net wire_capacitance $scene max]"
    incr count
}
close $out
if {!$count} {
    error "correlate_rc: no nets in $::env(CORR_ODB)"
}
puts "correlate_rc: $count nets written to $::env(CORR_OUT)"
