# Every cell keeps its place and master: the patch of eco/a1_patch.py is built from spare cells alone.
read_db $::env(A1_START_ODB)
source $::env(A1_PATCH)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[$block getName] ne $a1_level} {
    error "a1 eco: the patch is for $a1_level, the database holds [$block getName]"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set source [driver $net]
    return [expr {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

# the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return unknown
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {names} {
    global block
    set sum_x 0
    set sum_y 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "a1 eco: no cell $name"
        }
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# The patch's cells sit near the logic that it changes, or near the loads that a gate is given.
set origin [centroid $a1_anchors]
utl::report [format "a1 eco: change %d of %s, centred at (%.2f, %.2f) um" $a1_change $a1_level \
    [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]

# free spare cells by kind: every input tied low and the output unloaded
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_.+_(flop|nand2|nor2|inv|aoi22|oai22)_\d+$} $name]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set free 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![tied $net]} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    if {[string match SDFH* $kind]} {
        set kind "FLOP [clock_port [[$inst findITerm CLK] getNet]]"
    }
    dict lappend spares $kind [list [center $inst] $inst]
}

# the free spare of a kind nearest to a point, where INV takes either size and a size named takes only that size
proc take_spare {kind point} {
    global spares
    if {[string match FLOP* $kind]} {
        set masters [list $kind]
    } else {
        set masters [dict get {INV {INVx1 INVx2} INVx2 INVx2 NAND2 NAND2x1 NOR2 NOR2x1 AOI22 AOI22x1 OAI22 OAI22x1} $kind]
    }
    set best {}
    foreach master $masters {
        if {![dict exists $spares $master]} {
            continue
        }
        set index 0
        foreach entry [dict get $spares $master] {
            set gap [distance [lindex $entry 0] $point]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $master $index]
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "a1 eco: no free spare of kind $kind"
    }
    lassign $best gap master index
    set inst [lindex [dict get $spares $master] $index 1]
    dict set spares $master [lreplace [dict get $spares $master] $index $index]
    return $inst
}

# Gates with no loads named stay together, beside the first spare that one of them takes.
proc place_of {names} {
    global origin
    return [expr {[llength $names] ? [centroid $names] : $origin}]
}

