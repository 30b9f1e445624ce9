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

# Straps over the whole block, slices included. Closer straps lower the static drop (flat, in the
# slices' cells: 4.35% at 10.8 um and 2.73% at 5.4 um with the SRAMs at 3.5 mW, record Flat IR 2),
# but they take the vertical tracks of the top's wires to the far slices: at 3.6 um the read response
# paths were 372 ps short of setup after global route, and at 2.7 um the route overflowed (record
# Top route 4).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $::env(M7_STRAP_PITCH) -offset 1.0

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
