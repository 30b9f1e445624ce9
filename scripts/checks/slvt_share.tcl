read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set level [$block getName]

# Standard cells of this level alone, without taps, fill and decap. Hardened blocks and macros
# count in their own level.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        puts "SLVT FAIL $level: cell [$inst getName] has master [$master getName] of no known threshold voltage"
        exit 1
    }
    incr cells
    if {$flavour eq "SL"} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "SLVT FAIL $level: no standard cells"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set figure [format "%.1f%% SLVT (%d of %d cells), limit 35%%" $share $slvt $cells]
if {$share > 35.0} {
    puts "SLVT FAIL $level: $figure"
    exit 1
}
puts "SLVT PASS $level: $figure"