# Each tap takes the copy of its signal, among the nets of one buffer tree, that is nearest to the
# patch, with every pin counted as 2 um, since a tapped net is routed again whole.
set chosen {}
dict for {symbol candidates} $a1_taps {
    set best {}
    foreach name $candidates {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "a1 eco: no net $name for $symbol"
        }
        set near {}
        foreach iterm [$net getITerms] {
            lappend near [distance [center [$iterm getInst]] $origin]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend near [distance [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $origin]
        }
        set cost [expr {[tcl::mathfunc::min {*}$near] + 2 * $dbu * [llength $near]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    dict set chosen $symbol [lindex $best 1]
}

set changed {}
proc net_of {symbol} {
    global block chosen
    if {[dict exists $chosen $symbol]} {
        return [dict get $chosen $symbol]
    }
    set net [$block findNet a1_$symbol]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block a1_$symbol]
    }
    return $net
}

# Spare cells are dont_touch, which also stops a change of their connections.
proc rewire {iterm symbol} {
    global changed
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    set net [net_of $symbol]
    $iterm connect $net
    $inst setDoNotTouch $touch
    dict set changed [$net getName] 1
}

# moved pins, then the spare gates and flops
foreach move $a1_moves {
    lassign $move name pin symbol
    set iterm [[$block findInst $name] findITerm $pin]
    rewire $iterm $symbol
    utl::report "a1 eco: $name/$pin moved to [[net_of $symbol] getName]"
}
# gates of a named size take their spares first
set used {}
foreach gate [concat [lsearch -all -inline -regexp $a1_gates {^INVx2 }] [lsearch -all -inline -regexp -not $a1_gates {^INVx2 }]] {
    lassign $gate kind inputs output near
    set inst [take_spare $kind [place_of $near]]
    if {![llength $near]} {
        set origin [center $inst]
    }
    foreach {pin symbol} $inputs {
        rewire [$inst findITerm $pin] $symbol
    }
    rewire [$inst findITerm Y] $output
    lappend used [$inst getName]
    utl::report "a1 eco: [$inst getName] ([[$inst getMaster] getName]) drives [[net_of $output] getName] from\
        [join [lmap {pin symbol} $inputs {string cat $pin = [[net_of $symbol] getName]}] {, }]"
}
foreach flop $a1_flops {
    lassign $flop clock pins
    set inst [take_spare "FLOP $clock" $origin]
    foreach {pin symbol} $pins {
        rewire [$inst findITerm $pin] $symbol
    }
    lappend used [$inst getName]
    utl::report "a1 eco: [$inst getName] on $clock takes\
        [join [lmap {pin symbol} $pins {string cat $pin = [[net_of $symbol] getName]}] {, }]"
}
utl::report "a1 eco: change $a1_change takes [llength $used] spare cells, [dict size $changed] nets change"

# wires of the changed nets from the router's DEF, encoded as the DEF reader does
proc copy_wires {path allowed} {
    global block
    set tech [ord::get_db_tech]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "a1 eco: no NETS section in $path"
    }
    set copied 0
    set section [string range $text $start $end]
    set position 0
    while {[regexp -start $position -indices -line {^    - (\S+)} $section match name_range]} {
        set name [string range $section {*}$name_range]
        set stop [string first ";\n" $section [lindex $match 1]]
        set body [string range $section [lindex $match 1] $stop]
        set position [expr {$stop + 1}]
        set routed [string first "+ ROUTED" $body]
        if {$routed < 0} {
            continue
        }
        if {$name ni $allowed} {
            error "a1 eco: the router's DEF holds wires of net $name, which it was not given"
        }
        set net [$block findNet $name]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} [string range $body [expr {$routed + 8}] end]]]
        set index 0
        set previous {0 0}
        set count [llength $tokens]
        set first 1
        while {$index < $count} {
            set token [lindex $tokens $index]
            if {$token eq "NEW" || $first} {
                if {$token eq "NEW"} {
                    incr index
                }
                set first 0
                set layer [$tech findLayer [lindex $tokens $index]]
                if {$layer eq "NULL"} {
                    error "a1 eco: net $name: unknown layer [lindex $tokens $index]"
                }
                $encoder newPath $layer ROUTED
                incr index
            } elseif {$token eq "("} {
                set values {}
                incr index
                while {[lindex $tokens $index] ne ")"} {
                    lappend values [lindex $tokens $index]
                    incr index
                }
                incr index
                set x [expr {[lindex $values 0] eq "*" ? [lindex $previous 0] : [lindex $values 0]}]
                set y [expr {[lindex $values 1] eq "*" ? [lindex $previous 1] : [lindex $values 1]}]
                set previous [list $x $y]
                if {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    $encoder addPoint $x $y
                }
            } elseif {$token eq "RECT"} {
                $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
                incr index 7
            } elseif {$token eq ";"} {
                break
            } else {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $token]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    error "a1 eco: net $name: cannot read '$token' in its routing"
                }
                incr index
            }
        }
        $encoder end
        incr copied
    }
    return $copied
}

# violations of the detailed router's own rules over the changed nets' wires that touch a changed net
proc violations {report} {
    global block changed dbu
    set box {}
    set path [odb::new_dbWirePath]
    set item [odb::new_dbWirePathShape]
    foreach name [dict keys $changed] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set iterator [odb::new_dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $item]} {
                set shape [$item cget -shape]
                set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {$box eq ""} {
                    set box $corners
                } else {
                    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                        [expr {min([lindex $box 1], [lindex $corners 1])}] [expr {max([lindex $box 2], [lindex $corners 2])}] \
                        [expr {max([lindex $box 3], [lindex $corners 3])}]]
                }
            }
        }
        odb::delete_dbWirePathItr $iterator
    }
    set margin [expr {2 * $dbu}]
    set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] [expr {[lindex $box 2] + $margin}] \
        [expr {[lindex $box 3] + $margin}]]
    # The detailed router keeps the design that it first read for the rest of a session, so each check
    # runs on a saved copy in a session of its own.
    set ::env(A1_CHECK_ODB) $::env(OBJECTS_DIR)/a1_check.odb
    set ::env(A1_CHECK_BOX) $box
    set ::env(A1_CHECK_REPORT) $report
    write_db $::env(A1_CHECK_ODB)
    set script [open $::env(OBJECTS_DIR)/a1_check.tcl w]
    puts $script {read_db $::env(A1_CHECK_ODB)}
    puts $script {drt::check_drc -box $::env(A1_CHECK_BOX) -output_file $::env(A1_CHECK_REPORT) -marker_name a1_eco}
    close $script
    file delete $report
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(OBJECTS_DIR)/a1_check.tcl \
        > [file rootname $report].log 2>@1
    file delete $::env(A1_CHECK_ODB)
    return [touching $report]
}

