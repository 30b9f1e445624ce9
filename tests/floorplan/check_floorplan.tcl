set failures 0
proc check {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL $message"
        incr failures
    }
}

# settings of the flow
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        return ""
    }
    return [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization: cells, taps and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100 * $used / $core_area}]
puts [format "utilization %.1f%%, core %.2f x %.2f um" $utilization [um [$core dx]] [um [$core dy]]]
check {[setting UTILIZATION] == 0.54} "the floorplan is sized for [setting UTILIZATION], not 0.54"
# The core is sized for 54% once the clock tree, hold repair and spares have grown the cells by CELL_GROWTH over the
# synthesized area, so a placed slice reads a few points less. Routed, it must read 54% within a point.
if {[info exists ::env(CHECK_ROUTED)]} {
    check {$utilization >= 53.0 && $utilization <= 55.0} [format "utilization %.1f%% lies outside 53%% to 55%%" $utilization]
} else {
    check {$utilization >= 48.0 && $utilization <= 56.0} [format "utilization %.1f%% lies outside 48%% to 56%% before the clock tree" $utilization]
}

# macros: three facing pairs flush with the north edge, pins toward their shared channel
proc named {pattern} {
    global macros
    set found {}
    foreach macro $macros {
        if {[string match $pattern [$macro getName]]} {
            lappend found [list [$macro getName] $macro]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set subinterface [named [setting SUBINTERFACE_MACROS]]
set router_mac [named [setting ROUTER_MAC_MACROS]]
set default_table {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram7_64x28"} {
        lappend default_table $macro
    }
}
check {[llength $subinterface] == 4 && [llength $router_mac] == 2 && [llength $default_table] == 1} \
    "macros: [llength $subinterface] subinterface, [llength $router_mac] router-MAC and [llength $default_table] default found"

set channel [setting PIN_CHANNEL]
check {$channel >= 14.0} "pin channel $channel um is narrower than 14 um"
set previous_east ""
foreach {west east} [concat $subinterface $router_mac] {
    if {$west eq "" || $east eq ""} {
        break
    }
    check {[$west getOrient] eq "MY"} "[$west getName] is [$west getOrient], not MY"
    check {[$east getOrient] eq "R0"} "[$east getName] is [$east getOrient], not R0"
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    check {abs($gap - $channel) < 0.01} [format "channel of %s is %.2f um, not %.2f" [$west getName] $gap $channel]
    if {$previous_east ne ""} {
        check {[[$previous_east getBBox] xMax] <= [[$west getBBox] xMin]} "[$west getName] is not east of [$previous_east getName]"
    }
    set previous_east $east
}
foreach macro $macros {
    check {[$macro getPlacementStatus] in {FIRM LOCKED}} "[$macro getName] is not fixed"
    check {[um [expr {[$core yMax] - [[$macro getBBox] yMax]}]] < 0.05} "[$macro getName] is not flush with the north edge"
}
if {[llength $default_table] == 1 && [llength $subinterface] > 0} {
    set table [lindex $default_table 0]
    check {[$table getOrient] eq "R0"} "[$table getName] is [$table getOrient], not R0"
    check {[[$table getBBox] xMax] == [[[lindex $subinterface 0] getBBox] xMin]} "[$table getName] does not stand beside the subinterface pairs"
}

# keep-outs: no row under a macro or its halo, and taps in every pin channel
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] \
                && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            check 0 "row [$row getName] runs within the halo of [$macro getName]"
            break
        }
    }
}
foreach {west east} [concat $subinterface $router_mac] {
    if {$west eq "" || $east eq ""} {
        break
    }
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set taps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            lassign [$inst getLocation] x y
            if {$x > $left && $x < $right && $y > [[$west getBBox] yMin]} {
                incr taps
            }
        }
    }
    check {$taps > 0} "the pin channel of [$west getName] has no tap cells"
}

# pins: each group on its edge and layer
proc edge_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        return [list west $layer]
    } elseif {[$box xMax] == [$die xMax]} {
        return [list east $layer]
    } elseif {[$box yMin] == [$die yMin]} {
        return [list south $layer]
    } elseif {[$box yMax] == [$die yMax]} {
        return [list north $layer]
    }
    return [list inside $layer]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        check 0 "pin $name is not placed"
        continue
    }
    lassign [edge_of $bterm] edge layer
    if {[string match in_* $name]} {
        set wanted {west M4}
    } elseif {[string match out_* $name]} {
        set wanted {east M4}
    } else {
        set wanted {south M5}
    }
    check {[list $edge $layer] eq $wanted} "pin $name is on the $edge edge on $layer, not [join $wanted { on }]"
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
check {abs($offset) < 1.0} [format "core_clk is %.2f um from the middle of its edge" $offset]

# routing layers: nothing above M6, and the flow routes no higher
check {[setting MAX_ROUTING_LAYER] eq "M6"} "the flow routes up to [setting MAX_ROUTING_LAYER], not M6"
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            check {[$layer getRoutingLevel] <= $top_level} "pin [$bterm getName] is on [$layer getName]"
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                check 0 "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}

# scan chains: traced from each scan_in to its scan_out, at most 800 flops, every scan flop on a chain.
# Between two flops the trace follows up to 64 buffers and inverters: hold repair strings them on the
# shift hops, nine in a row ahead of u_command.cmd_index_q[6] on the routed slice of record Make
# signoff 4, where a bound of 8 stopped chain 0 after 359 flops.
proc successor {net chain {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            return end
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth < 64} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set found [successor [$output getNet] $chain [expr {$depth + 1}]]
                        if {$found ne ""} {
                            return $found
                        }
                    }
                }
            }
        }
    }
    return ""
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set flops [$inst getName] 0
    }
}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set next [successor $net $chain]
    while {$next ne "" && $next ne "end" && $length <= [dict size $flops]} {
        dict set flops [$next getName] 1
        incr length
        set next [successor [[$next findITerm QN] getNet] $chain]
    }
    check {$next eq "end"} "chain $chain does not reach scan_out\[$chain\]"
    check {$length > 0 && $length <= 800} "chain $chain holds $length flops"
    puts "chain $chain: $length flops"
    incr chains
}
check {$chains == 6} "$chains scan chains, not 6"
set unchained [llength [lsearch -all [dict values $flops] 0]]
check {$unchained == 0} "$unchained scan flops are on no chain"

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: clean"
