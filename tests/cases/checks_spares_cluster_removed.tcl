# The spare cluster nearest the middle of the core is removed: its spare flop nearest that point and
# every spare within 8 um of that flop.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre ""
set best inf
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$distance < $best} {
            set best $distance
            set centre $inst
        }
    }
}
if {$centre eq ""} {
    error "case: no spare flop to remove"
}
lassign [$centre getLocation] centre_x centre_y
set removed 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[string match spare_* [$inst getName]] && hypot($x - $centre_x, $y - $centre_y) <= 8 * $dbu} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts [format "case: removed %d spares around (%.1f, %.1f)" $removed [um $centre_x] [um $centre_y]]
