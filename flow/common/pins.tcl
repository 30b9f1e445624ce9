# Place a pin on a die edge at the free track of its layer nearest above a wanted position. A track
# whose pin would touch a supply strap of the same layer is skipped, because the straps run out to
# the edge of the core. Each strap is given as {offset width}, repeated at the pitch.
proc place_pin_near {edge layer name wanted {straps {}} {pitch 0}} {
    global used_tracks
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set length [expr {8 * $width}]
    set spacing [expr {double([$tech_layer getSpacing]) / $dbu}]
    set die [$block getDieArea]

    if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set origin [expr {double($origin) / $dbu}]
    set step [expr {double($step) / $dbu}]

    set track [expr {round(($wanted - $origin) / $step)}]
    while 1 {
        set position [expr {$origin + $track * $step}]
        set clear [expr {![info exists used_tracks($edge,$layer,$track)]}]
        foreach strap $straps {
            lassign $strap offset strap_width
            set phase [expr {fmod($position - $offset + $width / 2 + $spacing + 100 * $pitch, $pitch)}]
            if {$phase < $strap_width + $width + 2 * $spacing} {
                set clear 0
            }
        }
        if {$clear} {
            break
        }
        incr track
    }
    set used_tracks($edge,$layer,$track) 1

    switch $edge {
        west  { set location [list [expr {double([$die xMin]) / $dbu}] $position]; set size [list $length $width] }
        east  { set location [list [expr {double([$die xMax]) / $dbu}] $position]; set size [list $length $width] }
        south { set location [list $position [expr {double([$die yMin]) / $dbu}]]; set size [list $width $length] }
        north { set location [list $position [expr {double([$die yMax]) / $dbu}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread pins evenly over a stretch of a die edge.
proc place_edge_pins {edge layer names from to {straps {}} {pitch 0}} {
    set count [llength $names]
    set index 0
    foreach name $names {
        place_pin_near $edge $layer $name [expr {$from + ($index + 0.5) * ($to - $from) / $count}] $straps $pitch
        incr index
    }
}

# every bit of a bus, lowest first
proc bus_bits {name width {first 0}} {
    set bits {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
