# Every clock gate becomes a leaf of the tree, and the tree builder leaves the gated nets alone.
# The builder takes the gates for macros and clusters them by its macro settings, whose defaults
# left gates up to 70 ps (SS) apart.
source $::env(COMMON_DIR)/gates.tcl
set leaves [::gates::clone $::env(GATE_GROUP) $::env(GATE_SPAN)]
set_cts_config -skip_nets [join $leaves] -macro_clustering_size 10 -macro_clustering_max_diameter 20

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would give the seven SRAMs a macro tree of their own, which is balanced against
# nothing, so their clock pins leave the net here and are hung on the register tree afterwards.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
    }
}
