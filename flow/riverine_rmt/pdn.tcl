# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps are the block's supply pins. The chip above owns M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails, and straps in the strip, the channels and the margins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)

# Straps over the whole block, slices included, and at their closest pitch over the slices' 64x28
# macros. Each slice draws 53.8 mW, 43 mW of it in its SRAMs, and the 64x28 macro draws 4 mW from
# a 15 x 6 um corner of it. With one strap of each rail every 10.8 um the flat analysis read 6.7% of
# static drop in the slices' cells, with M7 every 2.7 um 3.1% at that macro, and with the closest
# pitch over it 2.6% (record Flat IR 2).
set m7_width 0.544
set m7_spacing 0.256
set m7_offset 1.0
set m7_pitch $::env(M7_STRAP_PITCH)
set m7_closest [expr {2 * ($m7_width + $m7_spacing)}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set slice_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rmt_slice"} {
        lappend slice_x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
        if {[$inst getOrient] ni {R0 MX}} {
            utl::error FLW 951 "pdn: slice [$inst getName] is [$inst getOrient], not R0 or MX"
        }
    }
}
if {[llength [lsort -unique $slice_x]] != 1} {
    utl::error FLW 952 "pdn: the slices do not share one column: $slice_x"
}

# the 64x28 macro's span in the routed slice
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_ODB)
set slice_block [[$slice_db getChip] getBlock]
set slice_dbu [$slice_block getDefUnits]
set span {}
foreach inst [$slice_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        set box [$inst getBBox]
        set span [list [expr {double([$box xMin]) / $slice_dbu}] [expr {double([$box xMax]) / $slice_dbu}]]
    }
}
odb::dbDatabase_destroy $slice_db
if {[llength $span] == 0} {
    utl::error FLW 953 "pdn: no 64x28 macro in $::env(SLICE_ODB)"
}

# one pitch beyond the macro on each side
set dense_west [expr {[lindex $slice_x 0] + [lindex $span 0] - $m7_pitch - $core_x}]
set dense_east [expr {[lindex $slice_x 0] + [lindex $span 1] + $m7_pitch - $core_x}]
set west_count [expr {int(floor(($dense_west - $m7_offset) / $m7_pitch))}]
set dense_offset [expr {$m7_offset + $west_count * $m7_pitch}]
set dense_count [expr {int(ceil(($dense_east - $dense_offset) / $m7_closest))}]
set east_offset [expr {$dense_offset + $dense_count * $m7_closest}]
utl::report "pdn: M7 straps every $m7_pitch um, and every $m7_closest um from [format %.2f [expr {$core_x + $dense_offset}]] to [format %.2f [expr {$core_x + $east_offset}]] um"

add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -number_of_straps $west_count
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_closest -offset $dense_offset \
    -number_of_straps $dense_count
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $east_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule, so its cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The slices' M6 supply pins join the M7 straps above them. The halo keeps the core grid 0.5 um
# from each slice. At 1.0 um it cut the M5 straps in the channels short of the first row beside a
# slice, whose rails were then fed only from the ends of the channel, up to 291 um away: the top's
# first sign-off read 33.0% of static drop there (record Top sign-off 1). At 0.5 um every rail meets
# an M5 strap at least every 5.4 um.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rmt_slice -halo {0.5 0.5 0.5 0.5}
# spread cuts, as for the core grid
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
