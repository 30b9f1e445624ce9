source $::env(COMMON_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]

# West and east edges share one slot pitch, so that each header bit enters and leaves at the same height.
set slot [expr {$height / 233.0}]
set header_bottom [expr {$bottom + 41 * $slot}]
set top [expr {$bottom + $height}]

# west edge, from the parser
place_edge_pins west M4 {in_valid} [expr {$bottom + 40 * $slot}] $header_bottom
place_edge_pins west M4 [bus_bits in_header 192] $header_bottom $top

# east edge, to the forwarding lookup
place_edge_pins east M4 [bus_bits out_result 40] $bottom [expr {$bottom + 40 * $slot}]
place_edge_pins east M4 {out_valid} [expr {$bottom + 40 * $slot}] $header_bottom
place_edge_pins east M4 [bus_bits out_header 192] $header_bottom $top

# The top-facing edge is south. M5 pins keep clear of the M5 supply straps.
set m5_straps [list [list [expr {$left + $::env(M5_STRAP_OFFSET)}] 0.12] [list [expr {$left + $::env(M5_STRAP_OFFSET) + 0.192}] 0.12]]
proc south_pins {names from to} {
    upvar left left width width m5_straps m5_straps
    place_edge_pins south M5 $names [expr {$left + $from * $width}] [expr {$left + $to * $width}] $m5_straps $::env(STRAP_PITCH)
}

# reset and scan inputs at the west end, where the chains start
south_pins [concat rst_n scan_en [bus_bits scan_in 6]] 0.02 0.06

# commands over the western half of the macro band, which they write
south_pins [concat cmd_valid cmd_read [bus_bits cmd_target 3] [bus_bits cmd_index 8] [bus_bits cmd_data 64]] 0.22 0.48

# clock at the middle of the edge
south_pins core_clk 0.495 0.505

# read data, events and status below the router-MAC pair, where the read-data bus ends
south_pins [concat cmd_ack rsp_valid [bus_bits rsp_data 64] init_done evt_subif_hit evt_subif_miss evt_mac_hit evt_mac_miss] 0.74 0.92

# scan outputs at the east end, where the chains end
south_pins [bus_bits scan_out 6] 0.94 0.98
