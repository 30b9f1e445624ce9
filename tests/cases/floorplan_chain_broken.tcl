# One scan flop loses its scan input, so that the trace of its chain stops short of the chain's
# scan_out and the rest of the chain is on no chain.
set inst [[ord::get_db_block] findInst {u_command.cmd_index_q\[6\]$_DFF_P_}]
if {$inst eq "NULL"} {
    error "floorplan_chain_broken: no flop u_command.cmd_index_q\[6\]"
}
[$inst findITerm SI] disconnect
