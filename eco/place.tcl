read_db $::env(BASE)/final.odb
source flow/settings.tcl
source flow/reroute_nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW)/reports

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set ::clock_tree_built 1
read_sdc constraints/brx_wideband.sdc

# existing cells fixed and kept from resizing
# Only the new nets are left open to repair, so every existing net is held too, once the
# edits have been made.
set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
}
set held {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial]} { lappend held $net }
}
set before [cell_places]
global_route -start_incremental

# history registers
set flops [get_cells {u_timing_loop.earlier_i*_reg u_timing_loop.earlier_q*_reg}]
if {[llength $flops] != 80} { error "[llength $flops] history registers found, 80 expected" }
set centre_x 0
set centre_y 0
foreach flop $flops {
    set box [[sta::sta_to_db_inst $flop] getBBox]
    set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 2 / 80}]
    set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 2 / 80}]
}

# the loop's start
# Synthesis merged the timing loop's start (the sequencer's replay_start) with read_start, an
# equal register. The new buffer taps the net of its buffer tree that has a load closest to
# the history registers.
set tap ""
set nets [list [sta::sta_to_db_net [get_nets -of_objects [get_pins read_start_reg/Q]]]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$tap eq "" || $distance < $tap_distance} {
            set tap $net
            set tap_distance $distance
        }
    }
}
puts "start tapped from [$tap getName], [ord::dbu_to_microns $tap_distance] um from the history registers"

# clear gates and the start buffer
# Each gate passes the register's next value while start is low.
set start [odb::dbNet_create $block u_timing_loop.history_clear]
set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] u_timing_loop.history_clear_buf]
[$buffer findITerm A] connect $tap
[$buffer findITerm X] connect $start
set gates {}
foreach flop $flops {
    set register [sta::sta_to_db_inst $flop]
    set name [regsub {_reg$} [$register getName] {}]
    set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2b_1] ${name}_clear]
    set next [odb::dbNet_create $block ${name}_cleared]
    set d [$register findITerm D]
    [$gate findITerm B] connect [$d getNet]
    $d disconnect
    $d connect $next
    [$gate findITerm A_N] connect $start
    [$gate findITerm X] connect $next
    lappend gates $gate $register
}

# fill index, by row
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $row]
}
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
dict for {y list} $fills { dict set fills $y [lsort -integer -index 0 $list] }

# room beside a point
# The fill cells of the nearest run in the same or a neighbouring row that is wide enough are
# removed, the cell is placed in their place, and the rest of the gap is filled again later.
set removed {}
proc make_room {inst x y} {
    global rows fills removed
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach [ord::microns_to_dbu 20]
    set best ""
    foreach row_y [dict keys $rows] {
        if {abs($row_y - $y) > 2 * $height || ![dict exists $fills $row_y]} continue
        set run_start ""
        set run_end ""
        foreach fill [concat [dict get $fills $row_y] {{{} {} {}}}] {
            lassign $fill fill_start fill_end
            if {$fill_start ne "" && $fill_start == $run_end} {
                set run_end $fill_end
                continue
            }
            if {$run_start ne "" && $run_end - $run_start >= $width
                    && $run_end > $x - $reach && $run_start < $x + $reach} {
                set site [ord::microns_to_dbu 0.46]
                set place [expr {max($run_start, min($run_end - $width, $x - $width / 2))}]
                set place [expr {$run_start + ($place - $run_start) / $site * $site}]
                set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $place] }
            }
            set run_start $fill_start
            set run_end $fill_end
        }
    }
    if {$best eq ""} { error "no room for [$inst getName] within 20 um" }
    lassign $best cost row_y place
    set kept {}
    foreach fill [dict get $fills $row_y] {
        lassign $fill fill_start fill_end fill_inst
        if {$fill_end > $place && $fill_start < $place + $width} {
            lappend removed [$fill_inst getName]
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $fill
        }
    }
    dict set fills $row_y $kept
    $inst setOrient [[lindex [dict get $rows $row_y] 0] getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
}

foreach {gate register} $gates {
    set box [$register getBBox]
    make_room $gate [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
}
make_room $buffer $centre_x $centre_y
global_connect

# repair of the new nets
dict for {name was} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getType] ne "CORE_SPACER"} { $inst setDoNotTouch 1 }
}
foreach net $held { $net setDoNotTouch 1 }
estimate_parasitics -placement
set placed [cell_places]
repair_design
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]]} { lappend added $inst }
}
set count 0
foreach inst $added {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        lassign [$inst getLocation] x y
        make_room $inst $x $y
    }
    if {![dict exists $placed $name]} { $inst rename u_timing_loop.history_clear_buf[incr count] }
}
global_connect
check_placement -verbose

# existing cells as they were
dict for {name was} $status {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $was placement touch
    $inst setPlacementStatus $placement
    $inst setDoNotTouch $touch
}
foreach net $held { $net setDoNotTouch 0 }

remove_changed_wires $before
global_route -end_incremental -congestion_report_file $reports/congestion_history_clear.rpt

set file [open $reports/history_clear_place.txt w]
puts $file "start tap [$tap getName]"
puts $file "fill cells removed [llength $removed]"
foreach name [lsort $removed] { puts $file "removed $name" }
close $file
puts "history clear: [expr {[llength $gates] / 2}] gates placed with the start buffer, [llength $removed] fill cells removed"
write_db $::env(FLOW)/place.odb
