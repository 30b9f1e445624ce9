# The scan enable of flop 300 of chain 3 is tied low, so that flop takes its functional input while
# the chain shifts.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set count 0} {$count < 300} {incr count} {
    set flop [lindex [chain_loads $net 0] 0 1]
    set net [[$flop findITerm QN] getNet]
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "case: scan enable of [$flop getName] tied low"
