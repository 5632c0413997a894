# Trial only (run 24): the route stage's first detailed route (24 passes) on a trial's cone
# database, with the database written whatever the router leaves, so that its timing can be
# read. Usage from the project's root: FLOW=FOLDER openroad -no_init -exit runs/24-trials/route_any.tcl
read_db $::env(FLOW)/cone.odb
source flow/settings.tcl
set_thread_count 6
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $::env(FLOW)/reports/route_any_drc.rpt -droute_end_iter 24 -verbose 1
write_db $::env(FLOW)/route.odb
