read_db $::env(CELLS_ODB)
if {[info exists ::env(CELLS_CASE)]} {
    source $::env(CELLS_CASE)
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDefUnits]

proc fail {message} {
    global level
    puts "CELLS FAIL $level: $message"
    exit 1
}

# the sign-off report's figures, which must be those of this database
if {![file readable $::env(CELLS_REPORT)]} {
    fail "no report $::env(CELLS_REPORT)"
}
set file [open $::env(CELLS_REPORT)]
set report [read $file]
close $file
set figures {}
foreach figure {placed_cells cell_area_um2} {
    if {![regexp "\"$figure\":\\s*(\[0-9.eE+-\]+)" $report -> value]} {
        fail "no $figure in $::env(CELLS_REPORT)"
    }
    dict set figures $figure $value
}
if {![regexp "\"\[^\"\]*/$level/final.odb\":\\s*\"(\[0-9a-f\]+)\"" $report -> judged]} {
    fail "$::env(CELLS_REPORT) names no final.odb of $level among its inputs"
}
set digest [lindex [exec sha256sum $::env(CELLS_ODB)] 0]
if {$judged ne $digest} {
    fail "$::env(CELLS_REPORT) judged another database (sha256 $judged, this one $digest)"
}

# flop groups of each level, by instance name
set groups [dict create \
    riverine_rmt {counters u_counters.* {command buffers} g_slice*.u_buffer.*} \
    rmt_slice {{masked entries} u_masked_table.* {header stages} {r[0-9]_header*}}]
if {![dict exists $groups $level]} {
    fail "no flop groups for this level"
}
set group_names [list {*}[dict keys [dict get $groups $level]] other]

proc group_of {name} {
    global groups level
    set index 0
    dict for {group pattern} [dict get $groups $level] {
        if {[string match $pattern $name]} {
            break
        }
        incr index
    }
    return [lindex $::group_names $index]
}

# cells that the flow adds, by instance name
set named {
    spares {spare_* tie_spare_*}
    {clock tree} {clkbuf_* clkload* delaybuf_* core_clk_delay* slice_clock_head slice_clock_centre
        u_slice*_clock_node u_slice*_clock_driver u_slice*_clock_pad* regs_delay_* *.clock_buffer *.clock_delay_*}
    {hold buffers} {hold*}
    {port buffers} {input* output* scan_out_buffer_* u_slice*_buffer}
    {other repair cells} {place* wire* rebuffer* split* load_slew* max_length* clone*}
}

set classes {}
foreach kind {flops logic} {
    foreach group $group_names {
        lappend classes "$group $kind"
    }
}
lappend classes {port buffers} {hold buffers} {other repair cells} {clock tree} spares
foreach class [concat $classes {unclassified taps fillers decaps macros}] {
    dict set count $class 0
    dict set area $class 0.0
}

proc add {inst class} {
    global count area dbu
    set master [$inst getMaster]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_flop {master} {
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# clock port behind a clock net, through the tree's buffers, inverters and gates
proc clock_of {net} {
    global clock_ports
    if {[dict exists $clock_ports $net]} {
        return [dict get $clock_ports $net]
    }
    set port ""
    set start $net
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            break
        }
        set driver [$driver getInst]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set clock_ports $start $port
    return $port
}

# What a net feeds through logic and buffers: {group clock pin} for each register or clock gate
# (pin scan for SI and SE, else data), block for a macro or slice, port for an output port.
proc reach {net} {
    global reached
    if {[dict exists $reached $net]} {
        return [dict get $reached $net]
    }
    dict set reached $net {}
    set found [expr {[llength [$net getBTerms]] ? {port} : {}}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found block
        } elseif {[is_flop $master] || [string match ICG* [$master getName]]} {
            set pin [expr {[[$iterm getMTerm] getName] in {SI SE} ? "scan" : "data"}]
            set clock [[$inst findITerm CLK] getNet]
            lappend found [list [group_of [$inst getName]] [expr {$clock eq "NULL" ? "" : [clock_of $clock]}] $pin]
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reach [$output getNet]]
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set reached $net $found
    return $found
}

proc reach_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[reach [$iterm getNet]]
        }
    }
    return [lsort -unique $found]
}

