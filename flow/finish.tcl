read_db $::env(FLOW)/route.odb
source flow/settings.tcl

# filler
# Plain fill cells only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_supplies
check_placement -verbose

source flow/rename_nets.tcl
write_db $::env(FLOW)/fill.odb