# violations of a report that touch a changed net, each with the nets that it names
proc touching {report {among {}}} {
    global changed
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found {}
    foreach {match rule sources} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} $text] {
        set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
        set touched 0
        foreach name $nets {
            if {[dict exists $changed $name] || $name in $among} {
                set touched 1
            }
        }
        if {$touched} {
            lappend found [list $rule $nets]
        }
    }
    return $found
}

# the pin of a router's log that had no access point (DRT-1231), with its net and the other signal
# nets of its cell, where a clock net keeps its wires unless the pin is on it
proc stopped_at {text} {
    global block
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        return {}
    }
    set name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "a1 eco: no cell for pin $pin"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] ne "CLOCK" || [[$iterm getMTerm] getName] eq [lindex [split $pin /] end]} {
            lappend nets [$net getName]
        }
    }
    return [list $pin $nets]
}

# The router runs in a session of its own, read from DEF, where every other net is held as special
# wiring: the detailed router otherwise rips up and lays again the wires of its neighbours. The nets
# that it routes lose their wires first. A pin that the held wires leave without access stops the
# router (DRT-1231), and the nets of that pin's cell are then routed anew too, as the timing ECO does.
# The router does not hold corner spacing and end-of-line keep-out against special wiring, so the
# routed level is checked by the router's own rules, and the next attempt routes again only the nets
# of each violation, held nets included, while every net routed clean keeps its new wires.
# These attempts did not converge on the slice of record Make signoff 5: each one left new corner
# spacing violations beside the wires that it had moved, and 3 of them took 8 minutes, laid 9 other
# nets anew and still left 5 violations. The level is therefore routed whole, as the timing ECO
# routes it, after A1_ROUTE_ATTEMPTS held attempts, none by default.
set ::env(A1_ROUTE_DEF) $::env(OBJECTS_DIR)/a1_patched.def
set ::env(A1_ROUTE_NETS) $::env(OBJECTS_DIR)/a1_nets.txt
set ::env(A1_ROUTED_DEF) $::env(OBJECTS_DIR)/a1_routed.def
set attempts [expr {[info exists ::env(A1_ROUTE_ATTEMPTS)] ? $::env(A1_ROUTE_ATTEMPTS) : 0}]
set patched [dict keys $changed]
set pending $patched
set whole [expr {$attempts == 0}]
for {set attempt 1} {!$whole} {incr attempt} {
    set names [open $::env(A1_ROUTE_NETS) w]
    foreach name $pending {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $names $name
    }
    close $names
    write_def $::env(A1_ROUTE_DEF)
    file delete $::env(A1_ROUTED_DEF)
    set log $::env(LOG_DIR)/a1_route_$attempt.log
    set again {}
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
            [file dirname [info script]]/a1_route.tcl |& tee $log >@ stdout} message]} {
        set handle [open $log]
        set text [read $handle]
        close $handle
        set again $pending
        if {[llength [set stop [stopped_at $text]]]} {
            lassign $stop pin nets
            lappend again {*}$nets
            utl::report "a1 eco: route attempt $attempt stopped at $pin"
        } elseif {[regexp {a1 route: [1-9]\d* routing violations} $text]} {
            # violations against held wires, which the router cannot move
            foreach violation [touching $::env(REPORTS_DIR)/a1_route_drc.rpt $pending] {
                lassign $violation rule nets
                utl::report "a1 eco: route attempt $attempt: the router left $rule between [join $nets {, }]"
                lappend again {*}$nets
            }
        } else {
            error "a1 eco: the router stopped, see $log: $message"
        }
    } else {
        utl::report "a1 eco: route attempt $attempt: wires of [copy_wires $::env(A1_ROUTED_DEF) $pending] nets taken from the router"
        set found [violations $::env(REPORTS_DIR)/a1_check_$attempt.rpt]
        if {![llength $found]} {
            break
        }
        foreach violation $found {
            lassign $violation rule nets
            utl::report "a1 eco: route attempt $attempt: $rule between [join $nets {, }]"
            lappend again {*}$nets
        }
    }
    set pending {}
    set fresh {}
    foreach name [lsort -unique $again] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        # Clock nets keep their wires, and the other net of such a violation moves. Their tapered
        # routing under a non-default rule cannot be copied back into the database.
        if {[$net getSigType] eq "CLOCK" && ![dict exists $changed $name]} {
            continue
        }
        lappend pending $name
        if {![dict exists $changed $name]} {
            lappend fresh $name
            dict set changed $name 1
        }
    }
    if {$attempt >= $attempts || ![llength $pending]} {
        utl::report "a1 eco: the changed nets are not routed clean after $attempt attempts with the other wires held"
        set whole 1
        break
    }
    utl::report "a1 eco: attempt [expr {$attempt + 1}] routes [llength $pending] nets, [llength $fresh] of them held until now:\
        [join $pending {, }]"
}
set relaid {}
foreach name [dict keys $changed] {
    if {$name ni $patched} {
        lappend relaid $name
    }
}

