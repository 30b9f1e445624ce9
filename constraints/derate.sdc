# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so their delays carry a 10% derate in place of 5%,
# and their setup and hold checks grow by 10%. OpenSTA scales a hold check by the early derate, so
# that factor is above 1. The top's own flow sees the slices as blocks without macros, hence the test.
if {[llength [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28}]] > 0} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
}
