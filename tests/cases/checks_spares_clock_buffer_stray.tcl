# A buffer named as a spare flop's own clock buffer that drives no flop: the check must judge it as a
# spare, and a buffer is neither a spare flop nor a spare gate.
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set buffer [odb::dbInst_create $block $master spare_stray_flop_0_clock]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
puts "case: added [$buffer getName], driving no flop"
