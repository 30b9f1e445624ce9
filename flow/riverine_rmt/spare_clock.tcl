# Spare flops stand in bands in the channels, up to 107 um from the leaf buffer that the tree builder
# gave them, and one such leaf gave a spare flop 69.2 ps of clock-pin slew at TT (record Make signoff
# 4). A spare flop farther than SPARE_CLOCK_REACH um from its leaf buffer gets a buffer of its own
# beside it, on the same leaf net. Spares carry no data, so their latency does not matter.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spare_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]

set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 943 "spare clock: [$inst getName] has no clock"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
        continue
    }

    set buffer [odb::dbInst_create $block $spare_master [$inst getName]_clock]
    $buffer setLocation [expr {$x - $dbu}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block [$inst getName]_clock_net]
    $output setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr moved
}
utl::report "spare clock: $moved spare flops behind a buffer of their own"
