set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
        lappend macros $inst
    }
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The tree builder takes the clock gates for macro sinks and balances the ungated registers' tree
# against the gates' clock pins, not against the registers behind them, with delay buffers ahead of
# the register tree. On the routed slice of record Slice sign-off 1 the ungated registers were
# clocked 30 ps (SS) after the gated ones, and the worst path (read index to read-back data) ran
# from the first kind to the second. The chain ahead of the register tree is therefore rebuilt
# here with the count and last size that bring the two groups' mean arrivals closest, averaged
# over the slow and fast corners.
proc group_means {} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set group ungated
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set group gated
            }
        }
        dict for {corner time} $corners {
            if {![dict exists $sums "$group $corner count"]} {
                dict set sums "$group $corner count" 0
                dict set sums "$group $corner sum" 0.0
            }
            dict incr sums "$group $corner count"
            dict set sums "$group $corner sum" [expr {[dict get $sums "$group $corner sum"] + $time * 1e12}]
        }
    }
    set means {}
    foreach group {gated ungated} {
        foreach corner {slow fast} {
            dict set means $group $corner [expr {[dict get $sums "$group $corner sum"] / [dict get $sums "$group $corner count"]}]
        }
    }
    return $means
}

set block [ord::get_db_block]
set regs_root ""
foreach iterm [[$block findNet core_clk_regs] getITerms] {
    if {[$iterm isOutputSignal]} {
        set regs_root [$iterm getInst]
    }
}
if {$regs_root eq ""} {
    error "clock: the tree builder left no driver on core_clk_regs"
}
set port_net [[$block findBTerm core_clk] getNet]
set chain {}
set net [[$regs_root findITerm A] getNet]
while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni {BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}} {
        error "clock: the register tree's root [$regs_root getName] is not reached from core_clk through buffers"
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
}
set chain_location [[$regs_root findITerm A] getBBox]
set chain_x [$chain_location xMin]
set chain_y [[$regs_root getBBox] yMin]

proc set_chain {count size} {
    upvar 1 chain chain block block port_net port_net regs_root regs_root chain_x chain_x chain_y chain_y
    foreach inst $chain {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && $out ne $port_net} {
            odb::dbNet_destroy $out
        }
    }
    set chain {}
    [$regs_root findITerm A] disconnect
    set net $port_net
    for {set i 0} {$i < $count} {incr i} {
        set master [[ord::get_db] findMaster [expr {$i == $count - 1 ? $size : "BUFx24_ASAP7_75t_L"}]]
        set inst [odb::dbInst_create $block $master "regs_delay_$i"]
        $inst setLocation [expr {$chain_x - ($count - $i) * [$master getWidth]}] $chain_y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "regs_delay_net_$i"]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend chain $inst
    }
    [$regs_root findITerm A] connect $net
}

set original [llength $chain]
set best {}
for {set count 0} {$count <= $original + 1} {incr count} {
    foreach size [expr {$count ? {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L} : {none}}] {
        set_chain $count $size
        estimate_parasitics -placement
        set means [group_means]
        set offset 0.0
        foreach corner {slow fast} {
            set offset [expr {$offset + ([dict get $means ungated $corner] - [dict get $means gated $corner]) / 2}]
        }
        puts [format "clock: %d delay buffers ahead of the register tree (last %s): ungated registers %.1f ps after gated (mean of SS and FF)" \
            $count $size $offset]
        if {![llength $best] || abs($offset) < abs([lindex $best 2])} {
            set best [list $count $size $offset]
        }
    }
}
lassign $best count size offset
set_chain $count $size
puts [format "clock: kept %d delay buffers (last %s), offset %.1f ps, where the tree builder had %d" $count $size $offset $original]

# register latencies of the bare tree
estimate_parasitics -placement
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set latencies [get_full_name [$pin instance]] [expr {[dict get $corners fast] * 1e12}]
}

proc fast_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk fast]} {
        return ""
    }
    return [expr {[dict get $arrivals core_clk fast] * 1e12}]
}

# buffer outputs of the ungated tree, by fast-corner arrival
sta::worst_slack_cmd max
set taps {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lappend nets [$output getNet]
        set arrival [fast_arrival [get_pins [$inst getName]/Y]]
        if {$arrival ne ""} {
            lappend taps [list [$output getNet] $arrival]
        }
    }
}

# Each SRAM clock pin goes on the tree net that puts it 25 ps (fast corner) ahead of the mean of the
# registers that launch into its inputs. The fakeram inputs need 55 ps of hold, so the early clock
# saves hold buffers, and the read cycle gains what the address path, which has setup slack, loses.
set sram_lead 25.0
set buffer_delay 15.0
set targets {}
set wanted {}
foreach inst $macros {
    set name [$inst getName]
    set launch {}
    foreach pin [get_fanin -flat -startpoints_only -to [get_pins $name/*_in*]] {
        set register [get_full_name [$pin instance]]
        if {[dict exists $latencies $register]} {
            lappend launch [dict get $latencies $register]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $sram_lead}]
    dict set targets $name $target
    dict set wanted $name [expr {$target - $buffer_delay}]
}

# A 256x64 clock pin loads 25 fF, so each macro gets its own buffer beside the pin.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set buffers {}
foreach inst $macros {
    set name [$inst getName]
    set pin [[$inst findITerm clk] getBBox]
    set macro [$inst getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {[$macro xMin] - [$buffer_master getWidth] - 500}]
    } else {
        set x [expr {[$macro xMax] + 500}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "$name.clock_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "$name.clock"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    dict set buffers $name $buffer
}

# The taps lie 15 to 20 ps apart, and the wire to the buffer adds a delay that the tap's own
# arrival does not show. Each round therefore moves every buffer to the tap that the last round
# called for and times four buffer sizes on it, and each macro keeps the pair nearest its target.
set sizes [lmap size {BUFx2 BUFx4 BUFx6f BUFx16f} {[ord::get_db] findMaster ${size}_ASAP7_75t_L}]
set best {}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $macros {
        set name [$inst getName]
        set input [[dict get $buffers $name] findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set aim [dict get $wanted $name]
        set ranked [lsort -real -index 1 [lmap tap $taps {list [lindex $tap 0] [expr {abs([lindex $tap 1] - $aim)}]}]]
        $input connect [lindex $ranked 0 0]
    }
    foreach size $sizes {
        foreach inst $macros {
            [dict get $buffers [$inst getName]] swapMaster $size
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        foreach inst $macros {
            set name [$inst getName]
            set arrival [fast_arrival [get_pins $name/clk]]
            set error [expr {$arrival - [dict get $targets $name]}]
            set net [[[dict get $buffers $name] findITerm A] getNet]
            if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 1]} {
                dict set best $name [list [list $net $size] [expr {abs($error)}] $arrival]
            }
            if {[$size getName] eq "BUFx6f_ASAP7_75t_L"} {
                dict set wanted $name [expr {[dict get $wanted $name] - $error}]
            }
        }
    }
}
foreach inst $macros {
    set name [$inst getName]
    lassign [dict get $best $name] pair error arrival
    lassign $pair net size
    set buffer [dict get $buffers $name]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer swapMaster $size
    puts [format "%s clock on %s by %s at %.1f ps, target %.1f ps (fast)" $name [$net getName] [$size getName] \
        $arrival [dict get $targets $name]]
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before the repair that the flow would otherwise run on the ideal clock.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

global_connect
