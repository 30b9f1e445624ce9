# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set self [file normalize [info script]]
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# A routed slice is timed with its built tree and its extracted parasitics.
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
}

# The views are written without the clock's driving cell, which the timing model would count into every arc.
set ::env(RMT_TIMING_VIEW) 1
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/rmt_slice_$corner.lib

# The timing model keeps one delay table for each arc to an output, made from the late arrivals, and the
# level that places the block reads that table in its early analysis too and derates it once more. On the
# clock-tree slice of record Make signoff 8 at FF, scan_out[5] fell 339.6 ps after the clock in the view
# written with the constraints' on-chip variation, against an early arrival of 296.4 ps there: the view hid
# hold misses at the top by tens of ps. So the delays to the outputs come from a second session with the
# derating set to 1, so that the level above derates them once, and in the fast and typical views, where
# hold is judged, each clocked arc is moved by the difference between its early and late arrivals there, so
# that it holds the early figure. (Without derating these still differ, since the early and late slews and
# loads differ: 339.5 ps rising late and 312.0 ps falling early at that output.) The slow view keeps the late
# figures, for setup. An arc from an input, or one without both arrivals in the report, keeps its late figure,
# and the log says so. A view therefore
# reads optimistic for setup at FF and TT and for hold at SS on paths that leave the block: the own flat
# timing check judges the slow and fast corners whole. The setup and hold checks at the inputs, which the
# level above does not derate, keep the constraints' derating.
set early_corner [expr {$corner in {fast typical}}]
set out_format {^\s*(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)}

# output arrivals of one clock, edge and analysis: {port arrival ...}
proc output_arrivals {clock edge analysis} {
    global out_format
    sta::redirect_string_begin
    report_checks -from [get_clocks $clock] -${edge}_to [all_outputs] -path_delay $analysis -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 3
    set text [sta::redirect_string_end]
    set arrivals {}
    foreach line [split $text \n] {
        if {[regexp $out_format $line -> port required actual slack]} {
            dict set arrivals $port $actual
        } elseif {[regexp {\(output\)} $line]} {
            error "write_views: unread report line: $line"
        }
    }
    return $arrivals
}

if {[info exists ::env(VIEW_PART)]} {
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early 1.0 -$kind
        set_timing_derate -late 1.0 -$kind
    }
    set macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28}]
    if {[llength $macros] > 0} {
        set_timing_derate -early 1.0 -cell_delay $macros
        set_timing_derate -late 1.0 -cell_delay $macros
    }
    write_timing_model -library_name rmt_slice_$corner $view.arcs
    # clock port, output, edge, early minus late arrival
    set file [open $view.shift w]
    if {$early_corner} {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set port [get_full_name $source]
                foreach edge {rise fall} {
                    set late [output_arrivals [get_property $clock full_name] $edge max]
                    set early [output_arrivals [get_property $clock full_name] $edge min]
                    dict for {output arrival} $late {
                        if {[dict exists $early $output]} {
                            puts $file [list $port $output $edge [expr {[dict get $early $output] - $arrival}]]
                        }
                    }
                }
            }
        }
    }
    close $file
    exit
}

write_timing_model -library_name rmt_slice_$corner $view.checks
exec env VIEW_PART=arcs $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $self >@ stdout 2>@ stderr

# a view's pin groups by name, as lists of lines, and its lines
proc read_pins {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set pins {}
    set name ""
    foreach line $lines {
        if {$name eq "" && [regexp {^\s*pin\("([^"]+)"\) \{$} $line -> found]} {
            set name $found
            set group {}
            set depth 0
        }
        if {$name ne ""} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                dict set pins $name $group
                set name ""
            }
        }
    }
    if {$name ne ""} {
        error "write_views: pin $name of $path does not close"
    }
    return [list $lines $pins]
}

set shifts {}
set file [open $view.shift]
foreach line [split [read $file] \n] {
    if {[llength $line] == 4} {
        lassign $line port output edge shift
        dict set shifts "$port $output $edge" $shift
    } elseif {[string trim $line] ne ""} {
        error "write_views: unread line of $view.shift: $line"
    }
}
close $file

# An output's group from the view without derating, with each clocked arc's delays moved by its shift.
set moved 0
set kept {}
proc output_group {output group} {
    global shifts early_corner moved kept
    set result {}
    set related ""
    set clocked 0
    set table ""
    foreach line $group {
        if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
            set clocked [expr {$type in {rising_edge falling_edge}}]
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set table $edge
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {$early_corner && $table ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
            set key "$related $output $table"
            if {$clocked && [dict exists $shifts $key]} {
                set shift [dict get $shifts $key]
                set numbers [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
                set line "${indent}values(\"[join $numbers ,]\");"
                incr moved
            } else {
                # an arc from an input, or one whose early and late paths the report does not both give
                lappend kept "$output $table from $related"
            }
            set table ""
        }
        lappend result $line
    }
    return $result
}

lassign [read_pins $view.checks] lines checks
lassign [read_pins $view.arcs] -> arcs
set out [open $view w]
set name ""
set replaced 0
foreach line $lines {
    if {$name eq "" && [regexp {^\s*pin\("([^"]+)"\) \{$} $line -> found]} {
        set group [dict get $checks $found]
        if {[lsearch -regexp $group {^\s*direction : output;$}] >= 0} {
            if {![dict exists $arcs $found]} {
                error "write_views: output $found is missing from the view without derating"
            }
            puts $out [join [output_group $found [dict get $arcs $found]] \n]
            incr replaced
        } else {
            puts $out [join $group \n]
        }
        set name $found
        set skip [llength $group]
    }
    if {$name ne ""} {
        incr skip -1
        if {$skip == 0} {
            set name ""
        }
        continue
    }
    puts $out $line
}
close $out
if {$replaced == 0} {
    error "write_views: no output pin found in $view.checks"
}
if {$early_corner && $moved == 0} {
    error "write_views: no delay table of the $corner view was moved to its early arrivals"
}
file delete $view.checks $view.arcs $view.shift
puts "write_views: $corner view, $replaced outputs with delays without derating, $moved delay tables at early arrivals"
if {[llength $kept] > 0} {
    puts "write_views: WARNING [llength $kept] delay tables of the $corner view keep their late figures: [join [lrange $kept 0 9] {; }]"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rmt_slice.lef
}
