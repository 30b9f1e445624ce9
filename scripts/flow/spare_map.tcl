read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDefUnits]

# coverage figures of the spare check on the same database
set coverage {}
set handle [open $::env(SPARE_CHECK_LOG)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(spare area |worst point |SPARES (PASS|FAIL) )} $line]} {
        lappend coverage $line
    }
}
close $handle
if {![llength [lsearch -all -regexp $coverage {^SPARES (PASS|FAIL) }]]} {
    error "spare map: no SPARES line in $::env(SPARE_CHECK_LOG)"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [driver $net]
        if {$inst eq "NULL"} {
            break
        }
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

# every spare cell
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # a spare flop's own clock buffer (flow/riverine_rmt/spare_clock.tcl) is clock tree, not a spare
    if {![string match spare_* $name] ||
            ([string match spare_*_flop_*_clock $name] && [string match BUF* [[$inst getMaster] getName]])} {
        continue
    }
    if {![regexp {^spare_(.+)_(flop|nand2|nor2|inv|aoi22|oai22)_\d+$} $name -> cluster kind]} {
        error "spare map: cannot read the cluster of $name"
    }
    regsub {_?\d+$} $cluster {} region
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y

    set clock -
    set inputs {}
    set loads 0
    set nets {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads} {
                    lappend nets "$pin=[$net getName]"
                }
            }
        } elseif {![$iterm isInputSignal]} {
            continue
        } elseif {$pin eq "CLK"} {
            set clock [expr {$net eq "NULL" ? "open" : [clock_port $net]}]
        } elseif {$net eq "NULL"} {
            dict set inputs $pin open
        } elseif {[set source [driver $net]] ne "NULL" && [string match TIE* [[$source getMaster] getName]]} {
            dict set inputs $pin tied
        } else {
            dict set inputs $pin logic
            lappend nets "$pin=[$net getName]"
        }
    }
    set state [expr {[llength $nets] ? "used" : "spare"}]
    lappend rows [list $name $master $region $cluster [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] $clock [join [lsort -unique [dict values $inputs]] +] $loads \
        $state [join $nets { }]]
}
if {![llength $rows]} {
    error "spare map: $level has no spare cell"
}
set rows [lsort -dictionary -index 0 $rows]

set handle [open $::env(SPARE_MAP) w]
puts $handle "name,master,region,cluster,x_um,y_um,orient,clock,inputs,loads,state,nets"
foreach row $rows {
    puts $handle [join $row ,]
}
close $handle

# summary per master and per region
foreach table {by_master by_region clusters region_flops used_master used_region extent} {
    set $table {}
}
foreach row $rows {
    lassign $row name master region cluster x y orient clock inputs loads state
    set key [expr {$clock eq "-" ? $master : "$master on $clock"}]
    dict incr by_master $key
    dict incr by_region $region
    dict set clusters $region $cluster 1
    if {[string match SDFH* $master]} {
        dict incr region_flops $region
    }
    if {$state eq "used"} {
        dict incr used_master $key
        dict incr used_region $region
    }
    foreach {axis value} [list x $x y $y] {
        set range [expr {[dict exists $extent $region $axis] ? [dict get $extent $region $axis] : [list $value $value]}]
        dict set extent $region $axis [list [expr {min([lindex $range 0], $value)}] [expr {max([lindex $range 1], $value)}]]
    }
}
proc count {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set handle [open $::env(SPARE_SUMMARY) w]
set title "Spare cells of $level"
puts $handle "$title\n[string repeat = [string length $title]]\n"
puts $handle "Written by scripts/flow/spare_map.tcl from $::env(SPARE_ODB). The cells are listed in [file tail $::env(SPARE_MAP)]."
puts $handle "[llength $rows] spare cells, [tcl::mathop::+ 0 {*}[dict values $used_master]] of them used.\n"
puts $handle ".. list-table:: Spare cells per master\n   :header-rows: 1\n"
puts $handle "   * - Master\n     - Cells\n     - Used"
foreach key [lsort -dictionary [dict keys $by_master]] {
    puts $handle "   * - $key\n     - [dict get $by_master $key]\n     - [count $used_master $key]"
}
puts $handle "\n.. list-table:: Spare cells per region (x and y of the cells' origins, um)\n   :header-rows: 1\n"
puts $handle "   * - Region\n     - Clusters\n     - Flops\n     - Gates\n     - Used\n     - x\n     - y"
foreach region [lsort -dictionary [dict keys $by_region]] {
    set flops [count $region_flops $region]
    set ranges {}
    foreach axis {x y} {
        lappend ranges [format "%.1f to %.1f" {*}[dict get $extent $region $axis]]
    }
    puts $handle "   * - $region\n     - [dict size [dict get $clusters $region]]\n     - $flops\n     - [expr {[dict get $by_region $region] - $flops}]\n     - [count $used_region $region]\n     - [lindex $ranges 0]\n     - [lindex $ranges 1]"
}
puts $handle "\nCoverage, from scripts/checks/spares.tcl on the same database:\n\n.. code-block:: text\n"
foreach line $coverage {
    puts $handle "   $line"
}
close $handle
puts "spare map: [llength $rows] spare cells of $level written to $::env(SPARE_MAP) and $::env(SPARE_SUMMARY)"
