# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the slice's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps, which run over the macros as well
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars across their whole width, reached by the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# The 64x28 macro's bars are 14.4 um long and 0.096 um wide, and only three core straps crossed
# them: the static drop reached 1.60% there against 0.86% elsewhere (record Slice sign-off 1).
# Its own grid crosses them with M5 stripes at a fifth of the core pitch, joined to the M6 straps.
define_pdn_grid -name small_macro -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid small_macro -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$::env(STRAP_PITCH) / 5}] -offset 0.3
add_pdn_connect -grid small_macro -layers {M4 M5}
add_pdn_connect -grid small_macro -layers {M5 M6}
