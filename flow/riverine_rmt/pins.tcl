source $::env(COMMON_DIR)/pins.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set slice [$db findMaster rmt_slice]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# height of a slice pin in the block, for slice number and the slice's own pin name
proc slice_pin_height {number pin} {
    upvar 1 slice slice slice_height slice_height dbu dbu
    set box [lindex [[lindex [[$slice findMTerm $pin] getMPins] 0] getGeometry] 0]
    set inside [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$number >= 4} {
        set inside [expr {$slice_height - $inside}]
    }
    return [expr {[lindex $::env(SLICE_POSITIONS) $number] + $inside}]
}

# West and east edges: each header and result bit enters and leaves at the height of its slice's pin,
# so that it crosses the margin straight through its port buffer.
for {set number 0} {$number < 8} {incr number} {
    place_pin_near west M4 "in_valid\[$number\]" [slice_pin_height $number in_valid]
    place_pin_near east M4 "out_valid\[$number\]" [slice_pin_height $number out_valid]
    for {set bit 0} {$bit < 192} {incr bit} {
        place_pin_near west M4 "in_header\[[expr {192 * $number + $bit}]\]" [slice_pin_height $number "in_header\[$bit\]"]
        place_pin_near east M4 "out_header\[[expr {192 * $number + $bit}]\]" [slice_pin_height $number "out_header\[$bit\]"]
    }
    for {set bit 0} {$bit < 40} {incr bit} {
        place_pin_near east M4 "out_result\[[expr {40 * $number + $bit}]\]" [slice_pin_height $number "out_result\[$bit\]"]
    }
}

# clock and core reset on the west edge at the height of the strip
set strip_middle [expr {($::env(STRIP_BOTTOM) + $::env(STRIP_TOP)) / 2}]
place_edge_pins west M4 {core_clk core_rst_n} [expr {$strip_middle - 1}] [expr {$strip_middle + 1}]

# The vertical edges carry M5 pins clear of the M5 supply straps.
set left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_straps [list [list [expr {$left + $::env(M5_STRAP_OFFSET)}] 0.12] [list [expr {$left + $::env(M5_STRAP_OFFSET) + 0.192}] 0.12]]

# north edge: AHB-Lite
set ahb [concat hclk ahb_hresetn ahb_hsel [bus_bits ahb_haddr 12] [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] \
    ahb_hready [bus_bits ahb_hwdata 32] [bus_bits ahb_hrdata 32] ahb_hreadyout ahb_hresp]
place_edge_pins north M5 $ahb [expr {0.2 * $width}] [expr {0.8 * $width}] $m5_straps $::env(STRAP_PITCH)

# south edge: scan
set scan_ports [concat scan_en]
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        lappend scan_ports [$bterm getName]
    }
}
place_edge_pins south M5 [lsort -dictionary $scan_ports] [expr {0.1 * $width}] [expr {0.9 * $width}] $m5_straps $::env(STRAP_PITCH)
