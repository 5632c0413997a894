read_db $::env(FLOW)/route.odb
source flow/settings.tcl
source eco/route_markers.tcl
set_thread_count 6
set_routing_layers -signal met1-met4 -clock met3-met4
set block [ord::get_db_block]
set reports $::env(FLOW)/reports

# fill beside the gates of the nets that break the rule
# Outside the cones' region the fill is still in place, and repair_antennas looks for a free
# site for each diode in the gate's row, 25 sites to either side, among the locked cells; it
# found none for 8 diodes, which the legalizer could not place either (DPL-0036, run 23).
# The fill cells within 15 um across and 10 um up or down of every input pin's cell of each
# net that the check reports go, and eco/fill.tcl fills the gaps again. The check's report
# names each such net on a line of its own, and their count must be the check's figure.
proc report_nets {file count} {
    set nets {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)$} $line - name]} { lappend nets $name }
    }
    close $handle
    if {[llength $nets] != $count} { error "$file names [llength $nets] nets, the check counted $count" }
    return $nets
}

proc remove_fill_near {nets} {
    set block [ord::get_db_block]
    set reach_x [ord::microns_to_dbu 15]
    set reach_y [ord::microns_to_dbu 10]
    set bin [ord::microns_to_dbu 20]
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
    }
    set removed {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "the antenna report names $name, which is not in the database" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x0 [expr {[$box xMin] - $reach_x}]
            set y0 [expr {[$box yMin] - $reach_y}]
            set x1 [expr {[$box xMax] + $reach_x}]
            set y1 [expr {[$box yMax] + $reach_y}]
            for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                    if {![dict exists $bins "$bx $by"]} continue
                    foreach spacer [dict get $bins "$bx $by"] {
                        if {[dict exists $removed [$spacer getName]]} continue
                        set other [$spacer getBBox]
                        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
                        dict set removed [$spacer getName] $spacer
                    }
                }
            }
        }
    }
    foreach spacer [dict values $removed] { odb::dbInst_destroy $spacer }
    return [dict size $removed]
}

# wires in boxes
# Every net of a cell that reaches into one of the boxes (in database units) is routed
# again, clock nets aside as in the cone stage, and so are the extra nets given.
proc remove_wires_in {boxes extra} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $extra {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set inside 0
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $nets]
}

# antenna repair
# The copied cones' nets never had the diodes that the flow adds at global route. Each round
# adds diodes, legalizes them with every other cell locked and routes the touched nets again,
# and the stage stops on any route violation that this leaves. Nothing is buffered or resized
# after routing.
set passes 24
set round 0
set diodes 0
while {[set violations [check_antennas -report_file $reports/antenna_history_clear_$round.rpt]] && $round < 3} {
    incr round
    puts "antenna round $round: $violations nets"
    set file $reports/antenna_history_clear_[expr {$round - 1}].rpt
    puts "antenna round $round: [remove_fill_near [report_nets $file $violations]] fill cells removed"
    set status {}
    foreach inst [$block getInsts] {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    # A diode keeps a site free on either side: without that, the legalizer set diodes into
    # the two-site gaps that the padding of the copied cells leaves for pin access, and the
    # router stood at 141 violations there after 8 passes (run 23).
    set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1
    repair_antennas -ratio_margin 10
    set new {}
    foreach inst [$block getInsts] {
        if {![dict exists $status [$inst getName]]} {
            $inst setPlacementStatus PLACED
            lappend new [$inst getName]
        }
    }
    incr diodes [llength $new]
    puts "antenna round $round: [llength $new] diodes"
    # The 1.0 layout's own diodes abut their neighbours, so the padding moves from the master
    # to the new diodes before the check.
    set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 0 -right 0
    if {[llength $new]} { set_placement_padding -instances [get_cells $new] -left 1 -right 1 }
    detailed_placement
    check_placement -verbose
    dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }
    # The nets that gained a diode are routed again. In the first round so is every net of the
    # cones' region (the copied cells' box and 20 um around it), as in the cone stage: routing
    # the diodes' 23 nets alone, the router stood at 132 violations after 8 passes, and with the
    # nets of every cell within 5 um of a diode (454) at 81 after 24 (run 23). A later round
    # adds a diode or two, and routing the whole region again for them gave the router new
    # long nets: in run 23's trial F the second round's region route (2,023 nets) ended clean
    # after 18 passes, and one of its nets then broke the rule (met3 side area 403, limit 400).
    # Later rounds therefore route again only the diodes' nets and the nets of every cell
    # within 5 um of a new diode.
    set diode_nets {}
    set boxes {}
    set near [ord::microns_to_dbu 5]
    foreach name $new {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend diode_nets [[$iterm getNet] getName] }
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
            [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
    }
    if {$round == 1} {
        set reach [ord::microns_to_dbu 20]
        set x0 ""
        foreach inst [$block getInsts] {
            if {![string match cone* [$inst getName]]} continue
            set box [$inst getBBox]
            if {$x0 eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1 }
            lassign [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]] x0 y0 x1 y1
        }
        if {$x0 eq ""} { error "no copied cone cell in the database" }
        set region [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
        puts "antenna round $round: [remove_wires_in [list $region] $diode_nets] nets to route again, region [lmap v $region {ord::dbu_to_microns $v}] um"
    } else {
        puts "antenna round $round: [remove_wires_in $boxes $diode_nets] nets to route again, within 5 um of [llength $new] diodes"
    }
    detailed_route -output_drc $reports/history_clear_antenna_drc_$round.rpt -droute_end_iter $passes -verbose 1
    set markers [route_markers $reports/history_clear_antenna_drc_$round.rpt]

    # What the router leaves is routed again in up to three rounds: the markers' nets and
    # every net of a cell within 5 um of a marker.
    set repair 0
    while {[llength $markers] && $repair < 3} {
        incr repair
        puts "antenna round $round, route round $repair: [llength $markers] violations"
        report_markers $markers
        set boxes {}
        set names {}
        foreach marker $markers {
            lassign [dict get $marker box] mx0 my0 mx1 my1
            lappend boxes [list [expr {[ord::microns_to_dbu $mx0] - [ord::microns_to_dbu 5]}] \
                [expr {[ord::microns_to_dbu $my0] - [ord::microns_to_dbu 5]}] \
                [expr {[ord::microns_to_dbu $mx1] + [ord::microns_to_dbu 5]}] \
                [expr {[ord::microns_to_dbu $my1] + [ord::microns_to_dbu 5]}]]
            lappend names {*}[dict get $marker nets]
        }
        puts "antenna round $round, route round $repair: [remove_wires_in $boxes $names] nets to route again"
        detailed_route -output_drc $reports/history_clear_antenna_drc_${round}_$repair.rpt -droute_end_iter $passes -verbose 1
        set markers [route_markers $reports/history_clear_antenna_drc_${round}_$repair.rpt]
    }
    if {[llength $markers]} {
        report_markers $markers
        error "[llength $markers] route violations after antenna round $round and $repair route rounds"
    }
}
if {$violations} { error "$violations nets break the antenna rule after $round rounds of repair" }
puts "antenna rounds: $round, diodes: $diodes"

write_db $::env(FLOW)/antenna.odb
