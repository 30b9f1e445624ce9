# Every LVT cell is swapped for its SLVT twin, as a timing repair with SLVT first in its list would do.
# Spare gates are dont_touch and keep their masters.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> cell]} {
        set twin [$db findMaster ${cell}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
            $inst swapMaster $twin
        }
    }
}
