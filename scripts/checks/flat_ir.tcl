# The top's own sign-off run draws each slice's power at the centre of each of its supply pins, so
# here the slices' cells, SRAMs and supply wires are copied into the top and draw their current
# where they stand. The last line is FLAT IR PASS or FLAT IR FAIL with the reasons.

proc env_or {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set failures {}
proc fail {reason} {
    lappend ::failures $reason
    puts "flat ir: $reason"
}

foreach name {FLAT_IR_TOP FLAT_IR_SLICE FLAT_IR_TOP_POWER FLAT_IR_SLICE_POWER FLAT_IR_SLICE_LIMITS FLAT_IR_SOURCES FLAT_IR_DIR} {
    if {![info exists ::env($name)]} {
        puts "FLAT IR FAIL: $name is not set"
        exit 1
    }
}
foreach name {FLAT_IR_TOP FLAT_IR_SLICE FLAT_IR_TOP_POWER FLAT_IR_SLICE_POWER FLAT_IR_SLICE_LIMITS FLAT_IR_SOURCES} {
    if {![file readable $::env($name)]} {
        puts "FLAT IR FAIL: $::env($name) ($name) cannot be read"
        exit 1
    }
}
set nets [env_or FLAT_IR_NETS {VDD VSS}]
set volts [env_or FLAT_IR_VOLTS 0.7]
set limit_pct [env_or FLAT_IR_LIMIT_PCT 2.0]
set total_pct [env_or FLAT_IR_TOTAL_PCT 3.0]
set out_dir $::env(FLAT_IR_DIR)
file mkdir $out_dir

# the top, with the SRAMs' masters beside its cells
read_db $::env(FLAT_IR_TOP)
foreach lef [env_or FLAT_IR_SLICE_LEFS {}] {
    read_lef $lef
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]

# the slice, in a database of its own
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(FLAT_IR_SLICE)
set slice [[$slice_db getChip] getBlock]
if {[$slice getDbUnitsPerMicron] != $dbu} {
    puts "FLAT IR FAIL: the slice's database units differ from the top's"
    exit 1
}

# orientation of a cell after its slice's orientation (only R0 and MX occur for slices and cells)
array set after_mx {R0 MX MX R0 MY R180 R180 MY}
proc compose {slice_orient cell_orient} {
    if {$slice_orient eq "R0"} { return $cell_orient }
    if {$slice_orient eq "MX" && [info exists ::after_mx($cell_orient)]} { return $::after_mx($cell_orient) }
    error "orientation $cell_orient in a slice at $slice_orient is not handled"
}

# a box of the slice in the top's coordinates: {x1 y1 x2 y2}
proc place_box {x1 y1 x2 y2} {
    lassign $::slice_place ox oy orient h
    if {$orient eq "R0"} { return [list [expr {$x1 + $ox}] [expr {$y1 + $oy}] [expr {$x2 + $ox}] [expr {$y2 + $oy}]] }
    return [list [expr {$x1 + $ox}] [expr {$oy + $h - $y2}] [expr {$x2 + $ox}] [expr {$oy + $h - $y1}]]
}
proc place_point {x y} {
    lassign $::slice_place ox oy orient h
    if {$orient eq "R0"} { return [list [expr {$x + $ox}] [expr {$y + $oy}]] }
    return [list [expr {$x + $ox}] [expr {$oy + $h - $y}]]
}

# A via of the slice, as a block via of the top drawn with the same boxes (mirrored for an MX slice),
# made once per via and orientation. Its cut boxes give the number of cuts.
array set via_copies {}
proc via_copy {via orient} {
    set name "[$via getName]_$orient"
    if {[info exists ::via_copies($name)]} { return $::via_copies($name) }
    set copy [odb::dbVia_create $::top "flat_ir_$name"]
    foreach box [$via getBoxes] {
        set layer [$::tech findLayer [[$box getTechLayer] getName]]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$orient eq "MX"} { lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2 }
        odb::dbBox_create $copy $layer [$box xMin] $y1 [$box xMax] $y2
    }
    set ::via_copies($name) $copy
    return $copy
}

