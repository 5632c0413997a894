read_db $::env(FLOW)/place.odb
source flow/settings.tcl
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $::env(FLOW)/reports

# the new and touched nets
# The router keeps every other wire and repairs only where the new cells or wires conflict.
detailed_route -output_drc $reports/history_clear_route_drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/antenna_history_clear.rpt]
if {$violations} { error "$violations nets break the antenna rule after the incremental route" }

write_db $::env(FLOW)/route.odb
