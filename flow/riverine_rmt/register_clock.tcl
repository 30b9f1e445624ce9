# The register tree of hclk is sparse, and the builder stands its leaf buffers at the taps of its
# H-tree, up to 99 um from registers at the strip's edge. Such a leaf gave the AHB read-data
# registers and a pointer synchronizer 95.4 ps of clock-pin slew at TT (record Top closure 1).
# The registers of a leaf of REGS_CLOCK_NETS that lie farther than REGS_CLOCK_REACH um from its
# buffer are split into parts of at most GATE_GROUP within GATE_SPAN um, and each part gets a
# buffer at its centre on the same leaf net.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set regs_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set reach [expr {$::env(REGS_CLOCK_REACH) * $dbu}]
set span [expr {round($::env(GATE_SPAN) * $dbu)}]

set added 0
set moved 0
foreach net [$block getNets] {
    if {![string match $::env(REGS_CLOCK_NETS) [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend points [list $x $y $iterm]
        }
    }
    if {![llength $points]} {
        continue
    }

    set index 0
    foreach part [::gates::split $points $::env(GATE_GROUP) $span] {
        set xs [lmap point $part {lindex $point 0}]
        set ys [lmap point $part {lindex $point 1}]
        set name [$net getName]_far$index
        set buffer [odb::dbInst_create $block $regs_master $name]
        $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
            [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach point $part {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $output
            incr moved
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        incr index
        incr added
    }
}
utl::report "register clock: $moved far registers behind $added buffers"
