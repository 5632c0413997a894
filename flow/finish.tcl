read_db $::env(FLOW)/detail_route.odb
source flow/settings.tcl

# filler
# Plain fill cells only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_supplies
check_placement -verbose

set flow $::env(FLOW)
write_db $flow/final.odb
write_def $flow/final.def
write_verilog $flow/final.v
write_verilog -include_pwr_source $flow/final_power.v
