read_db $::env(FLOW)/place.odb
source flow/settings.tcl
read_sdc constraints/brx_wideband.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# middle band
set south_top [$core yMin]
set north_bottom [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros $box
    if {[$box yMin] - [$core yMin] < [ord::microns_to_dbu 100]} { set south_top [expr {max($south_top, [$box yMax])}] }
    if {[$core yMax] - [$box yMax] < [ord::microns_to_dbu 100]} { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
}
set band_y [expr {($south_top + $north_bottom) / 2}]

# A trunk buffer that would land on an SRAM or its halo moves to the nearer side of it.
proc trunk_buffer {name x y input} {
    global block core site_width row_height trunk_master macros
    set halo [ord::microns_to_dbu 12]
    set width [$trunk_master getWidth]
    foreach box $macros {
        if {$x + $width < [$box xMin] - $halo || $x > [$box xMax] + $halo} continue
        if {$y + $row_height < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
        set below [expr {[$box yMin] - $halo - $row_height}]
        set above [expr {[$box yMax] + $halo}]
        set y [expr {$y - $below < $above - $y ? $below : $above}]
    }
    set x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $row * $row_height}]

    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# core trunk
# From the root a clkbuf_16 drives the drop to the middle of the band. There a pair of them
# drives the west and east halves of the spine, each to two taps. The taps split the
# register and SRAM sinks into four groups of equal count by x, because the west half holds
# most of the flops, and groups of equal width gave the west taps trees twice as large.
# The clock gates take their own clkbuf_16 beside the root, a level above the taps, because
# a gate's tree keeps its root buffer (an sdlclkp_4 is too weak for the branches) and is
# one level deeper than a tap's.
set root [$block findInst u_clock_mux.u_core_mux.u_cell]
set clk_core [[$root findITerm Y] getNet]
set sinks {}
foreach iterm [$clk_core getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}

lassign [$root getLocation] root_x root_y
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_x [expr {[$core xMin] + $core_width / 2}]

foreach iterm $sinks { $iterm disconnect }
set drop [trunk_buffer clk_core_trunk_0 $root_x [expr {$root_y - 2 * $row_height}] $clk_core]
set width [$trunk_master getWidth]
set gate_trunk [trunk_buffer clk_core_trunk_gates [expr {$root_x + $width}] [expr {$root_y - 2 * $row_height}] $clk_core]
set halves {}
foreach side {west east} offset [list [expr {-$width}] $width] {
    dict set halves $side [trunk_buffer clk_core_trunk_$side [expr {$core_x + $offset}] $band_y $drop]
}

# tap groups
set sink_xs {}
foreach iterm $sinks {
    if {[string match sky130_fd_sc_hd__sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sink_xs $x
}
set sink_xs [lsort -integer $sink_xs]
set count [llength $sink_xs]
set bounds {}
set taps {}
for {set tap 0} {$tap < 4} {incr tap} {
    if {$tap > 0} { lappend bounds [lindex $sink_xs [expr {$tap * $count / 4}]] }
    set x [lindex $sink_xs [expr {(2 * $tap + 1) * $count / 8}]]
    set half [dict get $halves [expr {$tap < 2 ? "west" : "east"}]]
    lappend taps [list $x [trunk_buffer clk_core_tap_$tap $x $band_y $half]]
}

set gated {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
        $iterm connect $gate_trunk
        lappend gated [[$inst findITerm GCLK] getNet]
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set tap 0
    foreach bound $bounds {
        if {$x >= $bound} { incr tap }
    }
    $iterm connect [lindex $taps $tap 1]
}
foreach tap $taps {
    puts "[[lindex $tap 1] getName]: [expr {[llength [[lindex $tap 1] getITerms]] - 1}] sinks"
}

# aclk root
# The aclk mux drives a clkbuf_16 beside it, so that its tree starts from a strong driver.
set aclk_mux [$block findInst u_clock_mux.u_aclk_mux.u_cell]
set aclk_int [[$aclk_mux findITerm Y] getNet]
set aclk_sinks {}
foreach iterm [$aclk_int getITerms] {
    if {[$iterm isInputSignal]} { lappend aclk_sinks $iterm }
}
foreach iterm $aclk_sinks { $iterm disconnect }
lassign [$aclk_mux getLocation] x y
set aclk_int [trunk_buffer aclk_trunk $x [expr {$y - 2 * $row_height}] $aclk_int]
foreach iterm $aclk_sinks { $iterm connect $aclk_int }

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder moves the driver of each net that it builds on to the middle of its sinks,
# which suits the taps. The aclk buffer stays beside its mux.
detailed_placement
[$block findInst aclk_trunk] setPlacementStatus FIRM

# trees below the taps, the clock gates and the aclk root
set tree_nets [concat [lmap tap $taps { [lindex $tap 1] getName }] [lmap net $gated { $net getName }] \
    [$aclk_int getName]]
# Clusters are left to the tree builder. With 30 sinks in 100 um, some sinks and the SRAMs
# hung one level above the leaves, and the sinks of one tree spread over up to 0.7 ns.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -no_insertion_delay -apply_ndr none -dont_use_dummy_load
detailed_placement

# timing with the tree
# Port budgets count from the mean clock arrival, so the SDC is read again now that clocks
# are propagated.
set ::clock_tree_built 1
read_sdc constraints/brx_wideband.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source flow/clock_balance.tcl
report_clock_skew > $::env(FLOW)/reports/cts_skew.rpt
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

write_db $::env(FLOW)/cts_tree.odb
