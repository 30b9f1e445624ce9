# Hold slack at FF of every SRAM input pin of the routed slice, and each SRAM clock's lead over the
# mean of the registers that launch into it, from sign-off's own extraction.
foreach library $::env(FAST_LIB_FILES) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/rmt_slice_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set worst inf
    set worst_pin ""
    set count 0
    foreach pin [get_pins $name/*_in*] {
        set slack [get_property $pin slack_min_rise]
        set fall [get_property $pin slack_min_fall]
        if {$fall ne "" && $fall ne "INF" && ($slack eq "" || $slack eq "INF" || $fall < $slack)} {
            set slack $fall
        }
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        incr count
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    set clock [get_property [get_pins $name/clk] arrival_max_rise]
    set launch {}
    foreach start [get_fanin -flat -startpoints_only -to [get_pins $name/*_in*]] {
        if {[get_property $start direction] eq "input" && [string match */CLK [get_full_name $start]]} {
            lappend launch [get_property $start arrival_max_rise]
        }
    }
    set mean [expr {[llength $launch] ? [tcl::mathop::+ {*}$launch] / [llength $launch] : 0}]
    puts [format "SRAM %-34s inputs %4d  worst hold %6.1f ps at %-48s clock %6.1f ps, launch mean %6.1f ps, lead %5.1f ps" \
        $name $count $worst $worst_pin $clock $mean [expr {$mean - $clock}]]
}
