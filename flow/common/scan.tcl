# Swap every plain flop for the scan flop of the same size and threshold voltage. The masters differ
# in their pins, so each flop is built again under its own name. Until the chains are stitched, a
# flop shifts its own output.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block "${name}_QN"]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect [dict get $nets QN]
        incr count
    }
    utl::report "scan: $count flops swapped to SDFH"
}

# Stitch the scan flops into chains of equal length by location: the flops are cut into bands by
# height, one band a chain, and each chain runs west to east. Flops that match a pattern in skip
# (the first stages of synchronizers) stay out of the chains.
proc stitch_scan_chains {chains skip} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern [$inst getName]]} {
                set skipped 1
            }
        }
        if {!$skipped} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set members [lsort -integer -index 1 [lrange $flops $first $last]]

        set input [$block findBTerm "scan_in\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $input connect $previous
        }
        foreach member $members {
            set flop [lindex $member 0]
            set shift [$flop findITerm SI]
            $shift disconnect
            $shift connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The chain's end drives its port through a buffer, in place of the constant of the netlist.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set constant [$port getNet]
        $port disconnect
        remove_unread $constant
        set output [odb::dbNet_create $block "scan_out_chain_$chain"]
        $port connect $output
        set last_flop [lindex $members end 0]
        set vt [lindex [split [[$last_flop getMaster] getName] _] end]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$last_flop getLocation]
        $buffer setPlacementStatus PLACED
        utl::report "scan: chain $chain has [llength $members] flops"
    }
}

# Remove a net that nothing reads any more, with the buffers and tie cells that fed only that net.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input "NULL"
        if {$driver ne "NULL"} {
            if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
                return
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}
