# leaves of the hclk gated tree, far spare flops and far registers of the hclk register tree
source $::env(BLOCK_DIR)/bus_clock.tcl
source $::env(BLOCK_DIR)/spare_clock.tcl
source $::env(BLOCK_DIR)/register_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set root [[$block findBTerm core_clk] getNet]

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rmt_slice"} {
        lappend names [$inst getName]
    }
}
set slices [lmap name [lsort -dictionary $names] {$block findInst $name}]

# latencies of the bare tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# core_clk arrival at a pin, {corner ps}, midway between early and late
proc core_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict map {corner seconds} [dict get $arrivals core_clk] {expr {$seconds * 1e12}}]
}

# {register {corner ps}} for every core_clk register of the top
proc register_latencies {} {
    set found {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
    }
    return $found
}

# mean latency of the named registers, {corner ps}
proc mean_latency {latencies names} {
    set sums {}
    set count 0
    foreach name $names {
        if {![dict exists $latencies $name]} {
            continue
        }
        dict for {corner ps} [dict get $latencies $name] {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $ps}]
        }
        incr count
    }
    return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# The slice's own insertion delay, read from its timing views, is taken midway between the
# earliest and the latest clock tree path of its registers.
set insertion {}
foreach corner {slow fast} {
    set file [open $::env(SLICE_VIEWS)/rmt_slice_$corner.lib]
    set text [read $file]
    close $file
    regexp -indices {pin\s*\(\s*"?core_clk"?\s*\)} $text clock_pin
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set start [string first $type $text [lindex $clock_pin 0]]
        regexp -start $start {values\s*\(\s*"([-0-9.eE]+)"} $text -> value
        lappend paths $value
    }
    dict set insertion $corner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# registers reached from a net through combinational cells, towards the drivers or the loads
proc reach {net towards} {
    set registers {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {![string match scan_* [$bterm getName]] && ![string match test_* [$bterm getName]]} {
                lappend registers @port
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {($towards eq "drivers" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]) || [$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                lappend registers [$inst getName]
                continue
            }
            foreach other [$inst getITerms] {
                if {($towards eq "drivers" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return $registers
}

# top registers that exchange data with each slice
set latencies [register_latencies]
set partners {}
foreach slice $slices {
    set name [$slice getName]
    set registers {}
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "core_clk"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend registers {*}[reach $net drivers]
        } elseif {[$iterm isOutputSignal]} {
            lappend registers {*}[reach $net loads]
        }
    }
    set clocked {}
    foreach register [lsort -unique $registers] {
        if {[dict exists $latencies $register]} {
            lappend clocked $register
        }
    }
    set ports [llength [lsearch -all -exact $registers @port]]
    if {![llength $clocked] && !$ports} {
        utl::error FLW 931 "clock: no core_clk register or port of the top exchanges data with $name"
    }
    dict set partners $name [list $clocked $ports]
}

# A clock buffer at x y (um), its input on net and its output on a new net. The net must not
# take the buffer's name: a SPEF node of such a net reads as a pin of the buffer, and the ECO
# stage's timing then lost the parasitics of every trunk and pad net (record Top ECO parasitics).
proc clock_buffer {master name net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# The slice clock pins are fed from the port by a trunk of their own: a buffer beside the port,
# one in the strip below the pins, and from there a chain through the channels to the north and
# to the south with a node beside each pin. Each pin has its own driver in the channel beside it,
# with any padding buffers ahead of it.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set channel_middle [expr {$::env(SLICE_CHANNEL) / 2.0}]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set sides {north {} south {}}
foreach slice $slices {
    set pin [[$slice findITerm core_clk] getBBox]
    set box [$slice getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
        set channel [expr {[$box yMin] / double($dbu) - $channel_middle}]
    } else {
        set channel [expr {[$box yMax] / double($dbu) + $channel_middle}]
    }
    dict set places [$slice getName] [list $x $channel]
    dict lappend sides [expr {$y > $port_y ? "north" : "south"}] [list [expr {abs($y - $port_y)}] $slice]
}
set trunk_x [expr {[lindex [dict get $places [[lindex $slices 0] getName]] 0] + 2.0}]

set head [clock_buffer $trunk_master slice_clock_head $root [expr {$port_x + 1.0}] $port_y]
set centre [clock_buffer $trunk_master slice_clock_centre [output_net $head] $trunk_x $port_y]
set nodes {}
dict for {side members} $sides {
    set previous $centre
    foreach member [lsort -real -index 0 $members] {
        set name [[lindex $member 1] getName]
        set previous [clock_buffer $trunk_master ${name}_clock_node [output_net $previous] $trunk_x [lindex [dict get $places $name] 1]]
        dict set nodes $name $previous
    }
}

set drivers {}
foreach slice $slices {
    set name [$slice getName]
    lassign [dict get $places $name] x y
    set driver [clock_buffer $pad_master ${name}_clock_driver [output_net [dict get $nodes $name]] [expr {$x - 1.0}] $y]
    set output [output_net $driver]
    [$slice findITerm core_clk] connect $output
    dict set drivers $name $driver
}

# padding buffers between the node of a slice and its driver, count of them
proc set_padding {name count} {
    upvar 1 nodes nodes drivers drivers places places pad_master pad_master
    set block [ord::get_db_block]
    set input [[dict get $drivers $name] findITerm A]
    $input disconnect
    set index 1
    while {[set pad [$block findInst ${name}_clock_pad$index]] ne "NULL"} {
        set net [output_net $pad]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        incr index
    }
    set net [output_net [dict get $nodes $name]]
    lassign [dict get $places $name] x y
    for {set index 1} {$index <= $count} {incr index} {
        set net [output_net [clock_buffer $pad_master ${name}_clock_pad$index $net [expr {$x - 1.0 - $index}] $y]]
    }
    $input connect $net
}

# arrival at every slice pin, {slice {corner ps}}
proc slice_arrivals {slices} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    foreach slice $slices {
        set name [$slice getName]
        dict set found $name [core_arrival [get_pins $name/core_clk]]
    }
    return $found
}

# The arrival that each slice pin needs: its partners' mean, less the slice's insertion. A slice pin
# wired to a port of the top (the header stream) counts as one partner at the mean of all the top's
# registers, since the port budgets count from there: with register partners alone, the slices were
# clocked about 50 ps before that mean and the header inputs missed setup by 28 ps at global route
# (record Top clock tree and global route 1).
proc slice_targets {partners insertion} {
    set latencies [register_latencies]
    set everyone [mean_latency $latencies [dict keys $latencies]]
    set found {}
    dict for {name partner} $partners {
        lassign $partner registers ports
        set count [llength $registers]
        if {$count} {
            set mean [mean_latency $latencies $registers]
        } else {
            set mean $everyone
        }
        set mean [dict map {corner ps} $mean {
            expr {($ps * $count + [dict get $everyone $corner] * $ports) / ($count + $ports)}
        }]
        dict set found $name [dict map {corner ps} $mean {expr {$ps - [dict get $insertion $corner]}}]
    }
    return $found
}

# largest amount by which a pin is later than its target, {corner ps}
proc lateness {arrivals targets} {
    set worst {}
    dict for {name corners} $arrivals {
        dict for {corner ps} $corners {
            set late [expr {$ps - [dict get $targets $name $corner]}]
            if {![dict exists $worst $corner] || $late > [dict get $worst $corner]} {
                dict set worst $corner $late
            }
        }
    }
    return $worst
}

set arrivals [slice_arrivals $slices]
set targets [slice_targets $partners $insertion]
set late [lateness $arrivals $targets]
utl::report "clock: slice insertion [dict map {corner ps} $insertion {format %.1f $ps}] ps, pins later than their targets by [dict map {corner ps} $late {format %.1f $ps}] ps"

# Where the trunk cannot reach a slice pin early enough, the top's own tree is delayed at its root
# by a chain of buffers until every pin can be reached at both corners. Padding then brings each
# pin to its target. The chain's length is taken from what its second buffer adds. The first also
# takes over the port's long wire and adds little: a length taken from it gave 21 buffers on the
# top of Make signoff 2, which left the slice pins 213 ps ahead of their targets at SS before
# padding, and 129 buffers on a later placement.
set margin 5.0
set loads {}
foreach iterm [$root getITerms] {
    if {[$iterm getInst] ne $head && [$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
lassign [[[lindex $loads 0] getInst] getLocation] anchor_x anchor_y
proc delay_root {count} {
    upvar 1 root root loads loads anchor_x anchor_x anchor_y anchor_y trunk_master trunk_master dbu dbu
    set block [ord::get_db_block]
    set net $root
    for {set stage 1} {$stage <= $count} {incr stage} {
        set delay [$block findInst core_clk_delay$stage]
        if {$delay eq "NULL"} {
            set delay [clock_buffer $trunk_master core_clk_delay$stage $net \
                [expr {double($anchor_x) / $dbu - 2.0 * $stage}] [expr {double($anchor_y) / $dbu}]]
        }
        set net [output_net $delay]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }

    # buffers beyond the chain's end, left from a longer trial
    set stage [expr {$count + 1}]
    while {[set delay [$block findInst core_clk_delay$stage]] ne "NULL"} {
        set output [output_net $delay]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr stage
    }
}
set stages 0
if {[tcl::mathfunc::max {*}[dict values $late]] > -$margin} {
    set trials {}
    foreach count {1 2} {
        delay_root $count
        set arrivals [slice_arrivals $slices]
        set targets [slice_targets $partners $insertion]
        dict set trials $count [lateness $arrivals $targets]
    }
    set stages 1
    dict for {corner ps} [dict get $trials 1] {
        set step [expr {$ps - [dict get $trials 2 $corner]}]
        if {$step <= 0} {
            utl::error FLW 934 "clock: a second root buffer did not delay the registers ($corner, [format %.1f $step] ps)"
        }
        set stages [expr {max($stages, 1 + int(ceil(($ps + $margin) / $step)))}]
    }
    delay_root $stages
    set arrivals [slice_arrivals $slices]
    set targets [slice_targets $partners $insertion]
    set late [lateness $arrivals $targets]
}
utl::report "clock: root delay of $stages buffers, pins later than their targets by [dict map {corner ps} $late {format %.1f $ps}] ps"

# padding, first from the delay of two buffers and then corrected twice by the residual error
proc worst_error {arrival target} {
    set worst 0.0
    dict for {corner ps} $arrival {
        set worst [expr {max($worst, abs($ps - [dict get $target $corner]))}]
    }
    return $worst
}
set bare $arrivals
foreach slice $slices {
    set_padding [$slice getName] 2
}
set padded [slice_arrivals $slices]
set counts {}
foreach slice $slices {
    set name [$slice getName]
    set best 0
    set best_error 1e9
    for {set count 0} {$count <= 12} {incr count} {
        set estimate [dict map {corner ps} [dict get $bare $name] {
            expr {$ps + $count * ([dict get $padded $name $corner] - $ps) / 2.0}
        }]
        set error [worst_error $estimate [dict get $targets $name]]
        if {$error < $best_error} {
            set best $count
            set best_error $error
        }
    }
    dict set counts $name $best
    set_padding $name $best
}
set results {}
for {set round 0} {$round < 3} {incr round} {
    set arrivals [slice_arrivals $slices]
    foreach slice $slices {
        set name [$slice getName]
        set count [dict get $counts $name]
        set error [worst_error [dict get $arrivals $name] [dict get $targets $name]]
        if {![dict exists $results $name] || $error < [lindex [dict get $results $name] 1]} {
            dict set results $name [list $count $error [dict get $arrivals $name]]
        }
        set signed [expr {[dict get $arrivals $name fast] - [dict get $targets $name fast]}]
        set step [expr {([dict get $padded $name fast] - [dict get $bare $name fast]) / 2.0}]
        if {$round < 2 && abs($signed) > $step / 2.0} {
            set count [expr {max(0, $count + ($signed > 0 ? -1 : 1))}]
            dict set counts $name $count
            set_padding $name $count
        }
    }
}
foreach slice $slices {
    set name [$slice getName]
    lassign [dict get $results $name] count error arrival
    if {$count != [dict get $counts $name]} {
        set_padding $name $count
    }
    set target [dict get $targets $name]
    utl::report [format "clock: %s pin at %.1f ps (slow) and %.1f ps (fast), target %.1f and %.1f, %d padding buffers, %d partner registers, %d pins to ports" \
        $name [dict get $arrival slow] [dict get $arrival fast] [dict get $target slow] [dict get $target fast] $count \
        [llength [lindex [dict get $partners $name] 0]] [lindex [dict get $partners $name] 1]]
}

# The first and the last flop of each core_clk chain take a scan input or drive a scan output, so they
# are port registers, and their leaves decide the skew at the port registers. Stitching puts the chain's
# ends by location alone: the top's first sign-offs found an end 66 ps later than the port registers'
# mean, on a counter's leaf. Ends chosen by latency alone among each chain's first and last 64 flops then
# sat behind command clock gates, whose arrival this stage's estimate does not foretell (the gates hang on
# the gate tree, whose wire repair gives slices 6 and 7's gates long-wire buffers): the routed top of
# record Make signoff 12 read the port registers' skew at 49.5 ps at SS (g_slice[6].u_buffer.cmd_data[45],
# end of chain 48) and 48.0 ps at FF (g_slice[7].u_buffer.cmd_index[7], start of chain 48), at most
# 47.2 ps. Chain 48 holds only command registers of slices 6 and 7, all gated, and reset registers more
# than 77 ps from the tree's mean (first starts of record Make signoff 13).
#
# So an end stays where it is only when it is a flop on a leaf of the register tree, with no clock gate
# ahead of it, within chain_end_tolerance of the tree's mean. Otherwise it trades places with the nearest
# such flop in the middle of any of the top's core_clk chains: the two flops swap their scan input and scan
# output connections, so every chain keeps its length, and with it its polarity (each flop inverts). The
# scan-output buffer of a chain's end moves beside its new last flop. Where no flop is within the
# tolerance, the closest to the mean is taken and the log warns (FLW 936).
set ::chain_end_tolerance 5.0

# the flop whose scan input a flop's output drives directly, or ""
proc next_flop {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the flop whose output drives a flop's scan input directly, or ""
proc previous_flop {flop} {
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"
            || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [$driver getInst]
}

# whether a flop's clock comes through a clock gate (its clock net is driven by one)
proc gated {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

# a flop's latency error against the mean, in ps, or 1e9 where it has none
proc end_error {flop latencies mean} {
    set name [$flop getName]
    if {![dict exists $latencies $name]} {
        return 1e9
    }
    return [worst_error [dict get $latencies $name] $mean]
}

# whether a flop may stand at a chain's end: no synchronizer's first stage, a latency known, no gate ahead
proc end_candidate {flop latencies} {
    set name [$flop getName]
    return [expr {![string match {*.stage1$_DFF*} $name] && [dict exists $latencies $name] && ![gated $flop]}]
}

# the flop to trade places with an end flop: a candidate with flops directly before and after it (so in a
# chain's middle), not next to the end flop, within the tolerance and nearest to it, else the closest to the
# mean; {} where there is none
proc swap_partner {end latencies mean} {
    set block [ord::get_db_block]
    lassign [$end getLocation] end_x end_y
    set near ""
    set near_distance 1e18
    set close ""
    set close_error 1e9
    dict for {name corners} $latencies {
        set flop [$block findInst $name]
        if {$flop eq $end || ![string match SDFH* [[$flop getMaster] getName]] || ![end_candidate $flop $latencies]} {
            continue
        }
        set before [previous_flop $flop]
        set after [next_flop $flop]
        if {$before eq "" || $after eq "" || $before eq $end || $after eq $end} {
            continue
        }
        set error [worst_error $corners $mean]
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$error <= $::chain_end_tolerance && $distance < $near_distance} {
            set near $flop
            set near_distance $distance
        }
        if {$error < $close_error} {
            set close $flop
            set close_error $error
        }
    }
    if {$near ne ""} {
        return $near
    }
    if {$close ne ""} {
        utl::warn FLW 936 [format "clock: no register-tree flop within %.1f ps of the mean to end a chain on; %s at %.1f ps taken" \
            $::chain_end_tolerance [$close getName] $close_error]
    }
    return $close
}

# Two flops trade places in the chains: each takes the other's scan input net, and the scan input (or the
# scan-output buffer) that each one drove is driven by the other. load_* is the pin that the flop's output
# drives in its chain.
proc swap_flops {a load_a b load_b} {
    set in_a [[$a findITerm SI] getNet]
    set in_b [[$b findITerm SI] getNet]
    set out_a [[$a findITerm QN] getNet]
    set out_b [[$b findITerm QN] getNet]
    foreach iterm [list [$a findITerm SI] [$b findITerm SI] $load_a $load_b] {
        $iterm disconnect
    }
    [$a findITerm SI] connect $in_b
    [$b findITerm SI] connect $in_a
    $load_a connect $out_b
    $load_b connect $out_a
}

proc fix_chain_end {port latencies mean} {
    set block [ord::get_db_block]
    set buffer [$block findInst scan_out_buffer_$port]
    if {$buffer eq "NULL"} {
        utl::error FLW 931 "clock: no scan_out_buffer_$port"
    }
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    set last [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$last eq "" || ![string match SDFH* [[$last getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
        utl::error FLW 932 "clock: chain $port does not end on a scan flop"
    }
    set last_error [end_error $last $latencies $mean]
    if {[end_candidate $last $latencies] && $last_error <= $::chain_end_tolerance} {
        utl::report [format "clock: chain %d ends on %s, %.1f ps from the mean" $port [$last getName] $last_error]
        return
    }
    set partner [swap_partner $last $latencies $mean]
    if {$partner eq ""} {
        utl::error FLW 933 "clock: no flop to end chain $port on"
    }
    swap_flops $last [$buffer findITerm A] $partner [[next_flop $partner] findITerm SI]
    $buffer setLocation {*}[$partner getLocation]
    utl::report [format "clock: chain %d now ends on %s, %.1f ps from the mean, in place of %s at %.1f ps, which takes its place" \
        $port [$partner getName] [end_error $partner $latencies $mean] [$last getName] $last_error]
}

proc fix_chain_start {port latencies mean} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    # through the buffers that the placement's repair put after the port, if any
    set first ""
    for {set hops 0} {$first eq "" && $net ne "NULL" && $hops < 8} {incr hops} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set iterm [lindex $loads 0]
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
            set first [$iterm getInst]
        } elseif {[string match BUF* [$master getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        } else {
            break
        }
    }
    if {$first eq ""} {
        utl::error FLW 934 "clock: chain $port does not begin on a scan flop"
    }
    set first_error [end_error $first $latencies $mean]
    if {[end_candidate $first $latencies] && $first_error <= $::chain_end_tolerance} {
        utl::report [format "clock: chain %d begins on %s, %.1f ps from the mean" $port [$first getName] $first_error]
        return
    }
    set following [next_flop $first]
    if {$following eq ""} {
        utl::error FLW 935 "clock: no flop follows [$first getName], the start of chain $port, directly"
    }
    set partner [swap_partner $first $latencies $mean]
    if {$partner eq ""} {
        utl::error FLW 933 "clock: no flop to begin chain $port on"
    }
    swap_flops $first [$following findITerm SI] $partner [[next_flop $partner] findITerm SI]
    utl::report [format "clock: chain %d now begins on %s, %.1f ps from the mean, in place of %s at %.1f ps, which takes its place" \
        $port [$partner getName] [end_error $partner $latencies $mean] [$first getName] $first_error]
}

set latencies [register_latencies]
set flops {}
foreach name [dict keys $latencies] {
    if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
        lappend flops $name
    }
}
set tree_mean [mean_latency $latencies $flops]
foreach port {48 49 50 51} {
    fix_chain_end $port $latencies $tree_mean
    fix_chain_start $port $latencies $tree_mean
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before the repair that the flow would otherwise run on the ideal clock.
read_sdc $::env(FLOW_SDC)

# Hold into the slices is repaired with 30 ps more margin than elsewhere, as an uncertainty on the
# slice clock pins that the stage's constraints carry on to global route and the ECO. The slice's
# timing view holds each input's hold check as one figure, taken at an ideal clock edge and input
# slew, and the flat timing of the top of record Top sign-off 4 read u_slice2/in_header[189] at
# -14.9 ps in func FF where the top's own timing read +10.4 ps: 15 ps later capture inside the slice
# and a 10 ps earlier launch reference. Pin uncertainty takes the place of the clock's, so setup
# keeps the clock's 28 ps. On that top 512 of the 2,602 timed slice inputs had less than 30 ps of hold.
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == rmt_slice" *] -filter "lib_pin_name == core_clk"]
set_clock_uncertainty -setup 28 $slice_clock_pins
set_clock_uncertainty -hold [expr {8 + 30}] $slice_clock_pins

# scan_en is constant in both sign-off modes, so its own transitions are timed in neither. The flow
# leaves it free only for the hold repair of the shift paths, which start at the flops. Left timed,
# its paths into the hclk registers held the repair at about -670 ps.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement

global_connect
