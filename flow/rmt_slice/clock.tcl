# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before the repair that the flow would otherwise run on the ideal clock.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

global_connect
