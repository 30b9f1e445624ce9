# The tree step puts each SRAM clock 25 ps (fast corner) ahead of the registers that launch into
# it, on estimated wires. After routing the registers' leaves came out about 30 ps later and the
# SRAM clocks, which tap the trunk close to their own buffer, barely moved, so the leads were 28.7
# to 60.6 ps (record Slice sign-off 2). The timing ECO therefore sets them again on the extracted
# wires: delay buffers go between each SRAM's clock buffer and its clock pin, and the count and the
# clock buffer's size are kept that bring the lead closest to 25 ps.
namespace eval sram_clock {
    variable lead 25.0
    variable window 5.0
    variable choices {}
}

if {[info commands ::clock_arrival::at_vertex] eq ""} {
    source /opt/signoff/sdc.tcl
}

# late arrival at the fast corner, as the SRAM hold report reads it
proc ::sram_clock::fast_arrival {pin} {
    set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    return [expr {[dict get $arrivals {core_clk fast rise}] * 1e12}]
}

proc ::sram_clock::macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# clock pins of the registers that launch into each SRAM
proc ::sram_clock::launch_pins {} {
    set pins {}
    foreach inst [macros] {
        set name [$inst getName]
        set launch {}
        foreach start [get_fanin -flat -startpoints_only -to [get_pins $name/*_in*]] {
            if {[get_property $start direction] eq "input" && [string match */CLK [get_full_name $start]]} {
                lappend launch $start
            }
        }
        dict set pins $name $launch
    }
    return $pins
}

# lead of each SRAM clock over the mean of its launching registers, ps at the fast corner
proc ::sram_clock::leads {launch} {
    sta::worst_slack_cmd max
    set leads {}
    dict for {name pins} $launch {
        set arrivals [lmap pin $pins {fast_arrival $pin}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set leads $name [expr {$mean - [fast_arrival [get_pins $name/clk]]}]
    }
    return $leads
}

proc ::sram_clock::report {label launch} {
    variable lead
    variable window
    set misses 0
    dict for {name value} [leads $launch] {
        set miss [expr {abs($value - $lead) > $window}]
        incr misses $miss
        puts [format "sram clock %s: %s lead %.1f ps%s" $label $name $value [expr {$miss ? ", outside $lead +/- $window" : ""}]]
    }
    return $misses
}

# delay buffers between the clock buffer and the pin, count and clock buffer size by trial
proc ::sram_clock::tune {launch} {
    variable lead
    set block [ord::get_db_block]
    set db [ord::get_db]
    set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
    set sizes [lmap size {BUFx2 BUFx4 BUFx6f BUFx16f} {$db findMaster ${size}_ASAP7_75t_L}]
    set changed 0
    foreach inst [macros] {
        set name [$inst getName]
        set pin [$inst findITerm clk]
        set clock_net [$pin getNet]
        set buffer [$block findInst "$name.clock_buffer"]
        if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne $clock_net} {
            error "sram clock: $name has no clock buffer of its own"
        }
        set current [dict get [leads [dict create $name [dict get $launch $name]]] $name]
        if {abs($current - $lead) <= $::sram_clock::window} {
            continue
        }
        set original [$buffer getMaster]

        # the chain stands beside the buffer, on the side away from the macro
        set step [$delay_master getWidth]
        set direction [expr {[lindex [$buffer getLocation] 0] < [[$inst getBBox] xMin] ? -1 : 1}]
        lassign [$buffer getLocation] x y
        set chain {}
        set nets {}
        for {set count 1} {$count <= 3} {incr count} {
            set delay [odb::dbInst_create $block $delay_master "$name.clock_delay_$count"]
            $delay setLocation [expr {$x + $direction * $count * $step}] $y
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block "$name.clock_delay_${count}_net"]
            $net setSigType CLOCK
            [$delay findITerm Y] connect $net
            lappend chain $delay
            lappend nets $net
        }

        # try every count and size, each chain wired from the clock net to the pin
        set best {}
        for {set count 0} {$count <= 3} {incr count} {
            $pin disconnect
            foreach delay $chain {
                if {[[$delay findITerm A] getNet] ne "NULL"} {
                    [$delay findITerm A] disconnect
                }
            }
            set driven $clock_net
            for {set index 0} {$index < $count} {incr index} {
                [[lindex $chain $index] findITerm A] connect $driven
                set driven [lindex $nets $index]
            }
            $pin connect $driven
            foreach size $sizes {
                $buffer swapMaster $size
                set value [dict get [leads [dict create $name [dict get $launch $name]]] $name]
                if {![llength $best] || abs($value - $lead) < abs([lindex $best 2] - $lead)} {
                    set best [list $count $size $value]
                }
            }
        }

        # keep the best, and remove the unused part of the chain
        lassign $best count size value
        $pin disconnect
        foreach delay $chain {
            if {[[$delay findITerm A] getNet] ne "NULL"} {
                [$delay findITerm A] disconnect
            }
        }
        set driven $clock_net
        for {set index 0} {$index < $count} {incr index} {
            [[lindex $chain $index] findITerm A] connect $driven
            set driven [lindex $nets $index]
        }
        $pin connect $driven
        for {set index $count} {$index < 3} {incr index} {
            odb::dbInst_destroy [lindex $chain $index]
            odb::dbNet_destroy [lindex $nets $index]
        }
        $buffer swapMaster $size
        if {$count > 0 || $size ne $original} {
            incr changed
            lappend ::sram_clock::choices [list $name $count [$size getName]]
        }
        puts [format "sram clock: %s by %s and %d delay buffers, lead %.1f ps (was %.1f ps)" $name [$size getName] \
            $count $value $current]
    }
    return $changed
}