# The tree's repair of clock nets names its buffers as the resizer does (wire*, max_length*), so a
# cell that drives a clock net is counted in the tree whatever its name.
set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_drivers [[$iterm getInst] getName] 1
            }
        }
    }
}

# classes
set reached {}
set clock_ports {}
set unclassified {}
set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        add $inst macros
        continue
    }
    switch [$master getType] {
        CORE_WELLTAP {
            add $inst taps
            continue
        }
        CORE_SPACER {
            add $inst [expr {[string match DECAP* [$master getName]] ? "decaps" : "fillers"}]
            continue
        }
    }
    set class ""
    if {[dict exists $clock_drivers $name] && ![is_flop $master]} {
        set class {clock tree}
    }
    foreach {label patterns} $named {
        foreach pattern $patterns {
            if {$class eq "" && [string match $pattern $name]} {
                set class $label
            }
        }
    }
    if {$class eq "" && [string match ICG* [$master getName]]} {
        set class {clock tree}
    } elseif {$class eq "" && [string match HB* [$master getName]]} {
        set class {hold buffers}
    } elseif {$class eq "" && [is_flop $master]} {
        set class "[group_of $name] flops"
    } elseif {$class eq "" && [regexp {^_[0-9]+_$} $name]} {
        # logic belongs to a group when every register that it feeds is of that group
        set fed [lsort -unique [lmap end [reach_of $inst] {lindex $end 0}]]
        set group [lindex $fed 0]
        set class "[expr {[llength $fed] == 1 && $group ni {block port} ? $group : "other"}] logic"
    }
    if {$class eq ""} {
        lappend unclassified "$name ([$master getName])"
        set class unclassified
    }
    add $inst $class

    # hold buffers by what they feed
    if {$class eq "hold buffers"} {
        set ends [reach_of $inst]
        set clocks [lsort -unique [lmap end $ends {expr {[llength $end] == 3 ? [lindex $end 1] : [lindex $end 0]}}]]
        set pins [lsort -unique [lmap end $ends {expr {[llength $end] == 3 ? [lindex $end 2] : ""}}]]
        set clock [lindex $clocks 0]
        if {[llength $clocks] != 1 || $clock eq ""} {
            set key "mixed or nothing"
        } elseif {$clock eq "block"} {
            set key "macro or slice inputs"
        } elseif {$clock eq "port"} {
            set key "output ports"
        } elseif {$pins eq "scan"} {
            set key "$clock registers, scan inputs only"
        } else {
            set key "$clock registers"
        }
        dict incr holds $key
    }
}

# tables
puts [format "%-28s %8s %12s" class cells "area (um2)"]
set total 0
set total_area 0.0
foreach class [concat $classes [expr {[llength $unclassified] ? "unclassified" : ""}]] {
    puts [format "%-28s %8d %12.2f" $class [dict get $count $class] [dict get $area $class]]
    incr total [dict get $count $class]
    set total_area [expr {$total_area + [dict get $area $class]}]
}
puts [format "%-28s %8d %12.2f" "placed cells" $total $total_area]
foreach class {taps fillers decaps macros} {
    puts [format "%-28s %8d %12.2f   (not counted)" $class [dict get $count $class] [dict get $area $class]]
}
puts ""
puts [format "%-40s %8s" "hold buffers feeding" cells]
foreach key [lsort [dict keys $holds]] {
    puts [format "%-40s %8d" $key [dict get $holds $key]]
}

# totals against the report
set failures {}
foreach cell [lrange $unclassified 0 9] {
    lappend failures "cell $cell falls in no class"
}
if {[llength $unclassified] > 10} {
    lappend failures "[expr {[llength $unclassified] - 10}] more cells fall in no class"
}
set expected [dict get $figures placed_cells]
if {$total != $expected} {
    lappend failures "$total placed cells, where the report reads $expected"
}
set expected_area [dict get $figures cell_area_um2]
if {abs($total_area - $expected_area) > 0.01} {
    lappend failures [format "%.2f um2 of cell area, where the report reads %.2f um2" $total_area $expected_area]
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "CELLS FAIL $level: [llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}]"
    exit 1
}
puts [format "CELLS PASS %s: %d placed cells and %.2f um2, as the report reads" $level $total $total_area]
