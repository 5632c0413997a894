# A net that shares its name with an instance would have its SPEF nodes read as that
# instance's pins, and the netlist would declare the name twice, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