# The trials change the database, and a session whose parasitics are set then stops the repair
# (EST-0104). So the choice is made in a session of its own on the extracted routed level, and
# the ECO session builds it before it sets any parasitics.
proc ::sram_clock::plan {spef} {
    set script $::env(OBJECTS_DIR)/eco_sram_clock.tcl
    set file [open $script w]
    puts $file {source $::env(SCRIPTS_DIR)/load.tcl}
    puts $file {load_design 5_route.odb 5_route.sdc}
    puts $file {set_propagated_clock [all_clocks]}
    puts $file {foreach corner {slow fast} { read_spef -corner $corner $::env(SRAM_CLOCK_SPEF) }}
    puts $file {source $::env(ECO_SRAM_CLOCK_TCL)}
    puts $file {set launch [::sram_clock::launch_pins]}
    puts $file {::sram_clock::report plan $launch}
    puts $file {::sram_clock::tune $launch}
    puts $file {set out [open $::env(SRAM_CLOCK_CHOICES) w]}
    puts $file {puts $out $::sram_clock::choices}
    puts $file {close $out}
    close $file
    set ::env(SRAM_CLOCK_SPEF) $spef
    set ::env(SRAM_CLOCK_CHOICES) $::env(OBJECTS_DIR)/eco_sram_clock.choices
    file delete $::env(SRAM_CLOCK_CHOICES)
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
    set file [open $::env(SRAM_CLOCK_CHOICES)]
    set choices [read $file]
    close $file
    return $choices
}

# delay buffers and clock buffer size of each choice, {name count master}
proc ::sram_clock::apply {choices} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
    foreach choice $choices {
        lassign $choice name count size
        set inst [$block findInst $name]
        set pin [$inst findITerm clk]
        set buffer [$block findInst "$name.clock_buffer"]
        if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne [$pin getNet]} {
            error "sram clock: $name has no clock buffer of its own"
        }
        $buffer swapMaster [$db findMaster $size]
        set step [$delay_master getWidth]
        set direction [expr {[lindex [$buffer getLocation] 0] < [[$inst getBBox] xMin] ? -1 : 1}]
        lassign [$buffer getLocation] x y
        set driven [$pin getNet]
        $pin disconnect
        for {set index 1} {$index <= $count} {incr index} {
            set delay [odb::dbInst_create $block $delay_master "$name.clock_delay_$index"]
            $delay setLocation [expr {$x + $direction * $index * $step}] $y
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block "$name.clock_delay_${index}_net"]
            $net setSigType CLOCK
            [$delay findITerm A] connect $driven
            [$delay findITerm Y] connect $net
            set driven $net
        }
        $pin connect $driven
        puts "sram clock: $name built with $size and $count delay buffers"
    }
    return [llength $choices]
}
