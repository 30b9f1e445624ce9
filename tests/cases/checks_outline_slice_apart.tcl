# The die grows by 40 rows to the north and the northernmost slice moves up with it, which opens
# its channel to 16.2 um.
set block [ord::get_db_block]
set rise [expr {round(10.8 * [$block getDefUnits])}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
set northernmost ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($northernmost eq "" || [[$inst getBBox] yMin] > [[$northernmost getBBox] yMin])} {
        set northernmost $inst
    }
}
lassign [$northernmost getLocation] x y
$northernmost setPlacementStatus PLACED
$northernmost setLocation $x [expr {$y + $rise}]
$northernmost setPlacementStatus FIRM
