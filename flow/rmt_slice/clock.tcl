set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
        lappend macros $inst
    }
}

# register latencies of the bare tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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
