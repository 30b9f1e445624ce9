# Each two-stage synchronizer's first stage is put on its second stage before the scan chains are
# stitched and the cells legalized. Global placement pulled first stages toward their data in the
# other clock domain: slice 1's read-pointer synchronizers had their first stages 57 um from their
# second, on an hclk leaf whose clock pins then read 82.6 ps of slew at TT, over the 60 ps limit
# (record Top sign-off 4). The crossing's data wire, bounded to one core period, takes the length.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {*.stage1$_DFF*} $name]} {
        continue
    }
    set second [$block findInst [string map {{.stage1$} {.stage2$}} $name]]
    if {$second eq "NULL"} {
        utl::error FLW 941 "place: synchronizer stage $name has no second stage"
    }
    $inst setLocation {*}[$second getLocation]
    incr moved
}
utl::report "place: $moved synchronizer first stages put on their second stages"

source $::env(BLOCK_DIR)/scan.tcl
source $::env(BLOCK_DIR)/slice_outputs.tcl
