# cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_height [expr {max($macro_height, $height)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# The core is as high as the upright macros plus the command band below them, and as wide as
# the utilization target needs once the cell area has grown from synthesis to routing by taps,
# scan, buffering, the clock tree, hold repair and spares.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {ceil(($macro_height + $::env(COMMAND_BAND)) / $row_height) * $row_height}]
set core_width [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / $::env(UTILIZATION) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "outline: cells %.1f um2 (x %.2f), macros %.1f um2, core %.2f x %.2f um at %.0f%%" \
    $cell_area $::env(CELL_GROWTH) $macro_area $core_width $core_height [expr {100 * $::env(UTILIZATION)}]]
