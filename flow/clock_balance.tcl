set block [ord::get_db_block]

# tap root buffers
# The tree builder puts its own root buffer right beside each tap, so the tap drives that
# buffer alone. It is removed, and the tap drives the first branch buffers itself.
set root_buffers {}
set taps {}
foreach inst [$block getInsts] {
    if {![string match clk_core_tap_* [$inst getName]]} continue
    lappend taps $inst
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match sky130_fd_sc_hd__clkbuf_* [[[lindex $loads 0] getMaster] getName]]} {
        lappend root_buffers [[lindex $loads 0] getName]
    }
}
# remove_buffers without arguments strips every buffer, the clock tree included.
if {[llength $taps] == 0 || [llength $root_buffers] != [llength $taps]} {
    error "found [llength $root_buffers] tree root buffers for [llength $taps] clock taps"
}
remove_buffers {*}$root_buffers
estimate_parasitics -placement

# sinks below a clock pin
proc clock_sinks {pin} {
    set sinks {}
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sky130_fd_sc_hd__clkbuf_* [get_property $cell ref_name]]} {
            lappend sinks {*}[clock_sinks [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

proc arrival_range {pins} {
    set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
    return [list [lindex $values 0] [lindex $values end]]
}

# early gate trees
# The clock gates hang on their own buffer beside the root. A gate with a small tree (the
# lane's sign gate has 128 flops) then clocks its flops ahead of every tap sink, so it gets
# a delay cell ahead of its clock pin.
set tap_earliest ""
foreach inst $taps {
    lassign [arrival_range [clock_sinks [get_pins [$inst getName]/X]]] earliest latest
    if {$tap_earliest eq "" || $earliest < $tap_earliest} { set tap_earliest $earliest }
}
set delays 0
foreach clock_pin [get_pins -of_objects [get_nets clk_core_trunk_gates] -filter "direction == input"] {
    set gate [get_cells -of_objects $clock_pin]
    lassign [arrival_range [clock_sinks [get_pins -of_objects $gate -filter "direction == output"]]] earliest latest
    puts [format "%s: sinks %.3f to %.3f ns, taps from %.3f ns" [get_full_name $gate] $earliest $latest $tap_earliest]
    if {$latest >= $tap_earliest} continue
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_2 -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_core_gate_delay_$delays -net_name clk_core_gate_delay_$delays
    incr delays
}
estimate_parasitics -placement
