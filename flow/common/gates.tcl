# Clock-gate cloning ahead of the clock tree.
#
# The RTL has one clock gate for each register group, and a group can spread over the whole level
# (a header stage of the slice has up to 351 registers across its 282 um). The tree builder then
# builds a deep tree under each gate and balances the gates against the ungated registers only
# coarsely. Here each gate with more than GATE_GROUP registers is split, by halving its registers
# along the longer side of their bounding box until no part has more than GATE_GROUP, into clones
# that share its clock, enable and test-enable nets. A part is also halved while its bounding box is
# wider plus higher than GATE_SPAN um: with 20 registers spread over up to 44 x 32 um, a clone's
# wire gave clock pins 105 ps of slew at the typical corner against the 60 ps limit (record Slice
# sign-off 1). Each clone stands at the centre of its part and drives it directly, so every gate
# becomes a leaf of the tree, like a leaf buffer.
#
# The clones keep the gate's function (same enable, same test enable), and the equivalence check
# takes clock gates as enables. The procedure returns the gated nets, which the tree builder should
# leave alone: it would otherwise put two levels of buffers under a gate that drives 20 registers
# within 5 um. Names: the clone of INST is INST_clone<k>, its net NET_clone<k>.

namespace eval ::gates {}

proc ::gates::split {points limit span} {
    # points: list of {x y iterm}; span in database units; returns a list of parts
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span)} {
        return [list $points]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [::gates::split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [::gates::split [lrange $sorted $half end] $limit $span]]
}

proc ::gates::clone {limit span} {
    set block [ord::get_db_block]
    set span [expr {round($span * [$block getDbUnitsPerMicron])}]
    set db [ord::get_db]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set created 0
    set resized 0
    set leaves {}
    foreach gate $gates {
        set master [$gate getMaster]
        set strong [$db findMaster [regsub {^ICGx1_} [$master getName] ICGx4_]]
        if {$strong eq "NULL"} {
            error "gates: no ICGx4 twin of [$master getName]"
        }
        set out [[$gate findITerm GCLK] getNet]
        if {$out eq "NULL"} {
            continue
        }
        set points {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                if {[$iterm getInst] eq $gate} {
                    continue
                }
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend points [list $x $y $iterm]
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        $gate swapMaster $strong
        incr resized
        set parts [::gates::split $points $limit $span]
        set inputs {}
        foreach pin {CLK ENA SE} {
            dict set inputs $pin [[$gate findITerm $pin] getNet]
        }
        set k 0
        foreach part $parts {
            set cx [expr {round([tcl::mathop::+ {*}[lmap p $part {lindex $p 0}]] / double([llength $part]))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap p $part {lindex $p 1}]] / double([llength $part]))}]
            if {$k == 0} {
                set inst $gate
                lappend leaves [$out getName]
            } else {
                set inst [odb::dbInst_create $block $strong "[$gate getName]_clone$k"]
                dict for {pin net} $inputs {
                    [$inst findITerm $pin] connect $net
                }
                set net [odb::dbNet_create $block "[$out getName]_clone$k"]
                $net setSigType CLOCK
                [$inst findITerm GCLK] connect $net
                lappend leaves [$net getName]
                foreach p $part {
                    set iterm [lindex $p 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr created
            }
            $inst setLocation [expr {$cx - [$strong getWidth] / 2}] [expr {$cy - [$strong getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr k
        }
    }
    puts "gates: [llength $gates] clock gates resized to x4, $created clones added (at most $limit registers each, and [format %.1f [expr {$span / double([$block getDbUnitsPerMicron])}]] um wide plus high)"
    return $leaves
}