if {!$whole} {
    # every changed net with two pins or more must have wires
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            error "a1 eco: net $name has no wires"
        }
    }
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
    # Every net gets its guides from a global route of the level with the flow's layer adjustments,
    # which takes 20 seconds and leaves every wire in place. An incremental global route, read from
    # the final database, rerouted none of the patch's nets (GRT-0009), and its new nets stayed unrouted.
    foreach name $patched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach variable {FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            source $::env($variable)
        }
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/a1_congestion.rpt -congestion_iterations 30

    # The patch's nets and those of the last violations lose their wires, and every other net keeps
    # its wires as ordinary routing, which the router moves only where it must. The router computes no
    # access to the pins of nets that are routed already, and it stops (DRT-1231) when it rips up such
    # a net beside the new wires, as on a scan enable pin of the slice. The nets of that pin's cell then
    # lose their wires too, and the route starts again from the same database.
    set ::env(A1_PATCHED_NETS) $::env(OBJECTS_DIR)/a1_patched_nets.txt
    set names [open $::env(A1_PATCHED_NETS) w]
    puts $names [join $patched "\n"]
    close $names
    set ::env(A1_RELAID) $::env(OBJECTS_DIR)/a1_relaid.txt
    set ::env(A1_WHOLE_ODB) $::env(OBJECTS_DIR)/a1_whole.odb
    write_db $::env(A1_WHOLE_ODB)
    set strip [lsort -unique [concat $patched $pending]]
    set start [clock seconds]
    for {set attempt 1} {1} {incr attempt} {
        set names [open $::env(A1_ROUTE_NETS) w]
        puts $names [join $strip "\n"]
        close $names
        file delete $::env(RESULTS_DIR)/6_1_fill.odb
        set log $::env(LOG_DIR)/a1_route_whole_$attempt.log
        if {![catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                [file dirname [info script]]/a1_route.tcl |& tee $log >@ stdout}]
                && [file exists $::env(RESULTS_DIR)/6_1_fill.odb]} {
            break
        }
        set handle [open $log]
        set stop [stopped_at [read $handle]]
        close $handle
        if {![llength $stop] || $attempt >= 4} {
            error "a1 eco: the route of the whole level failed, see $log"
        }
        lassign $stop pin nets
        lappend strip {*}$nets
        set strip [lsort -unique $strip]
        utl::report "a1 eco: the route of the whole level stopped at $pin, its cell's nets lose their wires too:\
            [join $nets {, }]"
    }
    set handle [open $::env(A1_RELAID)]
    set relaid [lsort -unique [concat $relaid [split [string trim [read $handle]] "\n"]]]
    close $handle
    utl::report "a1 eco: the whole level routed clean in [expr {([clock seconds] - $start) / 60}] minutes"
}

utl::report "a1 eco: [llength $relaid] nets besides the [llength $patched] of the patch got new wires:\
    [join [lrange $relaid 0 19] {, }][expr {[llength $relaid] > 20 ? ", ..." : ""}]"
utl::report "a1 eco: spare cells used by change $a1_change: [llength $used] ([join $used {, }]),\
    [expr {[llength $patched] + [llength $relaid]}] nets routed"
