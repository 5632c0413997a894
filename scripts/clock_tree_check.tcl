# skew and insertion delay of clk_core at one corner in one functional mode
set flow $::env(FLOW)
set mode $::env(MODE)
set corner $::env(CORNER)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$flow/final_$corner.spef"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set library [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]

read_db $odb
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $flow/kit/$sram.lib
}
set ::clock_tree_built 1
read_sdc constraints/brx_$mode.sdc
if {$spef ne "none"} {
    read_spef $spef
} else {
    set_wire_rc -signal -resistance 8.929e-4 -capacitance 1.724e-4
    set_wire_rc -clock -resistance 1.567e-4 -capacitance 2.150e-4
    estimate_parasitics -placement
}

# limits and the budget at ss
set skew_limit 0.6
set insertion_limit 3.5
set budget {root 0.75 trunk 1.5 branch 1.0}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "no clk_core arrival at $pin" }
    return $value
}

# sinks
# Register clock pins of clk_core, SRAM clock pins included, and the tap that each hangs from.
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */clk1 $name]} continue
    lappend sinks $name
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {"$name/clk0" ni $sinks} { lappend sinks "$name/clk0" }
}
if {[llength $sinks] < 5000} { error "only [llength $sinks] clk_core sinks found" }

set root [arrival u_clock_mux.u_core_mux.u_cell/Y]
set taps {}
foreach inst [$block getInsts] {
    if {[string match clk_core_tap_* [$inst getName]]} { lappend taps [$inst getName]/Y }
}
if {[llength $taps] != 40} { error "expected 40 trunk taps, found [llength $taps]" }
set tap_arrivals [lmap tap $taps { arrival $tap }]

set earliest ""
set latest ""
set window_earliest ""
set window_latest ""
foreach sink $sinks {
    set value [arrival $sink]
    if {$earliest eq "" || $value < $earliest} { set earliest $value; set earliest_pin $sink }
    if {$latest eq "" || $value > $latest} { set latest $value; set latest_pin $sink }
    if {![string match u_window.* $sink]} continue
    if {$window_earliest eq "" || $value < $window_earliest} { set window_earliest $value }
    if {$window_latest eq "" || $value > $window_latest} { set window_latest $value }
}
set skew [expr {$latest - $earliest}]
set trunk [expr {[tcl::mathfunc::max {*}$tap_arrivals] - $root}]
set branch [expr {$latest - [tcl::mathfunc::min {*}$tap_arrivals]}]

set failed {}
if {$skew > $skew_limit} { lappend failed "skew" }
if {$latest > $insertion_limit} { lappend failed "insertion" }

set sources [lmap source [get_property [get_clocks clk_core] sources] { get_full_name $source }]

set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "build/checks"}]
file mkdir $checks
set report [open $checks/clock_tree_${mode}_$corner.txt w]
foreach channel [list stdout $report] {
    puts $channel "clk_core from [join $sources {, }] in $mode at $corner, [llength $sinks] sinks"
    puts $channel [format "insertion  %.3f ns (limit %.1f) at %s" $latest $insertion_limit $latest_pin]
    puts $channel [format "earliest   %.3f ns at %s" $earliest $earliest_pin]
    puts $channel [format "skew       %.3f ns (limit %.1f)" $skew $skew_limit]
    puts $channel [format "root       %.3f ns (budget %.2f at ss)" $root [dict get $budget root]]
    puts $channel [format "trunk      %.3f ns (budget %.2f at ss), taps %.3f to %.3f" $trunk \
        [dict get $budget trunk] [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals]]
    puts $channel [format "branch     %.3f ns (budget %.2f at ss)" $branch [dict get $budget branch]]
    puts $channel [format "window     %.3f to %.3f ns, all sinks %.3f to %.3f ns" $window_earliest $window_latest \
        $earliest $latest]
    puts $channel [expr {[llength $failed] ? "CLOCKTREE FAIL [join $failed {, }]" : "CLOCKTREE PASS"}]
}
close $report
if {[llength $failed]} { exit 1 }
