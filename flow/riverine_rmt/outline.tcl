# The block is one column of eight slices, four above and four below the top strip, with channels
# between the slices and margins on every edge for the port buffers.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slice [$db findMaster rmt_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc rows {length} {
    upvar row_height row_height
    return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}

set margin $::env(BLOCK_MARGIN)
set die_width [expr {ceil(($slice_width + 2 * $margin) / $site_width) * $site_width}]
set die_height [expr {2 * [rows $margin] + 8 * [rows $slice_height] + 8 * [rows $::env(SLICE_CHANNEL)] + [rows $::env(TOP_STRIP)]}]

# Rows cover the whole block but a thin ring, so that the margins hold the port buffers.
set ring [expr {2 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $ring $ring [expr {$die_width - $ring}] [expr {$die_height - $ring}]]

# Slices 0 to 3 stand north of the strip, slice 0 northernmost, and slices 4 to 7 south of it.
set pitch [expr {[rows $slice_height] + [rows $::env(SLICE_CHANNEL)]}]
set south [rows $margin]
set strip_bottom [expr {$south + 4 * $pitch}]
set strip_top [expr {$strip_bottom + [rows $::env(TOP_STRIP)]}]
set positions {}
for {set number 0} {$number < 8} {incr number} {
    if {$number < 4} {
        lappend positions [expr {$strip_top + [rows $::env(SLICE_CHANNEL)] + (3 - $number) * $pitch}]
    } else {
        lappend positions [expr {$south + (7 - $number) * $pitch}]
    }
}
set ::env(SLICE_POSITIONS) $positions
set ::env(STRIP_BOTTOM) $strip_bottom
set ::env(STRIP_TOP) $strip_top

utl::report [format "outline: block %.2f x %.2f um, %.2f high to 1 wide, slices %.2f x %.2f um" \
    $die_width $die_height [expr {$die_height / $die_width}] $slice_width $slice_height]
