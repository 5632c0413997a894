read_db $::env(FLOW)/detail_route.odb
source flow/settings.tcl
set_thread_count 8
set_routing_layers -signal met1-met4 -clock met3-met4

# antennas after detailed routing
# Long met1 runs that global routing did not foresee still break the side-area rule here.
# Diodes go in beside the gates and the router then joins them.
source flow/reroute_nets.tcl
set reports $::env(FLOW)/reports
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/antenna_round_$round.rpt]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    set before [cell_places]
    repair_antennas -ratio_margin 10
    detailed_placement
    remove_changed_wires $before
    access_cells route_antennas $round
    route_changed route_antennas $round -output_drc $reports/route_antennas_drc_$round.rpt -verbose 1
}
if {[check_antennas -report_file $reports/antenna_route.rpt] != 0} {
    puts "antenna violations remain after three rounds"
}

write_db $::env(FLOW)/route.odb
