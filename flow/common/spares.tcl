namespace eval ::spares {
    variable unit {SDFHx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx2 AOI22x1 OAI22x1}
    variable vt L
    variable pitch 35.0
    variable dbu {}
    variable rows {}
    variable supplies {}
}

# cluster points of a grid of at most the pitch over a rectangle, in um
proc ::spares::grid {name left bottom right top} {
    variable pitch
    set columns [expr {max(1, int(ceil(($right - $left) / $pitch - 1e-6)))}]
    set lines [expr {max(1, int(ceil(($top - $bottom) / $pitch - 1e-6)))}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]
            set y [expr {$bottom + ($line + 0.5) * ($top - $bottom) / $lines}]
            lappend points [list $name[llength $points] $x $y]
        }
    }
    return $points
}

# Cells of a cluster go on the rows nearest its point, every other cell width left free, so that
# detailed placement moves them and their neighbours only a little.
proc ::spares::arrange {cells x y} {
    variable dbu
    variable rows
    set span 0
    set widest 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        incr span [expr {2 * $width}]
        set widest [expr {max($widest, $width)}]
    }
    set near {}
    foreach row $rows {
        lassign $row bottom left right height site orient
        if {$left <= $x && $x <= $right} {
            lappend near [list [expr {abs($bottom + $height / 2 - $y)}] $bottom $left $right $site $orient]
        }
    }
    if {[llength $near] == 0} {
        error "spares: no row at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
    set near [lsort -integer -index 0 [lsort -integer -index 1 $near]]
    set side [expr {max(2 * $widest, int(sqrt(double($span) * [lindex $rows 0 3])))}]

    set index 0
    foreach row $near {
        lassign $row distance bottom left right site orient
        set length [expr {min($side, $right - $left)}]
        set start [expr {min(max($x - $length / 2, $left), $right - $length)}]
        set cursor [expr {$left + (($start - $left + $site - 1) / $site) * $site}]
        while {$index < [llength $cells]} {
            set inst [lindex $cells $index]
            set width [[$inst getMaster] getWidth]
            if {$cursor + $width > $start + $length && $cursor > $start} {
                break
            }
            $inst setOrient $orient
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + 2 * $width}]
            set cursor [expr {$left + (($cursor - $left + $site - 1) / $site) * $site}]
            incr index
        }
        if {$index == [llength $cells]} {
            return
        }
    }
    error "spares: rows near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) are too short for [llength $cells] cells"
}

# Supply pins are joined here, because global_connect skips cells that are dont_touch.
proc ::spares::power {inst} {
    variable supplies
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type]} {
            $iterm connect [dict get $supplies $type]
        }
    }
}

