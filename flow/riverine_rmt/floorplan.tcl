source $::env(COMMON_DIR)/scan.tcl

set block [ord::get_db_block]

# slices by instance name, in number order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rmt_slice" && [regexp {u_slice(\d+)$} [$inst getName] -> number]} {
        lappend slices [list $number $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
    utl::error FLW 911 "floorplan: expected 8 slices, found [llength $slices]"
}

# Slices north of the strip stand upright with their top-facing edge to the south. Slices south of
# it are mirrored, so that their top-facing edge is to the north.
set x [expr {round($::env(BLOCK_MARGIN) / 0.054) * 0.054}]
foreach inst $slices y $::env(SLICE_POSITIONS) number {0 1 2 3 4 5 6 7} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$number < 4 ? "R0" : "MX"}]
    $inst setPlacementStatus FIRM
}

swap_scan_flops scan_en
