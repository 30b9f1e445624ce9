source constraints/riverine_rmt_func.sdc

# Placement and repair time the scan enable as data, so that the shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]

# The clock gates' test enable comes from scan_en, which both sign-off modes hold constant (0 in
# func, 1 in shift), so sign-off never times it. Left free here it would get a clock-gating check
# against the scan enable's input delay, and repair would chase a path that exists in neither mode.
set_false_path -from [get_ports scan_en] \
    -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
