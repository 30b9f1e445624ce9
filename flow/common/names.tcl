# A Verilog module has one name space for its nets and its instances, and write_verilog does not
# resolve a clash between them (the spare clusters' tie nets take the names of their tie cells).
# Such a net is renamed before the final database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
utl::report "names: $renamed nets renamed apart from instances of the same name"
