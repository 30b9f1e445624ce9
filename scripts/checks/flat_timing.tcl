set slices 8
set threads 4
set annotated [expr {[info exists ::env(FLAT_SLICE_SPEF)] && $::env(FLAT_SLICE_SPEF) ne ""}]

# one sta session for each mode and corner
if {![info exists ::env(FLAT_MODE)]} {
    set failures {}
    set inputs [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)]
    foreach corner $::env(FLAT_CORNERS) {
        if {$annotated} {
            lappend inputs [format $::env(FLAT_SLICE_SPEF) $corner] [format $::env(FLAT_TOP_SPEF) $corner]
        }
    }
    foreach file $inputs {
        if {![file exists $file]} {
            lappend failures "$file is missing"
        }
    }
    if {[llength $failures]} {
        puts "FLAT FAIL: [join $failures {; }]"
        exit 1
    }

    set rows {}
    foreach mode $::env(FLAT_MODES) {
        foreach corner $::env(FLAT_CORNERS) {
            set log $::env(FLAT_DIR)/flat_${mode}_$corner.log
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set status [catch {exec sta -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1}]
            set found 0
            set channel [open $log]
            foreach line [split [read $channel] \n] {
                if {[regexp {^row } $line]} {
                    lappend rows $line
                    incr found
                }
            }
            close $channel
            if {$status || !$found} {
                lappend failures "the $mode $corner session stopped (see $log)"
            }
        }
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

    # The top's own figures are its sign-off run's, in ns, by the corner names SS and FF.
    set report ""
    if {[file exists $::env(FLAT_TOP_REPORT)]} {
        set channel [open $::env(FLAT_TOP_REPORT)]
        set report [read $channel]
        close $channel
    } else {
        lappend failures "no report of the top's own timing at $::env(FLAT_TOP_REPORT)"
    }

    if {$annotated} {
        puts "parasitics: $::env(FLAT_SLICE_SPEF) for each slice, $::env(FLAT_TOP_SPEF) for the top"
    } else {
        puts "parasitics: none, the netlists are unannotated and the clocks ideal"
        lappend failures "unannotated"
    }
    puts [format "%-6s %-8s %10s %10s %10s %10s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
        "top setup" "top hold" "setup diff" "hold diff"]
    foreach row $rows {
        lassign $row - mode corner setup setup_total hold hold_total unannotated
        set columns [list $setup $setup_total $hold $hold_total]
        set name [dict get {slow SS fast FF typical TT} $corner]
        foreach side {setup hold} {
            if {[regexp "\"${side}_slack_${mode}_${name}_ns\": (\[-0-9.eE+\]+)" $report -> value]} {
                set own($side) [expr {1000.0 * $value}]
            } else {
                set own($side) ""
                if {$report ne ""} {
                    lappend failures "the top's report gives no $side slack for $mode $name"
                }
            }
        }
        lappend columns $own(setup) $own(hold)
        foreach side {setup hold} {
            lappend columns [expr {$own($side) eq "" ? "" : [set $side] - $own($side)}]
        }
        set line [format "%-6s %-8s" $mode $corner]
        foreach value $columns {
            if {$value eq ""} {
                append line [format " %10s" -]
            } else {
                append line [format " %10.1f" $value]
            }
        }
        puts $line
        if {$unannotated > 0} {
            lappend failures "$mode $corner: $unannotated drivers have no parasitics"
        }
        if {$setup < 0 || $hold < 0} {
            lappend failures [format "%s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
        }
    }

    if {[llength $failures]} {
        puts "FLAT FAIL: [join $failures {; }]"
        exit 1
    }
    puts "FLAT PASS: setup and hold met across the hierarchy in every mode and corner"
    exit 0
}

# The slice's libraries hold the kit's cells and the SRAM macros.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# The top's netlist holds rmt_slice as a black box, which the slice's netlist defines.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design riverine_rmt

# Parasitics come ahead of the constraints, whose port budgets count from the mean clock arrival.
if {$annotated} {
    for {set index 0} {$index < $slices} {incr index} {
        read_spef -path u_slice$index [format $::env(FLAT_SLICE_SPEF) $corner]
    }
    read_spef [format $::env(FLAT_TOP_SPEF) $corner]
    set ::clock_tree_built 1
}

# The mean arrival here includes the slices' registers, which the top's own run leaves out with its
# Liberty view of the slice, so the port budgets of the two runs start from different references.
read_sdc constraints/riverine_rmt_$mode.sdc
if {[info exists ::env(FLAT_CASE)]} {
    source $::env(FLAT_CASE)
}

# The SDC's port loads are timed only after the top's parasitics are read again.
if {$annotated} {
    read_spef [format $::env(FLAT_TOP_SPEF) $corner]
}

# Every driver with a load must be annotated, since a missing net would be timed with no wire at all.
# A driver whose net reaches nothing (an unused output of a spare or clock-load cell, an unread input
# port) has no wire to annotate; those are counted and printed apart. Drivers that the report calls
# partially annotated are nets split at a slice pin between the two SPEF files, and are printed too.
set unannotated 0
set floating 0
if {$annotated} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        puts "FLAT FAIL: the annotation report has no count of unannotated drivers"
        exit 1
    }
    regsub {Found \d+ partially unannotated drivers.*} $annotation "" unannotated_part
    regsub {^.*?Found \d+ unannotated drivers\.} $unannotated_part "" unannotated_part
    set names {}
    foreach line [split $unannotated_part "\n"] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    if {[llength $names] != $listed} {
        puts "FLAT FAIL: the annotation report lists [llength $names] unannotated drivers but counts $listed"
        exit 1
    }
    foreach name $names {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {$object eq ""} {
            puts "FLAT FAIL: unannotated driver $name is neither a pin nor a port"
            exit 1
        }
        set loads 0
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects $object]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne ""} {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_full_name $pin] ne $name} {
                    incr loads
                }
            }
            if {[catch {llength [get_ports -quiet -of_objects $net]} ports]} {
                puts "FLAT FAIL: cannot list the ports on the net of $name: $ports"
                exit 1
            }
            incr loads $ports
            if {[get_pins -quiet $name] eq ""} {
                incr loads -1
            }
        }
        if {$loads > 0} {
            incr unannotated
            puts "unannotated driver with a load: $name"
        } else {
            incr floating
        }
    }
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    puts "annotation: $listed drivers unannotated, of which $floating reach no load and $unannotated do; [expr {[info exists partial] ? $partial : "an unknown number of"}] partially annotated"
}

report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
puts [list row $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    $unannotated]
