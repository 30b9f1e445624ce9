read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set failures {}

# the height of the top strip, from the flow's settings
set strip ""
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    regexp {^export\s+TOP_STRIP\s*=\s*([0-9.]+)\s*$} $line -> strip
}
close $config
if {$strip eq ""} {
    puts "OUTLINE FAIL $level: no TOP_STRIP in $::env(CHECK_CONFIG)"
    exit 1
}

# aspect
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
puts [format "block %.2f x %.2f um, %.3f high to 1 wide" $width $height $aspect]
if {$aspect < 1.5 || $aspect > 1.7} {
    lappend failures [format "aspect %.3f lies outside 1.5 to 1.7" $aspect]
}

# slices from south to north
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [list [[$inst getBBox] yMin] $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
    puts "OUTLINE FAIL $level: [llength $slices] hardened blocks, not 8 slices"
    exit 1
}

# Each channel lies between two neighbouring slices. The gap between the fourth and the fifth slice
# holds the top strip, and the rest of that gap is shared by the two channels beside the strip, which
# the outline makes equal.
set widest 0.0
for {set index 0} {$index < 7} {incr index} {
    set south [lindex $slices $index]
    set north [lindex $slices [expr {$index + 1}]]
    set gap [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    if {$index == 3} {
        set channel [expr {($gap - $strip) / 2}]
        set where "[$south getName] and [$north getName], on each side of the $strip um strip"
    } else {
        set channel $gap
        set where "[$south getName] and [$north getName]"
    }
    puts [format "channel between %s: %.2f um" $where $channel]
    if {$channel < 0} {
        lappend failures [format "slices overlap at the channel between %s" $where]
    } elseif {$channel > 12.0} {
        lappend failures [format "channel between %s is %.2f um, over 12 um" $where $channel]
    }
    set widest [expr {max($widest, $channel)}]
}

set figure [format "aspect %.3f, widest channel %.2f um" $aspect $widest]
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "OUTLINE FAIL $level: $figure"
    exit 1
}
puts "OUTLINE PASS $level: $figure"
