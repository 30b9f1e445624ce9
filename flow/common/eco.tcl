# Timing ECO on the routed level, between detailed routing and the final stage.
#
# Timing after detailed routing is read from extracted parasitics, which the global-route estimate
# misses by up to 83 ps on the slice (record Slice sign-off 1). This stage extracts the routed
# database, repairs slew, load, setup and hold on the extracted figures, legalizes only the cells
# that changed, routes again the nets whose pins changed, and places the fillers back. With no
# violation before repair it only copies the database. It stops, rather than writing a database,
# when detailed routing leaves a violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# RCX rewrites the wires that it extracts, and the detailed router then reads the old routing
# back with hundreds of thousands of violations. Each extraction therefore runs on a saved copy
# of the database in a session of its own. Sign-off times each corner in a session of its own,
# so the parasitics are read for each corner rather than once for both.
set extract_script $::env(OBJECTS_DIR)/eco_extract.tcl
set script [open $extract_script w]
puts $script {read_db $::env(ECO_EXTRACT_ODB)}
# the platform's cut resistances, as its estimates use them
puts $script {foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}}
puts $script {define_process_corner -ext_model_index 0 X}
puts $script {extract_parasitics -ext_model_file $::env(RCX_RULES)}
puts $script {write_spef $::env(ECO_EXTRACT_SPEF)}
close $script

proc extract_spef {} {
    set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/5_eco_extract.odb
    set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_eco.spef
    write_db $::env(ECO_EXTRACT_ODB)
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(OBJECTS_DIR)/eco_extract.tcl \
        >@ stdout 2>@ stderr
}

proc extract_timing {} {
    extract_spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
    }
}

proc report_figures {label} {
    set setup_wns [sta::worst_slack -corner slow -max]
    set setup_tns [sta::total_negative_slack -corner slow -max]
    set hold_wns [sta::worst_slack -corner fast -min]
    set hold_tns [sta::total_negative_slack -corner fast -min]
    puts [format "eco %s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" \
        $label $setup_wns $setup_tns $hold_wns $hold_tns]
    return [list $setup_wns $hold_wns]
}

# cells and connections, before a round's changes
proc snapshot {} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set connections {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return [list $masters $connections]
}

# A level's own clock settings are chosen on the extracted routed level in a session of their
# own and built here before any parasitics are set, and the first round then places and routes
# them with its own changes.
set tuned 0
set before_round {}
if {[env_var_exists_and_non_empty ECO_SRAM_CLOCK_TCL]} {
    source $::env(ECO_SRAM_CLOCK_TCL)
    extract_spef
    set choices [::sram_clock::plan $::env(ECO_EXTRACT_SPEF)]
    if {[llength $choices] > 0} {
        remove_fillers
        set before_round [snapshot]
        set tuned [::sram_clock::apply $choices]
    }
}

set round 1
if {[env_var_exists_and_non_empty ECO_ROUND]} {
    set round $::env(ECO_ROUND)
}

# The resizer estimates the nets that it changes from the global route, so that source is set
# before the extracted parasitics are read over it. The nets of clock settings built above have
# no global route yet, and the resizer stops on them (RSZ-0074), so it then estimates from the
# placement.
if {$tuned > 0} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
if {$tuned > 0} {
    # The built cells have no wires, and RCX writes a net whose pins miss its wires with no
    # connection, so the extraction from before they were built is read.
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
    }
} else {
    extract_timing
}

# Port budgets count from a register at the mean clock arrival, which sign-off picks on the extracted
# tree. Where a level sets ECO_REREAD_SDC, its constraints are read again over the extraction, so
# that repair chases the paths that sign-off reads.
if {[env_var_exists_and_non_empty ECO_REREAD_SDC]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
lassign [report_figures "before"] setup_wns hold_wns

set setup_margin 5
# Hold is repaired to ECO_HOLD_MARGIN where a level sets it, else to the flow's HOLD_SLACK_MARGIN.
# The stage's extraction and sign-off's differ by a few ps: the top of record Top sign-off 4, repaired
# here to 0 ps at FF, read -3.9 ps in sign-off.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# A level may bound the passes of each route attempt (ECO_ROUTE_END_ITERATION), so that an attempt that
# stalls ends with its violations, whose nets the next attempt routes anew.
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
} else {
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
}

# Slew and load limits are read on the same parasitics.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical [electrical_misses]
puts "eco before: $electrical slew and load misses"

# a level's own clock settings on the extracted wires, which count as misses too
set clock_misses 0
if {[env_var_exists_and_non_empty ECO_SRAM_CLOCK_TCL]} {
    set launch [::sram_clock::launch_pins]
    set clock_misses [::sram_clock::report before $launch]
}

# One round: the routed copy that it writes is not the database of this session, so a second
# round runs in a session of its own, as a stage of its own (ECO_ROUND 2, on the first round's copy).
if {$setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0 && $tuned == 0} {
    puts "eco: no miss, the routed level is kept"
    write_db $::env(RESULTS_DIR)/5_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
    exit
}
# cells and connections before repair, or before the clock settings built above
remove_fillers
set before_round_nets {}
if {[llength $before_round] > 0} {
    lassign $before_round masters connections
    set before_round_nets 1
    puts "eco round $round: $tuned SRAM clocks changed"
} else {
    lassign [snapshot] masters connections
}

