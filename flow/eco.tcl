read_db $::env(FLOW)/fill.odb
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# timing on the extracted wires
# The routed wires are longer and slower than the estimates that placement and global
# routing repaired against, so the last repair reads the extraction at each corner.
set ::clock_tree_built 1
read_sdc constraints/brx_wideband.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
read_spef -corner ss $::env(FLOW)/fill_ss.spef
read_spef -corner ff $::env(FLOW)/fill_ff.spef
set reports $::env(FLOW)/reports
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_tns >> $reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_count 100 -digits 4 >> $reports/eco_before.rpt

# extraction at the sign-off's corners
source flow/reroute_nets.tcl
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X

proc read_extraction {} {
    foreach corner {ss ff} model {max min} {
        extract_parasitics -ext_model_file $::rules.$model.calibre
        write_spef $::env(FLOW)/eco_$corner.spef
    }
    read_spef -corner ss $::env(FLOW)/eco_ss.spef
    read_spef -corner ff $::env(FLOW)/eco_ff.spef
}

# pins over a share of their limits
# report_check_types -violators leaves out capacitance misses that the full listing shows,
# such as an SRAM output at 27.77 fF against 27.56 fF, so the listing is read instead.
proc pins_over {share} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count 1000 -digits 6 -no_line_splits
    set report [sta::redirect_string_end]
    if {![regexp {\((VIOLATED|MET)\)} $report]} { error "no slew or capacitance listing to read" }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)$} $line -> name limit value]
                && $value > $share * $limit} {
            lappend pins $name
        }
    }
    return $pins
}

# drivers still over a limit
# repair_design finds the failing nets on the extraction but plans its fix on the estimated
# wire, which reads the long nets beside the SRAMs up to 1.6 times low, so it leaves them over.
# Each net that the extraction still shows above 90% of a limit after the repair gets the
# strongest cell of its driver's kind, and an SRAM output a buffer beside its pin.
proc repair_over_limit {} {
    set nets {}
    foreach name [pins_over 0.9] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports $name] }
        dict set nets [get_nets -of_objects $pin] 1
    }
    set sized 0
    set buffered 0
    foreach net [dict keys $nets] {
        set driver [[sta::sta_to_db_net $net] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [$driver getBBox]
            insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name eco_sram \
                -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]]
            incr buffered
        } elseif {[regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> kind size]} {
            foreach strongest {16 12 8 6 4 2} {
                set master [[ord::get_db] findMaster $kind$strongest]
                if {$master ne "NULL"} break
            }
            if {$strongest > $size} {
                $inst swapMaster $master
                incr sized
            }
        }
    }
    puts "$sized drivers sized up, $buffered SRAM outputs buffered"
}

# repair rounds on extracted wires
# The first round reads the extraction of the filled database. A net that the repair adds
# has no extracted wire, so its driver is sized as if it drove nothing. Every later round
# extracts the routed result again and repairs what that shows, until no slew or
# capacitance limit is broken, in four rounds at most.
set_dont_use sky130_fd_sc_hd__clkbuf_1
remove_fillers

for {set round 1} {$round <= 4} {incr round} {
    if {$round > 1} {
        read_extraction
        set misses [llength [pins_over 1.0]]
        puts "eco round $round: $misses pins over their slew or capacitance limit"
        if {$round > 2 && $misses == 0} break
    }
    set before [cell_places]
    global_route -start_incremental
    if {$round == 1} { source flow/clock_eco.tcl }
    repair_design -slew_margin 10 -cap_margin 10
    repair_over_limit
    repair_timing -setup -setup_margin 0.15 -repair_tns 100
    repair_timing -hold -hold_margin 0.05 -repair_tns 100
    detailed_placement
    check_placement -verbose
    puts "eco round $round:"
    remove_changed_wires $before
    access_cells eco route_$round
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
    route_changed eco route_$round -output_drc $reports/eco_route_drc_$round.rpt -verbose 1
}

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/antenna_eco_$round.rpt]
    puts "eco antenna round $round: $violations nets"
    if {$violations == 0} break
    set before [cell_places]
    repair_antennas -ratio_margin 10
    detailed_placement
    remove_changed_wires $before
    access_cells eco antenna_$round
    route_changed eco antenna_$round -output_drc $reports/eco_antenna_drc_$round.rpt -verbose 1
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_supplies
check_placement -verbose

source flow/rename_nets.tcl
set flow $::env(FLOW)
write_db $flow/final.odb
write_def $flow/final.def
write_verilog $flow/final.v

# limits on the written database
# The antenna rounds add diodes and route nets again after the last repair. The extraction
# drops the router's patches, so it runs only once the database is written.
read_extraction
puts "eco: [llength [pins_over 1.0]] pins over their slew or capacitance limit"
report_check_types -max_slew -max_capacitance -max_count 100 -digits 4 > $reports/eco_after.rpt
report_worst_slack -max >> $reports/eco_after.rpt
report_worst_slack -min >> $reports/eco_after.rpt
