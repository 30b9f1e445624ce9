# One corner a session: with several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# A routed slice is timed with its built tree and its extracted parasitics.
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
}

# The views are written without the clock's driving cell, which the timing model would count into every arc.
set ::env(RMT_TIMING_VIEW) 1
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name rmt_slice_$corner $::env(VIEW_DIR)/rmt_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rmt_slice.lef
}
