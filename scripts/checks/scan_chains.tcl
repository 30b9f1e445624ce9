read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set level [$block getName]

# chains of the hardened block, as its own run traced them
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
    set file [open $::env(SCAN_BLOCK_CHAINS)]
    foreach line [split [string trim [read $file]] \n] {
        if {[regexp {^(\d+) (\d+) ([01]) (\S+)$} $line -> chain length inverting clock]} {
            dict set block_chains $chain [list $length $inverting $clock]
        } elseif {![regexp {^\d+ broken } $line]} {
            error "scan: cannot read '$line' in $::env(SCAN_BLOCK_CHAINS)"
        }
    }
    close $file
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Everything of a chain that a net reaches directly or through buffers and inverters: a scan flop's
# SI, a hardened block's scan_in pin or a scan_out port, each with its inversion from the net.
proc chain_loads {net inverted {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> number]} {
            lappend found [list port $number $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> number]} {
            lappend found [list block [list $inst $number] $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $depth < 32} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[chain_loads $next [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# the clock port that a clock pin hangs on, through buffers, inverters and clock gates
set roots {}
proc clock_root {net} {
    global roots
    set start $net
    if {[dict exists $roots $start]} {
        return [dict get $roots $start]
    }
    set root none
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set root $master
            break
        }
    }
    dict set roots $start $root
    return $root
}

# a bad-input case edits the design before its netlist is written
if {[info exists ::env(SCAN_CASE)]} {
    source $::env(SCAN_CASE)
}
set out $::env(SCAN_DIR)
file mkdir $out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v

# each chain from its scan_in port to the scan_out port of the same number
set chained {}
set table {}
set hex {}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set clocks {}
    set fault ""
    set ended 0
    while {$fault eq "" && !$ended} {
        if {$net eq "NULL"} {
            set fault "has an unconnected pin after $length flops"
            break
        }
        set loads [chain_loads $net $inverted]
        if {[llength $loads] == 0} {
            set fault "ends at net [$net getName] after $length flops"
            break
        }
        if {[llength $loads] > 1} {
            set fault "forks into [llength $loads] chain pins at net [$net getName] after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        switch $kind {
            port {
                if {$object != $chain} {
                    set fault "ends at scan_out\[$object\]"
                }
                set ended 1
            }
            flop {
                if {[dict exists $chained [$object getName]]} {
                    set fault "loops back to [$object getName]"
                    break
                }
                dict set chained [$object getName] $chain
                incr length
                set inverted [expr {!$inverted}]
                dict incr clocks [clock_root [[$object findITerm CLK] getNet]]
                set net [[$object findITerm QN] getNet]
            }
            block {
                lassign $object inst number
                if {![dict exists $block_chains $number]} {
                    set fault "enters chain $number of [$inst getName], which is not traced"
                    break
                }
                lassign [dict get $block_chains $number] block_length block_inverting block_clock
                incr length $block_length
                set inverted [expr {$inverted ^ $block_inverting}]
                dict incr clocks $block_clock $block_length
                set net [[$inst findITerm "scan_out\[$number\]"] getNet]
            }
        }
    }

    set clock [join [lsort [dict keys $clocks]] +]
    if {$fault eq "" && [dict size $clocks] != 1} {
        set fault "mixes clocks $clock"
    }
    if {$fault eq "" && $length > 800} {
        set fault "holds $length flops, over 800"
    }
    if {$fault eq ""} {
        puts [format "chain %d: %d flops on %s, %s" $chain $length $clock [expr {$inverted ? "inverting" : "not inverting"}]]
        lappend table "$chain $length $inverted $clock"
        lappend hex [format %05x [expr {0x20000 | ($inverted << 16) | $length}]]
    } else {
        puts "chain $chain: broken, $fault"
        lappend table "$chain broken $fault"
        lappend hex 00000
    }
}
if {$chains == 0} {
    error "scan: $level has no scan_in port"
}

# flops that no chain passes
set outside 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]] \
            && ![string match spare_* [$inst getName]]} {
        incr outside
    }
}
puts "$level: $chains scan_in ports, [dict size $chained] flops on chains, $outside flops outside them"

set file [open $out/chains.txt w]
puts $file [join $table \n]
close $file
set file [open $out/chains.hex w]
puts $file [join $hex \n]
close $file
