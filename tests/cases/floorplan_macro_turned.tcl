# The first subinterface macro is turned to R0, so that its pins face away from its pin channel.
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [setting SUBINTERFACE_MACROS] [$inst getName]]} {
        lappend turned [list [$inst getName] $inst]
    }
}
set inst [lindex [lsort -dictionary -index 0 $turned] 0 1]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
