# scan flops
# Every flop that scan_clk reaches in shift becomes its scan twin, except the reset
# synchronizers of the clock mux. The scan enables join scan_en now and the scan inputs are
# left open until the chains are stitched after placement.
read_sdc constraints/brx_shift.sdc

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach cell [all_registers -clock scan_clk -edge_triggered -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if {![string match sky130_fd_sc_hd__df* [[$flop getMaster] getName]]} continue
    if {[string match u_clock_mux.*reset* [get_full_name $cell]]} continue
    lappend flops $flop
}

foreach flop $flops {
    set name [$flop getName]
    set plain [[$flop getMaster] getName]
    set twin [[ord::get_db] findMaster [string map {__df __sdf} $plain]]
    if {$twin eq "NULL"} { error "$plain of $name has no scan twin" }
    set connections {}
    foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
}
puts "scan flops: [llength $flops]"