# each slice laid out flat in the top
set slice_insts {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq [$slice getName]} { lappend slice_insts $inst }
}
if {[llength $slice_insts] == 0} {
    puts "FLAT IR FAIL: the top has no instance of [$slice getName]"
    exit 1
}
set slice_height [expr {[[$slice getDieArea] yMax] - [[$slice getDieArea] yMin]}]
set copied_cells 0
set slice_names {}
foreach inst $slice_insts {
    set name [$inst getName]
    lappend slice_names $name
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        puts "FLAT IR FAIL: $name is placed $orient, which this script does not handle"
        exit 1
    }
    set ::slice_place [list [$bbox xMin] [$bbox yMin] $orient $slice_height]
    # the slice's cells and SRAMs
    foreach cell [$slice getInsts] {
        set master [$db findMaster [[$cell getMaster] getName]]
        if {$master eq "NULL" || $master eq ""} {
            puts "FLAT IR FAIL: no master [[$cell getMaster] getName] in the top's libraries"
            exit 1
        }
        set copy [odb::dbInst_create $top $master "$name/[$cell getName]"]
        set cb [$cell getBBox]
        lassign [place_box [$cb xMin] [$cb yMin] [$cb xMax] [$cb yMax]] x1 y1 x2 y2
        $copy setOrient [compose $orient [$cell getOrient]]
        $copy setLocation $x1 $y1
        set nb [$copy getBBox]
        if {[$nb xMin] != $x1 || [$nb yMin] != $y1 || [$nb xMax] != $x2 || [$nb yMax] != $y2} {
            puts "FLAT IR FAIL: $name/[$cell getName] lands at [$nb xMin] [$nb yMin] [$nb xMax] [$nb yMax], not $x1 $y1 $x2 $y2"
            exit 1
        }
        $copy setPlacementStatus FIRM
        incr copied_cells
    }
    # the slice's supply wires
    foreach net_name $nets {
        set source_net [$slice findNet $net_name]
        set target_net [$top findNet $net_name]
        if {$source_net eq "NULL" || $target_net eq "NULL"} {
            puts "FLAT IR FAIL: net $net_name is missing in the slice or the top"
            exit 1
        }
        set wire [odb::dbSWire_create $target_net ROUTED]
        foreach source_wire [$source_net getSWires] {
            foreach box [$source_wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
                    lassign [place_point {*}[$box getViaXY]] x y
                    odb::dbSBox_create $wire [via_copy $via $orient] $x $y STRIPE
                } else {
                    set layer [$tech findLayer [[$box getTechLayer] getName]]
                    lassign [place_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
                }
            }
        }
    }
}
foreach inst $slice_insts {
    odb::dbInst_destroy $inst
}
puts "flat ir: [llength $slice_names] slices laid out flat, $copied_cells cells and SRAMs copied"
global_connect

if {[info exists ::env(FLAT_IR_CASE)]} {
    puts "flat ir: case $::env(FLAT_IR_CASE)"
    source $::env(FLAT_IR_CASE)
}

# power per instance
proc read_power {path prefixes} {
    set power [dict create]
    set f [open $path]
    gets $f header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
        puts "FLAT IR FAIL: $path has no instance and total_w columns"
        exit 1
    }
    while {[gets $f line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] < 3} {
            puts "FLAT IR FAIL: unparsed line in $path: $line"
            exit 1
        }
        set watts [lindex $fields end]
        if {![string is double -strict $watts]} {
            puts "FLAT IR FAIL: unparsed power in $path: $line"
            exit 1
        }
        foreach prefix $prefixes {
            dict set power "$prefix[string map {\\ {}} [lindex $fields 0]]" $watts
        }
    }
    close $f
    return $power
}
set power [read_power $::env(FLAT_IR_TOP_POWER) {""}]
set slice_prefixes {}
foreach name $slice_names { lappend slice_prefixes "$name/" }
set power [dict merge $power [read_power $::env(FLAT_IR_SLICE_POWER) $slice_prefixes]]

# the SRAMs' own power in the limits (macro_mw), on top of their views'
set macro_mw {}
set f [open $::env(FLAT_IR_SLICE_LIMITS)]
while {[gets $f line] >= 0} {
    if {[regexp {^\s*macro_mw\s*=\s*\{(.*)\}} $line -> body]} {
        foreach entry [split $body ,] {
            if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> master mw]} {
                puts "FLAT IR FAIL: unparsed macro_mw entry in $::env(FLAT_IR_SLICE_LIMITS): $entry"
                exit 1
            }
            dict set macro_mw $master $mw
        }
    }
}
close $f
if {[dict size $macro_mw] == 0} {
    puts "FLAT IR FAIL: no macro_mw in $::env(FLAT_IR_SLICE_LIMITS)"
    exit 1
}
set total 0.0
set slice_total 0.0
set assigned 0
set scene [sta::cmd_scene]
foreach inst [$top getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $power $name] || ([dict exists $macro_mw $master] && [string match u_slice*/* $name])} {
        set watts 0.0
        if {[dict exists $power $name]} { set watts [dict get $power $name] }
        if {[dict exists $macro_mw $master]} { set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}] }
        psm::set_inst_power $inst $scene $watts
        set total [expr {$total + $watts}]
        if {[string match u_slice*/* $name]} { set slice_total [expr {$slice_total + $watts}] }
        incr assigned
    }
}
puts [format "flat ir: power on %d instances, %.1f mW in all, %.1f mW in the slices' cells and SRAMs" \
    $assigned [expr {$total * 1e3}] [expr {$slice_total * 1e3}]]
if {$slice_total <= 0.0} { fail "the slices' cells draw no power" }

# Feed points: the nets' pins become wires, and each point a pin as wide as its strap and as tall as
# the chip's M8 strap (FLAT_IR_FEED_HEIGHT um). The solver feeds only a square that holds one of its
# grid nodes and drops the others without a message: squares of the layer's minimum width held a node
# at only 175 of 348 points (record IR breakdown), so every point is checked against the nodes below.
set feed_height [env_or FLAT_IR_FEED_HEIGHT 2.0]
proc read_sources {path net_name} {
    set points {}
    set f [open $path]
    set inside 0
    while {[gets $f line] >= 0} {
        if {[regexp {^sources\.(\S+)\s*=} $line -> name]} { set inside [expr {$name eq $net_name}]; continue }
        if {!$inside} { continue }
        if {[regexp {^\s*\]} $line]} { set inside 0; continue }
        if {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
            lappend points [list $layer $x $y]
        } elseif {[string trim $line] ne ""} {
            puts "FLAT IR FAIL: unparsed line in $path: $line"
            exit 1
        }
    }
    close $f
    return $points
}

