read_db $::env(FLOW)/global_route.odb
source flow/settings.tcl
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4

set reports $::env(FLOW)/reports
detailed_route -output_drc $reports/detail_route_drc.rpt -output_maze $reports/detail_route_maze.log -verbose 1
check_antennas -report_file $reports/antenna_detail_route.rpt

write_db $::env(FLOW)/detail_route.odb
