source $::env(COMMON_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# macros by master and instance name, in name order
proc find_macros_named {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set subinterface [find_macros_named fakeram_256x64 $::env(SUBINTERFACE_MACROS)]
set router_mac [find_macros_named fakeram_256x64 $::env(ROUTER_MAC_MACROS)]
set default_table [find_macros_named fakeram7_64x28 *]
if {[llength $subinterface] != 4 || [llength $router_mac] != 2 || [llength $default_table] != 1} {
    utl::error FLW 901 "floorplan: expected 4 subinterface, 2 router-MAC and 1 default macro, found [llength $subinterface], [llength $router_mac] and [llength $default_table]"
}

# Three facing pairs stand flush with the north edge, each pair sharing one pin channel. The left
# macro of a pair is mirrored so that its pins face the channel. The 64x28 macro stands west of them,
# pins to the west zone. The east zone holds only the merge and output stages, so the west zone,
# with S1, the key builder and the masked entries, takes the rest of the width.
set macro_width [expr {double([[[lindex $subinterface 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $subinterface 0] getMaster] getHeight]) / $dbu}]
set default_width [expr {double([[[lindex $default_table 0] getMaster] getWidth]) / $dbu}]
set default_height [expr {double([[[lindex $default_table 0] getMaster] getHeight]) / $dbu}]
set channel $::env(PIN_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set west_zone [expr {$core_width - 3 * $pair_width - $default_width - $::env(EAST_ZONE)}]

# Macro pins land on M4 tracks when the macro's lower edge is on the 48 nm grid.
proc on_grid {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
set macro_bottom [on_grid [expr {$top - $macro_height}] 0.048]
set default_bottom [on_grid [expr {$top - $default_height}] 0.048]

set x [on_grid [expr {$left + $west_zone}] 0.054]
place_macro -macro_name [[lindex $default_table 0] getName] -location [list $x $default_bottom] -orientation R0
set x [expr {$x + $default_width}]
foreach {west east} [concat $subinterface $router_mac] {
    set x [on_grid $x 0.001]
    place_macro -macro_name [$west getName] -location [list $x $macro_bottom] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $channel}] $macro_bottom] -orientation R0

    set x [expr {$x + $pair_width}]
}
foreach inst [concat $subinterface $router_mac $default_table] {
    $inst setPlacementStatus FIRM
}

# The 256x64 macros block M1 to M4, so across them only the band below and M6 above carry
# horizontal wires. A partial blockage keeps most cells out of the band under each macro and
# leaves its M2 and M4 tracks to the wires that cross the macro band. The channels stay open.
set core_bottom [$core yMin]
foreach inst [concat $subinterface $router_mac] {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] $core_bottom [$box xMax] [$box yMin]]
    $blockage setMaxDensity $::env(BAND_DENSITY)
    $blockage setSoft
}

swap_scan_flops scan_en
