# Router session of eco/a1_eco.tcl: the changed nets are routed among the other nets, which are held
# as special wiring with exactly the shapes that they have, or with A1_WHOLE_ODB set, in the whole
# level, where the other nets keep their wires as ordinary routing.
set route_args {}
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

set path [odb::new_dbWirePath]
set item [odb::new_dbWirePathShape]

# shapes and vias of a net's wire
proc wire_shapes {net} {
    global path item
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [$via getName] {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
    return [lsort $shapes]
}

# The router may move a neighbour's wire here where it must, so every net's wire is compared
# before and after, and the nets other than those of the patch that changed are reported.
if {[info exists ::env(A1_WHOLE_ODB)]} {
    read_db $::env(A1_WHOLE_ODB)
    set block [ord::get_db_block]
    set before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [wire_shapes $net]
        }
    }
    set stripped 0
    foreach name [read_names $::env(A1_ROUTE_NETS)] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stripped
        }
    }
    utl::report "a1 route: $stripped nets lose their wires in the whole level"

    detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/a1_whole_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    utl::report "a1 route: $violations routing violations"

    # a net without guides is left unrouted with no violation
    set unrouted {}
    set relaid {}
    set patched [read_names $::env(A1_PATCHED_NETS)]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
        if {$name ni $patched && [wire_shapes $net] ne [dict get $before $name]} {
            lappend relaid $name
        }
    }
    set handle [open $::env(A1_RELAID) w]
    puts $handle [join $relaid "\n"]
    close $handle
    utl::report "a1 route: [llength $relaid] nets besides those of the patch got new wires"
    if {[llength $unrouted]} {
        error "a1 route: [llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
    }
    if {$violations != 0} {
        error "a1 route: $violations routing violations, see $::env(REPORTS_DIR)/a1_whole_drc.rpt"
    }
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    exit
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
# Placement blockages are left out: the DEF reader rejects soft partial ones, and routing ignores them.
set handle [open $::env(A1_ROUTE_DEF)]
set text [read $handle]
close $handle
set placement [regexp -all -line {^    - PLACEMENT .*;$} $text]
regsub -all -line {^    - PLACEMENT .*;\n} $text {} text
if {[regexp {\nBLOCKAGES (\d+) ;} $text -> blockages]} {
    regsub {\nBLOCKAGES \d+ ;} $text "\nBLOCKAGES [expr {$blockages - $placement}] ;" text
    regsub {\nBLOCKAGES 0 ;\nEND BLOCKAGES} $text {} text
}
set routing_def [file rootname $::env(A1_ROUTE_DEF)]_routing.def
set handle [open $routing_def w]
puts -nonewline $handle $text
close $handle
unset text
read_def $routing_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
foreach name [read_names $::env(A1_ROUTE_NETS)] {
    dict set changed $name 1
}

