# The S3 result registers and the registered address of each way stand fixed in the pin channel
# of its pair, beside the read-data pins. Its compare and bypass then stay in the channel, and only
# the result bits of a way, not its 64 read bits, cross the macros to the merge stage. Left free,
# the placer gathers the registers of all six ways around the merge logic.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {round(0.5 * $dbu)}]

proc stage_registers {way} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string first "$way.r3_" $name] == 0 || [string first "$way.r2_address" $name] == 0} {
            lappend found [list $name $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_of {way} {
    return [[ord::get_db_block] findInst "$way.u_sram.u_macro"]
}

# height of the read-data pins above the lower edge of a 256x64 macro
set read_span 0
foreach mterm [[[macro_of u_subif_way0] getMaster] getMTerms] {
    if {[string match rd_out* [$mterm getName]]} {
        set read_span [expr {max($read_span, [[$mterm getBBox] yMax])}]
    }
}

foreach {west east} {u_subif_way0 u_subif_way1 u_subif_way2 u_subif_way3 u_mac_way0 u_mac_way1} {
    # rows of the channel level with the read-data pins, bottom up
    set gap_left [[[macro_of $west] getBBox] xMax]
    set gap_right [[[macro_of $east] getBBox] xMin]
    set read_bottom [[[macro_of $west] getBBox] yMin]
    set read_top [expr {$read_bottom + $read_span}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $gap_left && [$box xMax] <= $gap_right && [$box yMin] >= $read_bottom && [$box yMax] <= $read_top} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    set left [expr {[[[lindex $rows 0] getBBox] xMin] + $margin}]
    set right [expr {[[[lindex $rows 0] getBBox] xMax] - $margin}]

    set registers [concat [stage_registers $west] [stage_registers $east]]
    # every other row, so that the compare cells find room between the registers
    set per_row [expr {int(ceil([llength $registers] / double([llength $rows] / 2)))}]
    set spacing [expr {($right - $left) / $per_row}]
    set index 0
    foreach inst $registers {
        set row [lindex $rows [expr {2 * ($index / $per_row)}]]
        set origin [[$row getBBox] xMin]
        set site_width [[$row getSite] getWidth]
        set x [expr {$left + ($index % $per_row) * $spacing}]
        set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::report "stage registers: [llength $registers] of $west and $east in [expr {($index + $per_row - 1) / $per_row}] rows of the channel"
}

# The response register stands in the band below the router-MAC channel, where the read-data
# bus ends after collecting the tables west to east, next to its pins.
set channel_left [expr {[[[macro_of u_mac_way0] getBBox] xMax] + $margin}]
set channel_right [expr {[[[macro_of u_mac_way1] getBBox] xMin] - $margin}]
set band_top [[[macro_of u_mac_way0] getBBox] yMin]
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        lappend taps [$inst getBBox]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $channel_left && [$box xMax] >= $channel_right && [$box yMax] <= $band_top} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

set registers {}
foreach inst [$block getInsts] {
    if {[string first "u_command.rsp_data" [$inst getName]] == 0} {
        lappend registers [list [$inst getName] $inst]
    }
}
set registers [lmap entry [lsort -dictionary -index 0 $registers] {lindex $entry 1}]
set placed 0
foreach row $rows {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($channel_left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    while {$placed < [llength $registers]} {
        set inst [lindex $registers $placed]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $channel_right} {
            break
        }
        set clear 1
        foreach tap $taps {
            if {[$tap yMin] == [$box yMin] && [$tap xMin] < $x + $width && $x < [$tap xMax]} {
                set clear 0
                set x [expr {[$box xMin] + (([$tap xMax] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
            }
        }
        if {!$clear} {
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $site_width}]
        incr placed
    }
}
utl::report "response register: $placed of [llength $registers] flops in the band below the router-MAC channel"