# repair
# Slew is repaired against a margin where a level sets ECO_SLEW_MARGIN (percent of the limit),
# since the repair estimates the nets that it reads from the global route: on the routed slice of
# record Make signoff 3 it read 240.0 ps on a scan-enable net where the extraction gave 282.5 ps
# at SS and sign-off 339.1 ps at FF, and that net stayed unrepaired.
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
    set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
}
repair_design_helper
set setup_args [list -setup_margin $setup_margin -repair_tns 100 -verbose]
append_env_var setup_args ECO_SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
repair_timing -setup {*}$setup_args
repair_timing -hold -hold_margin $hold_margin -verbose

# changed cells
set changed {}
set moving {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed $inst
        dict set moving $name 1
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set moving $name 1
        incr resized
    }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
puts "eco round $round: $added cells added, $resized resized, $removed removed"

# Only the changed cells may move, so every other placed cell is locked around the
# legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
# nets that changed before the incremental route began are touched again, so that it routes them
if {[llength $before_round_nets] > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of nets whose pins changed, moved or were resized are removed and routed anew.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco round $round: [dict size $touched] nets rerouted"
global_route -end_incremental

# Every other wire is kept, so that the timing that this stage repaired holds at sign-off: laying
# every net again moved the top's hold from +5.0 to -9.0 ps (record Make signoff 4). Each attempt
# routes in a session of its own from the same legalized copy: a route that stops leaves this
# session's wires unusable, and the second attempt on the top of record Top closure 1 began with
# as many violations as a route of every net. A pin without access (DRT-1231) adds the nets of its
# cell to those routed anew, and a route that ends with violations adds the nets named in them.
write_db $::env(RESULTS_DIR)/5_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_placed.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
set ::env(ECO_ROUTE_ARGS) $route_args

# The router stopped on DRT-1231 at a scan enable pin of an untouched flop beside new cells in each
# of three such routes of the top (records Top closure 1 and Make signoff 5). Where a level names
# pins in ECO_STRIP_PINS, every net on such a pin is routed anew from the first attempt on.
set strip {}
if {[env_var_exists_and_non_empty ECO_STRIP_PINS]} {
    set found {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::env(ECO_STRIP_PINS)} {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                    dict set found [$net getName] 1
                }
            }
        }
    }
    set strip [dict keys $found]
    puts "eco round $round: [llength $strip] nets on pins $::env(ECO_STRIP_PINS) routed anew too"
}

proc route_attempt {label names all} {
    set list_file $::env(OBJECTS_DIR)/eco_strip_$label.txt
    set file [open $list_file w]
    puts $file [join $names \n]
    close $file
    set ::env(ECO_STRIP) $list_file
    set ::env(ECO_STRIP_ALL) $all
    set ::env(ECO_TASK) route
    set ::env(ECO_STATUS) $::env(OBJECTS_DIR)/eco_status_$label.txt
    set ::env(ECO_ROUTE_LOG) $::env(OBJECTS_DIR)/eco_route_$label.log
    file delete -force $::env(ECO_STATUS) $::env(RESULTS_DIR)/5_eco.odb
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(COMMON_DIR)/eco_route.tcl \
        >@ stdout 2>@ stderr
    if {![file exists $::env(ECO_STATUS)]} {
        error "eco: route attempt $label wrote no status"
    }
    set file [open $::env(ECO_STATUS)]
    set status [string trim [read $file]]
    close $file
    return $status
}

set routed 0
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    set status [route_attempt $attempt $strip 0]
    set more {}
    switch -- [lindex $status 0] {
        clean {
            set routed 1
            break
        }
        violations {
            set file [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
            set text [read $file]
            close $file
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched $name] && $name ni $strip} {
                    lappend more $name
                }
            }
            puts "eco round $round: attempt $attempt ended at [lindex $status 1] violations, [llength $more] more nets in them routed anew"
        }
        stopped {
            set file [open $::env(ECO_ROUTE_LOG)]
            set text [read $file]
            close $file
            if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
                error "eco round $round: detailed route stopped: [lindex $status 1]"
            }
            set inst_name [join [lrange [split $pin /] 0 end-1] /]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "eco round $round: no cell for pin $pin"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
                        && ![dict exists $touched [$net getName]] && [$net getName] ni $strip} {
                    lappend more [$net getName]
                }
            }
            puts "eco round $round: attempt $attempt stopped at $pin, [llength $more] more nets of [$inst getName] routed anew"
        }
        default {
            error "eco round $round: route attempt $attempt: unknown status $status"
        }
    }
    if {![llength $more]} {
        break
    }
    lappend strip {*}$more
}
puts "eco round $round: route with the other wires kept [expr {$routed ? "clean" : "failed"}]"

# Where that route fails, every net loses its wires and keeps its guide, and the level is laid
# again along its global route, as before this stage kept wires.
if {!$routed} {
    puts "eco round $round: WARNING the route that keeps wires failed, every net is routed again"
    set status [route_attempt all {} 1]
    if {[lindex $status 0] ne "clean"} {
        error "eco round $round: the route of every net ended $status, see 5_eco_drc.rpt"
    }
}

# the routed copy's own figures
file copy -force $::env(RESULTS_DIR)/5_eco.odb $::env(RESULTS_DIR)/5_eco_extract.odb
set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/5_eco_extract.odb
set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_eco.spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(OBJECTS_DIR)/eco_extract.tcl \
    >@ stdout 2>@ stderr
set ::env(ECO_TASK) report
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(COMMON_DIR)/eco_route.tcl \
    >@ stdout 2>@ stderr
