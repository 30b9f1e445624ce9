source $::env(COMMON_DIR)/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input "NULL"
        foreach name {CLK A} {
            if {[set input [$driver findITerm $name]] ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# top flops by clock domain
set domains [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        utl::error FLW 921 "scan: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}

# Chains of a domain take columns of equal flop count. Each chain runs north through the west half
# of its column and back south through the east half, row band by row band, so that both of its
# ends lie near the scan ports on the south edge. A chain never ends on the first stage of a
# synchronizer, whose output may be metastable and would leave the block on the scan port, so such
# a flop is moved away from the end.
set band [expr {4 * [[$db findMaster SDFHx1_ASAP7_75t_R] getHeight]}]
set limit 800
foreach {clock first chains} {core_clk 48 4 hclk 52 5} {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set column [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $column] / 2}]
        set members {}
        foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {1 -1} {
            set keyed {}
            foreach flop $part {
                lassign $flop inst x y
                set row [expr {$direction * ($y / $band)}]
                lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
            }
            lappend members {*}[lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
        }
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            if {![string match {*.stage1$_DFF*} [[lindex $members $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            utl::error FLW 922 "scan: chain [expr {$first + $chain}] holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        if {[llength $members] > $limit} {
            utl::error FLW 923 "scan: chain [expr {$first + $chain}] has [llength $members] flops, over $limit"
        }

        set port [expr {$first + $chain}]
        set input [$block findBTerm "scan_in\[$port\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$port"]
            $input connect $previous
        }
        foreach flop $members {
            set shift [$flop findITerm SI]
            $shift disconnect
            $shift connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # The chain's end drives its port through a buffer, in place of the netlist's constant. The
        # buffer stays at the chain's last flop, up to 230 um from the port on the south edge, and the
        # BUFx2 there drove scan_out[50] at 334.6 ps of slew, over the 320 ps limit (record Top
        # sign-off 4), so it is a BUFx4f.
        set output [$block findBTerm "scan_out\[$port\]"]
        set constant [$output getNet]
        $output disconnect
        remove_unread $constant
        set net [odb::dbNet_create $block "scan_out_chain_$port"]
        $output connect $net
        set last [lindex $members end]
        set vt [lindex [split [[$last getMaster] getName] _] end]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_$vt] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        utl::report "scan: chain $port ($clock) has [llength $members] flops, ending on [$last getName]"
    }
}

source $::env(COMMON_DIR)/spares.tcl
::spares::insert

global_connect
