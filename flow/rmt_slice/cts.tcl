# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder would give the seven SRAMs a macro tree of their own, which is balanced against
# nothing, so their clock pins leave the net here and are hung on the register tree afterwards.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
    }
}
