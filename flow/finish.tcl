read_db $::env(FLOW)/route.odb
source flow/settings.tcl

# filler
# Plain fill cells only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_supplies
check_placement -verbose

# A net that shares its name with an instance would have its SPEF nodes read as that
# instance's pins, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

set flow $::env(FLOW)
write_db $flow/final.odb
write_def $flow/final.def
write_verilog $flow/final.v
