source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end

# cell count, area and threshold voltages
set cells 0
set area 0.0
set slvt 0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]

# Congestion by a trial global route. Ten rounds of rip-up show where the overflow stays, and a
# congested slice would take the router's default fifty for more than half an hour.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(REPORT_DIR)/placement.png
