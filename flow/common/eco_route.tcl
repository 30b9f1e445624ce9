# One route attempt of the timing ECO, or the figures of its routed copy, in a session of its own
# (ECO_TASK route or report).
source $::env(SCRIPTS_DIR)/load.tcl

if {$::env(ECO_TASK) eq "report"} {
    load_design 5_eco.odb 5_eco.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
    }
    if {[env_var_exists_and_non_empty ECO_REREAD_SDC]} {
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
    puts [format "eco after round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
    puts "eco after round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and load misses"
    exit
}

load_design 5_eco_placed.odb 5_eco_placed.sdc
set block [ord::get_db_block]

# wires of the nets that this attempt routes anew, besides the changed ones
set file [open $::env(ECO_STRIP)]
set names [split [string trim [read $file]] \n]
close $file
set stripped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {$::env(ECO_STRIP_ALL) || [$net getName] in $names} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "eco route: $stripped more nets lose their wires"

set status [open $::env(ECO_STATUS) w]
if {[catch {tee -file $::env(ECO_ROUTE_LOG) [list detailed_route {*}$::env(ECO_ROUTE_ARGS)]} message]} {
    puts $status [list stopped $message]
    close $status
    exit
}
set violations [drt::detailed_route_num_drvs]

# A net without guides is left unrouted with no violation, so every signal net must have wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    puts $status [list stopped "[llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"]
    close $status
    write_db $::env(RESULTS_DIR)/5_eco-failed.odb
    exit
}
if {$violations > 0} {
    puts $status [list violations $violations]
    close $status
    write_db $::env(RESULTS_DIR)/5_eco-failed.odb
    exit
}

# fill and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_eco.odb
puts $status clean
close $status
