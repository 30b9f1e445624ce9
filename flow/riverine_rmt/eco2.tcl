# A second round of the top's timing ECO: hold only, on the wires that the first round's route laid, by delay
# buffers put in front of the pins that still miss.
#
# Not in the build. No make target runs this script and no layout of record uses it; it stays in the tree as
# the round that commit 9729fad (with f0741eb) ran as stage eco2, between the first round and the final
# stage, with ECO_HOLD_MARGIN=5, ECO2_HOLD_BUFFER=BUFx2_ASAP7_75t_R, ECO2_BUFFERS_PER_PIN=3 and
# ECO2_SETUP_FLOOR=5 from that commit's flow/riverine_rmt/config.mk. Its detailed route repeats the router's
# whole first pass on the top (about 100 minutes on 12 threads), and no run finished it.
#
# The first round repairs hold to ECO_HOLD_MARGIN on the extraction of the routed level, and its route then
# lays some nets again. The same repair on the round's routed copy stops at its first change (EST-0104, and
# RSZ-0074 with the fillers removed first), so this round uses no repair command and no parasitics estimate:
# it reads the copy's extraction, and for each endpoint under the margin at either corner puts buffers
# (ECO2_HOLD_BUFFER) in front of the endpoint's pin, one at a time, until the pin's hold slack reaches the
# margin, while its setup slack stays at ECO2_SETUP_FLOOR or more. The new cells are legalised with every
# other cell locked, their nets routed, and the rest of the wires kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_HOLD_MARGIN)
set setup_floor $::env(ECO2_SETUP_FLOOR)
set buffer_cell $::env(ECO2_HOLD_BUFFER)
set most $::env(ECO2_BUFFERS_PER_PIN)

# RCX rewrites the wires that it extracts, so it runs on a saved copy in a session of its own.
set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/5_eco2_extract.odb
set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_eco.spef
set extract_script $::env(OBJECTS_DIR)/eco2_extract.tcl
set script [open $extract_script w]
puts $script {read_db $::env(ECO_EXTRACT_ODB)}
# the platform's cut resistances, as its estimates use them (as the first round)
puts $script {foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}}
puts $script {define_process_corner -ext_model_index 0 X}
puts $script {extract_parasitics -ext_model_file $::env(RCX_RULES)}
puts $script {write_spef $::env(ECO_EXTRACT_SPEF)}
close $script
write_db $::env(ECO_EXTRACT_ODB)
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr

# The extraction is read for each corner, with no estimate under it: with the placement estimate read first,
# insert_buffer stopped on EST-0104. The new cells' nets have no parasitics, so their pins' loads alone count.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
}
if {[env_var_exists_and_non_empty ECO_REREAD_SDC]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

proc report_figures {label} {
    set figures [list [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
    puts [format "eco2 %s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" $label {*}$figures]
    return $figures
}
lassign [report_figures before] setup_wns setup_tns hold_wns hold_tns

# endpoints under the hold margin at either corner, as {pin slack_ps}
proc hold_misses {margin} {
    set misses {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        lappend misses [list [$end pin] [sta::time_sta_ui [$end slack]]]
    }
    return $misses
}
# a pin's worst slack in ps (the property is in the user's unit already)
proc pin_slack {pin kind} {
    return [get_property $pin slack_$kind]
}

set misses [hold_misses $margin]
puts "eco2: [llength $misses] endpoints under the hold margin of $margin ps"
if {![llength $misses]} {
    puts "eco2: no miss, the routed level is kept"
    write_db $::env(RESULTS_DIR)/5_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
    exit
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set inserted 0
set left {}
foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco2: no pin $name in the database"
    }
    # at the pin itself: a slice's pin lies far from the slice's origin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set count 0
    while {$slack < $margin && $count < $most} {
        # A buffer adds about twice at SS what it adds at FF, and the repair needs at least the deficit at FF.
        set setup [pin_slack $pin max]
        if {$setup - 2.0 * ($margin - $slack) < $setup_floor} {
            break
        }
        set index $inserted
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
            -buffer_name eco2_hold_$index -net_name eco2_hold_net_$index
        incr inserted
        incr count
        set slack [pin_slack $pin min]
    }
    puts [format "eco2: %s %d buffers, hold %.1f ps, setup %.1f ps" $name $count $slack [pin_slack $pin max]]
    if {$slack < $margin} {
        lappend left $name
    }
}
# the new cells, by their names in the database
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
    }
}
puts "eco2: [llength $added] buffers added, [llength $left] endpoints left under the margin"
report_figures "after insertion, new nets without wires"

# Only the new cells may move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco2: [dict size $touched] nets routed anew"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/5_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_placed.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc

# The detailed route of the new nets, with every other wire kept, in the first round's route session
# (eco_route.tcl): nets named in violations are routed anew in the next attempt. The route arguments and
# the attempts repeat those of the first round (eco.tcl).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt -output_maze $::env(RESULTS_DIR)/eco2_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
set ::env(ECO_ROUTE_ARGS) $route_args
set ::env(ECO_STRIP_ALL) 0
set ::env(ECO_TASK) route
set strip {}
set routed 0
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    set ::env(ECO_STRIP) $::env(OBJECTS_DIR)/eco2_strip_$attempt.txt
    set file [open $::env(ECO_STRIP) w]
    puts $file [join $strip \n]
    close $file
    set ::env(ECO_STATUS) $::env(OBJECTS_DIR)/eco2_status_$attempt.txt
    set ::env(ECO_ROUTE_LOG) $::env(OBJECTS_DIR)/eco2_route_$attempt.log
    file delete -force $::env(ECO_STATUS) $::env(RESULTS_DIR)/5_eco.odb
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(COMMON_DIR)/eco_route.tcl \
        >@ stdout 2>@ stderr
    if {![file exists $::env(ECO_STATUS)]} {
        error "eco2: route attempt $attempt wrote no status"
    }
    set file [open $::env(ECO_STATUS)]
    set status [string trim [read $file]]
    close $file
    if {[lindex $status 0] eq "clean"} {
        set routed 1
        break
    }
    if {[lindex $status 0] ne "violations"} {
        error "eco2: route attempt $attempt: $status"
    }
    set file [open $::env(REPORTS_DIR)/5_eco2_drc.rpt]
    set text [read $file]
    close $file
    set more {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name] && $name ni $strip && $name ni $more} {
            lappend more $name
        }
    }
    puts "eco2: attempt $attempt ended at [lindex $status 1] violations, [llength $more] more nets in them routed anew"
    if {![llength $more]} {
        break
    }
    lappend strip {*}$more
}
if {!$routed} {
    error "eco2: the route of the new nets did not end clean, see 5_eco2_drc.rpt"
}

# the routed copy's own figures
file copy -force $::env(RESULTS_DIR)/5_eco.odb $::env(ECO_EXTRACT_ODB)
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
set ::env(ECO_TASK) report
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(COMMON_DIR)/eco_route.tcl \
    >@ stdout 2>@ stderr
