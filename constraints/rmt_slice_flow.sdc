source constraints/rmt_slice_func.sdc

# Placement and repair time the scan enable as data, so that the shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]
