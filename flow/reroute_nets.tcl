# nets to route again after cells were added, resized or moved on a routed block
# The wires of every net on a changed cell are removed, and so are those of the cells
# within 5 um of it: a new diode or buffer can take the only access point of a neighbour's
# pin, which the router then reports as DRT-1231 on a net that was not touched.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc remove_changed_wires {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
    }
    set count [remove_wires_near $changed]
    puts "[llength $changed] cells changed, $count nets to route again"
}

proc remove_wires_near {cells} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 5]
    set bin [ord::microns_to_dbu 20]

    set bins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
    }

    set nets {}
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins "$bx $by"]} continue
                foreach near [dict get $bins "$bx $by"] {
                    set other [$near getBBox]
                    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
                    foreach iterm [$near getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
                    }
                }
            }
        }
    }
    # A net routed again takes the default rule: the incremental router left double-width
    # clock nets open (DRT-0206).
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net setNonDefaultRule NULL
    }
    return [dict size $nets]
}

# pins without access point
# A net taken up can reach pins far from the changed cells, where wires that stay may cover a
# pin's only access point. The router then stops with DRT-1231, and a second route in the same
# session does not recover. The stage records the pin's cell and stops, and make runs it again:
# the new run takes up the nets around the recorded cells in the same round as well.
proc access_cells {stage round} {
    set file $::env(FLOW)/reports/${stage}_access.txt
    set cells {}
    if {![file exists $file]} { return $cells }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(\S+) (\S+)$} $line -> recorded name]} { error "$file: line not understood: $line" }
        if {$recorded ne $round} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "$file: no instance $name" }
        lappend cells $inst
    }
    close $channel
    if {[llength $cells]} {
        puts "$stage round $round: [remove_wires_near $cells] nets around [llength $cells] recorded cells to route again"
    }
    return $cells
}

proc route_changed {stage round args} {
    if {![catch {tee -variable output [list detailed_route {*}$args]} message]} return
    if {![regexp {Pin (\S+)/\S+ does not have access point} $output -> name]} { error $message }
    set channel [open $::env(FLOW)/reports/${stage}_access.txt a]
    puts $channel "$round $name"
    close $channel
    error "$stage round $round: no access point on $name, recorded for the next run"
}
