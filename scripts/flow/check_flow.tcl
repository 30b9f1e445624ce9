set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

read_db $::env(CHECK_ODB)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A name in the constraints that matches nothing fails, pattern by pattern, because OpenSTA only warns.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        if {[llength $args] == 0 || [string match -* [lindex $args end]] || "-of_objects" in $args || "-quiet" in $args} {
            return [::checked_COMMAND {*}$args]
        }
        if {"-filter" in $args} {
            set found [::checked_COMMAND {*}$args]
            if {[llength $found] == 0} {
                fail "constraints: COMMAND $args matches nothing"
            }
            return $found
        }
        set found {}
        foreach pattern [lindex $args end] {
            set matched [::checked_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]
            if {[llength $matched] == 0} {
                fail "constraints: COMMAND $pattern matches nothing"
            }
            lappend found {*}$matched
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::checked_$command $command
}

# Unconstrained endpoints, unclocked registers, missing port delays and loops. With scan_en held
# high, OpenSTA passes no edge through a clock gate and leaves the gated registers unclocked, so the
# shift mode is held to the other checks only.
if {[info exists ::env(CHECK_GATED_CLOCKS_OPEN)]} {
    set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]
} else {
    set clean [check_setup -verbose]
}
if {!$clean} {
    fail "constraints: check_setup is not clean"
}

# Each macro is placed and fixed inside the core, overlaps no other macro and no row.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] \
                && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            fail "macro $name overlaps row [$row getName]"
            break
        }
    }
}

# Every supply pin is on its net, and each net forms one grid with pins of the block.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            fail "supply: [$net getName]: $message"
        }
    }
}

if {$failures > 0} {
    puts "check_flow: $failures failures"
    exit 1
}
puts "check_flow: clean"
