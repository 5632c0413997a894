read_db $::env(FLOW)/floorplan.odb
source flow/settings.tcl

# taps and halos
# Rows stop 10 um short of every SRAM, and a placement blockage over the same ring keeps the
# global placer out of it too. Row pieces under 14 um would get no tap, so they are dropped:
# that leaves the 10 um between the west and east SRAMs' halos and the core edge empty.
set halo 10
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo \
    -halo_width_y $halo -row_min_width 14
foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    create_blockage -region [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# port 1 ties
# Each tie cell of an SRAM's idle port is fixed beside its pin, in the first row past the halo
# on the port 1 side: the strip between the SRAM and the core edge for both rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [ord::microns_to_dbu $halo]

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# The taps placed so far, by row, with a site of padding on each side.
set used {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
}

set ties 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    if {[$sram getOrient] eq "MX"} {
        set rows [expr {[$box yMin] - $margin - $row_height - [$core yMin]}]
        set y [expr {[$core yMin] + ($rows / $row_height) * $row_height}]
    } else {
        set rows [expr {[$box yMax] + $margin - [$core yMin] + $row_height - 1}]
        set y [expr {[$core yMin] + ($rows / $row_height) * $row_height}]
    }
    foreach iterm [$sram getITerms] {
        if {![regexp {^(csb1|clk1|addr1)} [[$iterm getMTerm] getName]]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            error "[$sram getName]/[[$iterm getMTerm] getName] is not tied"
        }
        set tie [$driver getInst]
        set width [[$tie getMaster] getWidth]
        set x [expr {min(max([lindex [$iterm getAvgXY] 1], [$box xMin]), [$box xMax])}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set free 0
        while {!$free} {
            set free 1
            foreach span [dict get $used $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    incr x $site_width
                    break
                }
            }
        }
        $tie setOrient [dict get $row_orient $y]
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        dict lappend used $y [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
        incr ties
    }
}
puts "port 1 ties: $ties"

write_db $::env(FLOW)/tapcell.odb
