# Spare cells that revision A1 uses, from its database against A0's: a spare is used once an input is
# no longer tied or its output drives a pin. SPARES_LIMIT bounds the gates of the change (flops aside).
proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL"} {
        error "spares: no design in $path"
    }
    return [[$db getChip] getBlock]
}

proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match TIE* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}

# the spare cells of a block: name -> master, place and whether it is used
proc spares {block} {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set used 1
                }
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![tied $net]} {
                set used 1
            }
        }
        dict set found $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $used]
    }
    return $found
}

set before [open_block $::env(SPARES_BEFORE)]
set after [open_block $::env(SPARES_AFTER)]
set level [$after getName]
set limit $::env(SPARES_LIMIT)
set spares_before [spares $before]
set spares_after [spares $after]
if {![dict size $spares_before]} {
    error "spares: $::env(SPARES_BEFORE) holds no spare cell"
}

set failures {}
set gates {}
set flops {}
dict for {name entry} $spares_after {
    lassign $entry master location orient used
    if {![dict exists $spares_before $name]} {
        lappend failures "$name is not a spare cell of A0"
        continue
    }
    lassign [dict get $spares_before $name] master_before location_before orient_before used_before
    if {$master ne $master_before || $location ne $location_before || $orient ne $orient_before} {
        lappend failures "$name differs from A0 in master, place or orientation"
    }
    if {$used && !$used_before} {
        if {[string match SDF* $master]} {
            lappend flops "$name ($master)"
        } else {
            lappend gates "$name ($master)"
        }
    }
}
if {[dict size $spares_before] != [dict size $spares_after]} {
    lappend failures "A0 has [dict size $spares_before] spare cells, A1 [dict size $spares_after]"
}

puts "A0: $::env(SPARES_BEFORE), A1: $::env(SPARES_AFTER)"
puts "$level: [dict size $spares_after] spare cells, [llength $gates] gates and [llength $flops] flops used by A1"
foreach item [concat $gates $flops] {
    puts "  $item"
}
if {[llength $gates] >= $limit} {
    lappend failures "[llength $gates] spare gates used, the limit is under $limit"
}
if {[llength $failures]} {
    puts "A1 SPARES FAIL $level: [join $failures {; }]"
    exit 1
}
puts "A1 SPARES PASS $level: [llength $gates] spare gates, under $limit"
