read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set failures {}

# the clock port that a clock pin hangs on, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# spares, the level's clocks and its cell area
set flops {}
set gates {}
set clocks {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    # A spare flop far from its clock leaf gets a buffer of its own beside it, named after the flop with
    # _clock (flow/riverine_rmt/spare_clock.tcl): that buffer is part of the clock tree, not a spare.
    # Only a buffer that drives the clock pin of the flop whose name it carries counts so; any other cell
    # of such a name is judged as a spare, and a buffer there is neither a spare flop nor a spare gate.
    set spare_clock 0
    if {[string match spare_*_flop_*_clock [$inst getName]] && [string match BUF* $name]} {
        set flop [$block findInst [string range [$inst getName] 0 end-6]]
        set output [[$inst findITerm Y] getNet]
        if {$flop ne "NULL" && $output ne "NULL" && [[$flop findITerm CLK] getNet] eq $output} {
            set spare_clock 1
        }
    }
    if {![string match spare_* [$inst getName]] || $spare_clock} {
        if {[regexp {^(SDFH|DFF)} $name]} {
            dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
        }
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend failures "spare [$inst getName] is not placed"
    } elseif {[regexp {^SDFH} $name]} {
        lappend flops [list $x $y [$inst getName]]
    } elseif {[regexp {^(NAND2|NOR2|INV|AOI22|OAI22)x\d} $name]} {
        lappend gates [list $x $y [$inst getName]]
    } else {
        lappend failures "spare [$inst getName] is a $name, neither a spare flop nor a spare gate"
    }
}
dict unset clocks ""
puts "[llength $flops] spare flops and [llength $gates] spare gates, clocks [join [lsort [dict keys $clocks]] {, }]"

# area
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0.0}]
puts [format "spare area %.1f um2 of %.1f um2 of cells, %.2f%%" $spare_area $cell_area $share]
if {$share < 3.0 || $share > 4.0} {
    lappend failures [format "spare area is %.2f%% of the cell area, not 3%% to 4%%" $share]
}

# clock pins
foreach spare $flops {
    set inst [$block findInst [lindex $spare 2]]
    set net [[$inst findITerm CLK] getNet]
    set root [expr {$net eq "NULL" ? "" : [clock_root $net]}]
    if {![dict exists $clocks $root]} {
        lappend failures "spare flop [$inst getName] has its clock pin on [expr {$net eq "NULL" ? "no net" : "[$net getName], not a clock net"}]"
    }
}

# Coverage: the logic area is the union of the rows, sampled every 0.5 um along both edges of each
# row. Spares are sorted into buckets of the 25 um radius, so only the nine buckets around a point
# can hold a spare within reach of it.
set radius 25.0
proc buckets {spares} {
    global radius
    set table {}
    foreach spare $spares {
        lassign $spare x y
        dict lappend table "[expr {int(floor($x / $radius))}] [expr {int(floor($y / $radius))}]" [list $x $y]
    }
    return $table
}
proc nearest {table x y} {
    global radius
    set column [expr {int(floor($x / $radius))}]
    set row [expr {int(floor($y / $radius))}]
    set best inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $table $key]} {
                continue
            }
            foreach spare [dict get $table $key] {
                lassign $spare sx sy
                set distance [expr {hypot($sx - $x, $sy - $y)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
        }
    }
    return $best
}
set kinds {flop gate}
set tables [list [buckets $flops] [buckets $gates]]
set worst {0.0 0.0}
set worst_point {{} {}}
set uncovered {0 0}
set points 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set steps [expr {int(ceil(($right - $left) / 0.5))}]
    foreach y [list [um [$box yMin]] [um [$box yMax]]] {
        for {set step 0} {$step <= $steps} {incr step} {
            set x [expr {min($left + 0.5 * $step, $right)}]
            incr points
            foreach kind {0 1} {
                set distance [nearest [lindex $tables $kind] $x $y]
                if {$distance > $radius} {
                    lset uncovered $kind [expr {[lindex $uncovered $kind] + 1}]
                }
                if {$distance > [lindex $worst $kind]} {
                    lset worst $kind $distance
                    lset worst_point $kind [format "(%.2f, %.2f)" $x $y]
                }
            }
        }
    }
}
if {$points == 0} {
    puts "SPARES FAIL $level: no rows"
    exit 1
}
proc reach {distance} {
    return [expr {$distance > 25.0 ? "over 25" : [format %.1f $distance]}]
}
foreach kind {0 1} {
    set name [lindex $kinds $kind]
    puts "worst point for a spare $name: [lindex $worst_point $kind], [reach [lindex $worst $kind]] um away"
    if {[lindex $uncovered $kind] > 0} {
        lappend failures [format "%d of %d points of the logic area lie over 25 um from a spare %s, the worst at %s" \
            [lindex $uncovered $kind] $points $name [lindex $worst_point $kind]]
    }
}

set figure [format "%d flops, %d gates, %.2f%% of cell area, worst point %s um from a spare flop and %s um from a spare gate" \
    [llength $flops] [llength $gates] $share [reach [lindex $worst 0]] [reach [lindex $worst 1]]]
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "SPARES FAIL $level: $figure"
    exit 1
}
puts "SPARES PASS $level: $figure"