# Patches (RECT) are not shapes of the path iterator, so they are read from the DEF.
set patches {}
set handle [open $::env(A1_ROUTE_DEF)]
set section 0
set name {}
while {[gets $handle line] >= 0} {
    if {!$section} {
        set section [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    if {[regexp {^    - (\S+)} $line -> name]} {
        continue
    }
    if {[regexp {(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
            -> layer x y x1 y1 x2 y2]} {
        dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
}
close $handle

# The router works in a window around the pins of the nets that it routes, with the die cut to it.
# The first two iterations otherwise visit every tile of the die (11 minutes for 16 nets on the top),
# and with the cells and wires outside the window left out the router laid detours of 200 um there.
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round([expr {[info exists ::env(A1_ROUTE_MARGIN)] ? $::env(A1_ROUTE_MARGIN) : 20}] * $dbu)}]
set window {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set pin_boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    foreach bterm [$net getBTerms] {
        lappend pin_boxes [$bterm getBBox]
    }
    foreach box $pin_boxes {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$window eq ""} {
            set window $corners
        } else {
            set window [list [expr {min([lindex $window 0], [lindex $corners 0])}] [expr {min([lindex $window 1], [lindex $corners 1])}] \
                [expr {max([lindex $window 2], [lindex $corners 2])}] [expr {max([lindex $window 3], [lindex $corners 3])}]]
        }
    }
}
lassign $window window_x1 window_y1 window_x2 window_y2
set die [$block getDieArea]
set window_x1 [expr {max($window_x1 - $margin, [$die xMin])}]
set window_y1 [expr {max($window_y1 - $margin, [$die yMin])}]
set window_x2 [expr {min($window_x2 + $margin, [$die xMax])}]
set window_y2 [expr {min($window_y2 + $margin, [$die yMax])}]
proc inside {x1 y1 x2 y2} {
    global window_x1 window_y1 window_x2 window_y2
    return [expr {$x2 >= $window_x1 && $x1 <= $window_x2 && $y2 >= $window_y1 && $y1 <= $window_y2}]
}
utl::report [format "a1 route: window (%.2f, %.2f) to (%.2f, %.2f) um" [expr {$window_x1 / double($dbu)}] \
    [expr {$window_y1 / double($dbu)}] [expr {$window_x2 / double($dbu)}] [expr {$window_y2 / double($dbu)}]]

set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes {}
        set iterator [odb::new_dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $item]} {
                set shape [$item cget -shape]
                if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    continue
                }
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes [list $via {*}[$shape getViaXY]]
                } else {
                    lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        odb::delete_dbWirePathItr $iterator
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x1 y1 x2 y2
                if {[inside $x1 $y1 $x2 $y2]} {
                    lappend shapes [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
                }
            }
        }
        if {[llength $shapes]} {
            set swire [odb::dbSWire_create $net ROUTED]
            foreach shape $shapes {
                odb::dbSBox_create $swire {*}$shape NONE
                incr boxes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}

# Cells that the window's edge cuts are left out as well, and a macro among them leaves
# obstructions over its part of the window on the layers that it blocks.
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $window_x1 && [$box yMin] >= $window_y1 && [$box xMax] <= $window_x2 && [$box yMax] <= $window_y2} {
        continue
    }
    if {[[$inst getMaster] isBlock] && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set layers {}
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                dict set layers [$layer getName] $layer
            }
        }
        dict for {name layer} $layers {
            odb::dbObstruction_create $block $layer [expr {max([$box xMin], $window_x1)}] [expr {max([$box yMin], $window_y1)}] \
                [expr {min([$box xMax], $window_x2)}] [expr {min([$box yMax], $window_y2)}]
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
utl::report "a1 route: $held nets held with $boxes shapes in the window, $removed cells outside it left out,\
    [dict size $changed] nets to route"

# Ports and special shapes outside the die are left out too, since the global router stops on them
# (a segmentation fault in FastRouteCore::getEdgeCapacity).
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {![dict exists $changed [[$bterm getNet] getName]] && !([$box xMin] >= $window_x1 && [$box yMin] >= $window_y1
            && [$box xMax] <= $window_x2 && [$box yMax] <= $window_y2)} {
        odb::dbBTerm_destroy $bterm
    }
}
set clipped 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$x1 >= $window_x1 && $y1 >= $window_y1 && $x2 <= $window_x2 && $y2 <= $window_y2} {
                continue
            }
            if {![$box isVia] && [inside $x1 $y1 $x2 $y2]} {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {max($x1, $window_x1)}] [expr {max($y1, $window_y1)}] \
                    [expr {min($x2, $window_x2)}] [expr {min($y2, $window_y2)}] [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
            incr clipped
        }
    }
}
$block setDieArea [odb::new_Rect $window_x1 $window_y1 $window_x2 $window_y2]
utl::report "a1 route: the die is cut to the window, $clipped special shapes across its edge cut or left out"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/a1_congestion.rpt

# A violation against held wires, which the router cannot move, lasts through every later iteration,
# so the route stops after 8, and the session before routes the held nets involved anew. On the top
# of revision A1 such a route spent 30 minutes in 20 iterations at 3 violations.
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/a1_route_drc.rpt -verbose 1 -droute_end_iter 8
set violations [drt::detailed_route_num_drvs]
utl::report "a1 route: $violations routing violations"

write_def $::env(A1_ROUTED_DEF)

# A wire along the window's edge may pass cells and wires that this session left out. The session
# before checks the whole level around the new wires, so such a wire is only reported here.
set edge [expr {2 * $dbu}]
set near_edge {}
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
            if {[$shape xMin] < $window_x1 + $edge || [$shape yMin] < $window_y1 + $edge || [$shape xMax] > $window_x2 - $edge \
                    || [$shape yMax] > $window_y2 - $edge} {
                dict set near_edge $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $iterator
}
dict for {name box} $near_edge {
    utl::report "a1 route: a wire of $name comes within 2 um of the window's edge, at [lmap value $box {expr {$value / double($dbu)}}] um"
}
if {$violations != 0} {
    error "a1 route: $violations routing violations, see $::env(REPORTS_DIR)/a1_route_drc.rpt"
}