set worst_pct 0.0
foreach net_name $nets {
    set net [$top findNet $net_name]
    set points [read_sources $::env(FLAT_IR_SOURCES) $net_name]
    if {[llength $points] == 0} {
        fail "no feed points for $net_name in $::env(FLAT_IR_SOURCES)"
        continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net flat_ir_feed] }
    set pin [odb::dbBPin_create $port]
    set squares {}
    foreach point $points {
        lassign $point layer_name x y
        set layer [$tech findLayer $layer_name]
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        set strap ""
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
            if {[$box xMin] <= $cx && $cx <= [$box xMax] && [$box yMin] <= $cy && $cy <= [$box yMax]} {
                set strap $box
                break
            }
        }
        if {$strap eq ""} {
            fail "feed point $layer_name ($x, $y) of $net_name lies on no strap"
            continue
        }
        set half [expr {round($feed_height * $dbu / 2)}]
        set square [list $layer_name [$strap xMin] [expr {$cy - $half}] [$strap xMax] [expr {$cy + $half}]]
        lappend squares $square
        odb::dbBox_create $pin $layer {*}[lrange $square 1 end]
    }
    $pin setPlacementStatus FIRM
    set net_volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $volts}]
    foreach other [$top getNets] {
        if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
    set csv $out_dir/$net_name.voltage.csv
    set segments $out_dir/$net_name.current.csv
    if {[catch {analyze_power_grid -net $net_name -voltage_file $csv -enable_em -em_outfile $segments} message]} {
        fail "analysis of $net_name stopped: $message"
        continue
    }

    # every feed square must hold a node of the solved grid
    set feed_layers [lsort -unique [lmap square $squares {lindex $square 0}]]
    set nodes {}
    set f [open $segments]
    gets $f header
    while {[gets $f line] >= 0} {
        set fields [split $line ,]
        foreach {layer_name x y} [lrange $fields 0 5] {
            set layer_name [string trim $layer_name]
            if {$layer_name in $feed_layers} {
                dict lappend nodes [expr {round([string trim $x] * $dbu)}] [expr {round([string trim $y] * $dbu)}]
            }
        }
    }
    close $f
    set unfed 0
    foreach square $squares {
        lassign $square layer_name x_min y_min x_max y_max
        set held 0
        dict for {x ys} $nodes {
            if {$x < $x_min || $x > $x_max} { continue }
            foreach y $ys {
                if {$y >= $y_min && $y <= $y_max} { set held 1; break }
            }
            if {$held} { break }
        }
        if {!$held} { incr unfed }
    }
    puts "flat ir: $net_name fed at [expr {[llength $squares] - $unfed}] of [llength $points] points"
    if {$unfed > 0} {
        fail "$unfed of [llength $points] feed points of $net_name hold no node of the solved grid"
    }
    # worst drop over the instances' supply pins: the slices' cells, and the top's own
    set worst(slice) 0.0
    set worst(top) 0.0
    set where(slice) ""
    set where(top) ""
    set rows 0
    set f [open $csv]
    gets $f header
    while {[gets $f line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "unparsed line in $csv: $line"
            break
        }
        lassign $fields inst term layer x y v
        set drop [expr {$net_volts == 0.0 ? $v : $net_volts - $v}]
        set part [expr {[string match u_slice*/* $inst] ? "slice" : "top"}]
        if {$drop > $worst($part)} {
            set worst($part) $drop
            set where($part) "$inst at ($x, $y)"
        }
        incr rows
    }
    close $f
    if {$rows == 0} { fail "$csv lists no instance" }
    foreach part {slice top} {
        set pct [expr {100.0 * $worst($part) / $volts}]
        puts [format "flat ir: %s worst drop in the %s cells %.2f mV (%.3f%%) at %s" \
            $net_name [expr {$part eq "slice" ? "slices'" : "top's"}] [expr {$worst($part) * 1e3}] $pct $where($part)]
        if {$pct > $worst_pct} { set worst_pct $pct }
        set limit [expr {$part eq "slice" ? $total_pct : $limit_pct}]
        if {$pct > $limit} {
            fail [format "%s drops %.3f%% in the %s cells, over %.1f%%" $net_name $pct \
                [expr {$part eq "slice" ? "slices'" : "top's"}] $limit]
        }
    }
}

if {[llength $failures] == 0} {
    puts [format "FLAT IR PASS: worst drop %.3f%% of %.2f V, limits %.1f%% in the top's cells and %.1f%% in the slices'" \
        $worst_pct $volts $limit_pct $total_pct]
} else {
    puts "FLAT IR FAIL: [join $failures {; }]"
    exit 1
}
