# The hclk gate clones stand in the strip and in the channels beside every slice, 270 um from end to
# end, and the tree builder's H-tree stops at two levels for them. Each level-2 net then drove 13 or
# 14 leaf buffers over 170 um, and sign-off read 462.5 ps of slew on it at FF (record Make signoff 4).
# Every such net gets one more level here: its leaves are split into groups of at most BUS_CLOCK_GROUP
# within BUS_CLOCK_SPAN um (width plus height), each group behind a buffer at its centre. The register
# tree of hclk gets one buffer at its root, so that both halves keep the builder's balance.
source $::env(COMMON_DIR)/gates.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bus_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc bus_buffer {name net loads x y} {
    upvar 1 block block bus_master bus_master dbu dbu
    set inst [odb::dbInst_create $block $bus_master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $inst
}

# level-2 nets: those that drive the gated tree's leaf buffers
set branch_nets {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_hclk [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        dict set branch_nets [$net getName] $net
    }
}
if {![dict size $branch_nets]} {
    utl::error FLW 941 "bus clock: no leaf buffer of the hclk tree"
}

set added 0
dict for {name net} $branch_nets {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_leaf_*_hclk [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend points [list $x $y $iterm]
        }
    }
    set groups [::gates::split $points $::env(BUS_CLOCK_GROUP) [expr {round($::env(BUS_CLOCK_SPAN) * $dbu)}]]
    set index 0
    foreach group $groups {
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        bus_buffer ${name}_group$index $net [lmap point $group {lindex $point 2}] $x $y
        incr index
        incr added
    }
    utl::report "bus clock: $name split into $index groups"
}

# register tree
set regs_net [$block findNet hclk_regs]
if {$regs_net eq "NULL"} {
    utl::error FLW 942 "bus clock: no net hclk_regs"
}
set loads [lmap iterm [$regs_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [[[lindex $loads 0] getInst] getLocation] x y
bus_buffer hclk_regs_stage $regs_net $loads [expr {$x - 2.0 * $dbu}] $y
utl::report "bus clock: $added group buffers, one stage at the register tree's root"
