# The slice's views are timed with 4 fF on each output. Its outputs into the top's logic run up to
# three slices' height to the strip, and in the first global route of the top rebuilt on the routed
# slice u_slice7/init_done took 531 ps into 38.7 fF, which missed setup at the command buffers'
# clock gates by 48.7 ps. Each such output therefore gets a buffer beside its pin, which takes
# the net's loads.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} {
        continue
    }
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        # short nets, such as those to the port buffers beside the slices, keep their wire
        set box [$iterm getBBox]
        set reach 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} {
                continue
            }
            set far [[$other getInst] getBBox]
            set reach [expr {max($reach, abs([$far xMin] - [$box xMin]) + abs([$far yMin] - [$box yMin]))}]
        }
        if {$reach < $::env(SLICE_OUTPUT_REACH) * [$block getDefUnits]} {
            continue
        }
        # by odb, since insert_buffer stops on the placer's parasitics state here (EST-0104)
        set name [string map {[ _ ] {}} "[$slice getName]_[[$iterm getMTerm] getName]"]
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        set wire [odb::dbNet_create $block "${name}_wire"]
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                $other disconnect
                $other connect $wire
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $wire
        incr count
    }
}
puts "slice outputs: $count buffered beside their pins"