# Each unit of a cluster has its own tie-low cell, which holds every input of the unit and the
# scan enable of its flop low.
proc ::spares::cluster {name x y clocks units} {
    variable dbu
    variable unit
    variable vt
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells {}
    set counts {}
    for {set index 0} {$index < $units} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] "tie_${name}_$index"]
        set low [odb::dbNet_create $block "${name}_low_$index"]
        [$tie findITerm L] connect $low
        power $tie
        $tie setDoNotTouch 1
        lappend cells $tie

        foreach cell $unit {
            regexp {^([A-Z]+[0-9]*)x} $cell -> kind
            set kind [expr {$kind eq "SDFH" ? "flop" : [string tolower $kind]}]
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] "${name}_${kind}_$number"]
            power $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect [lindex $clocks [expr {$number % [llength $clocks]}]]
                } else {
                    $iterm connect $low
                }
            }
            # The tree builder stops at a flop that is dont_touch (ODB-0370).
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }
    arrange $cells [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# The cell area grows by about 1.17 from global placement to routing (2,764 um2 placed and
# 3,230 um2 routed in the slice), so spares sized for 3.5% of the routed area read about 3.9% here.
proc ::spares::insert {{share 0.035} {growth 1.17}} {
    variable dbu
    variable rows
    variable supplies
    variable unit
    variable vt
    set db [ord::get_db]
    set block [ord::get_db_block]
    set level [$block getName]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            error "spares: $level already holds [$inst getName]"
        }
    }
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_bottom [expr {double([$core yMin]) / $dbu}]
    set core_right [expr {double([$core xMax]) / $dbu}]
    set core_top [expr {double([$core yMax]) / $dbu}]

    # rows in dbu
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box dy] [[$row getSite] getWidth] [$row getOrient]]
    }

    # supply nets
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && ![dict exists $supplies [$net getSigType]]} {
            dict set supplies [$net getSigType] $net
        }
    }

    # cell area as the spare check counts it
    set area 0.0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$master getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }

    set core_clock [[$block findBTerm core_clk] getNet]
    set clusters {}
    if {$level eq "rmt_slice"} {
        set sram [lsort -real -index 1 [lsearch -all -inline -index 0 $macros fakeram_256x64]]
        set default_table [lsearch -inline -index 0 $macros fakeram7_64x28]
        set band_left [lindex $sram 0 1]
        set band_top [lindex $sram 0 2]
        set band_right [lindex $sram end 3]

        # west zone, beside the 64x28 macro, the band and the east zone
        foreach point [grid spare_west $core_left $core_bottom [lindex $default_table 1] $core_top] {
            lappend clusters [concat $point [list $core_clock] 0]
        }
        lappend clusters [list spare_default [expr {([lindex $default_table 1] + $band_left) / 2}] \
            [expr {($core_bottom + [lindex $default_table 2]) / 2}] $core_clock 0]
        # The band under the macros carries the command and read buses and is held to its low density,
        # so its clusters hold one unit each, for coverage only. Six units at the joint of ways 1 and 2
        # overflowed the global route there.
        foreach point [grid spare_band $band_left $core_bottom $band_right $band_top] {
            lappend clusters [concat $point [list $core_clock] 1]
        }
        foreach point [grid spare_east $band_right $core_bottom $core_right $core_top] {
            lappend clusters [concat $point [list $core_clock] 0]
        }

        # mid-height in each pin channel, above the stage registers
        set channel 0
        foreach west [lrange $sram 0 end-1] east [lrange $sram 1 end] {
            if {[lindex $east 1] - [lindex $west 3] > 1.0} {
                lappend clusters [list spare_channel$channel [expr {([lindex $west 3] + [lindex $east 1]) / 2}] \
                    [expr {([lindex $west 2] + $core_top) / 2}] $core_clock 0]
                incr channel
            }
        }
    } elseif {$level eq "riverine_rmt"} {
        set slices [lsort -real -index 2 $macros]
        set slice_left [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 1}]]
        set slice_right [tcl::mathfunc::max {*}[lmap slice $slices {lindex $slice 3}]]

        # AHB registers, by the flops on the hclk port's net
        set bus_clock [[$block findBTerm hclk] getNet]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$bus_clock getITerms] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr count
            }
        }
        if {$count == 0} {
            error "spares: no flop on the hclk net of $level"
        }
        # four units, two flops on each clock
        lappend clusters [list spare_bus [expr {$sum_x / $count}] [expr {$sum_y / $count}] [list $bus_clock $core_clock] 4]

        # margins, channels and the strip
        set bottom $core_bottom
        set band 0
        foreach slice [concat $slices [list [list {} 0 $core_top 0 $core_top]]] {
            if {[lindex $slice 2] - $bottom > 1.0} {
                foreach point [grid spare_band${band}_ $core_left $bottom $core_right [lindex $slice 2]] {
                    lappend clusters [concat $point [list $core_clock] 0]
                }
                incr band
            }
            set bottom [lindex $slice 4]
        }
        foreach point [grid spare_west $core_left $core_bottom $slice_left $core_top] {
            lappend clusters [concat $point [list $core_clock] 0]
        }
        foreach point [grid spare_east $slice_right $core_bottom $core_right $core_top] {
            lappend clusters [concat $point [list $core_clock] 0]
        }
    } else {
        error "spares: no cluster plan for $level"
    }

    # units to reach the share, spread evenly over the clusters without a fixed number
    set unit_area 0.0
    foreach cell $unit {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        set unit_area [expr {$unit_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set total [expr {int(round($share * $growth * $area / $unit_area))}]
    set shared 0
    foreach cluster $clusters {
        if {[lindex $cluster 4] == 0} {
            incr shared
        } else {
            incr total -[lindex $cluster 4]
        }
    }
    set base [expr {$total / $shared}]
    set extra [expr {$total % $shared}]
    set index 0
    set flops 0
    set gates 0
    foreach cluster $clusters {
        lassign $cluster name x y clocks units
        if {$units == 0} {
            set units [expr {$base + ($index + 1) * $extra / $shared - $index * $extra / $shared}]
            incr index
        }
        cluster $name $x $y $clocks $units
        incr flops $units
        incr gates [expr {$units * ([llength $unit] - 1)}]
    }
    set spare_area [expr {$flops * $unit_area}]
    utl::report [format "spares: %d clusters, %d flops and %d gates, %.1f um2 against %.1f um2 of cells (%.2f%%)" \
        [llength $clusters] $flops $gates $spare_area $area [expr {100 * $spare_area / ($area + $spare_area)}]]
}
