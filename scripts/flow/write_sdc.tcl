foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# The port delays of a mode refer to the mean clock arrival of the built tree, which the written file
# keeps as a reference pin, so the file times the block without the sign-off command's procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
write_sdc -no_timestamp $::env(SDC_OUT)

foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "mean arrival of %s at its registers: %.1f ps" $name [mean_clock_arrival $name]]
}
