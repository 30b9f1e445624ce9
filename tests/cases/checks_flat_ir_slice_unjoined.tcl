# u_slice0 loses the vias that join its M6 supply straps to the top's M7 straps
set block [ord::get_db_block]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach inst [$block getInsts] {
    if {![string match u_slice0/* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
set removed 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            if {[[$via getBottomLayer] getName] eq "M6" && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "case: $removed M6 to M7 vias removed over u_slice0"
