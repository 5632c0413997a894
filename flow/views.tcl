set flow $::env(FLOW)
set views $flow/views
file mkdir $views

read_db $flow/final.odb
set block [ord::get_db_block]

# netlists and abstract
# Without MODE the session writes the views that hold no timing.
if {![info exists ::env(MODE)]} {
    write_verilog $views/brx.v
    write_verilog -include_pwr_gnd $views/brx_power.v

    # power pins
    # The database keeps only the feed points at the ends of each met5 strap, which the sign-off
    # takes as the supply sources. The chip joins the whole strap, so in this session every strap
    # that crosses the die becomes one pin shape of its net.
    set die [$block getDieArea]
    set straps [dict create VDD 0 VSS 0]
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
                if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                $pin setPlacementStatus FIRM
                dict incr straps $name
            }
        }
    }

    write_abstract_lef -bloat_occupied_layers $views/brx.lef

    # abstract check
    # Every port needs a pin with a layer, every strap a full-width met5 shape of its net, and
    # every SRAM an obstruction on met1 to met4.
    set file [open $views/brx.lef]
    set lef [read $file]
    close $file
    set units [$block getDbUnitsPerMicron]
    set width [expr {double([$die xMax] - [$die xMin]) / $units}]
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set start [string first "\n  PIN $name\n" $lef]
        set end [string first "\n  END $name\n" $lef $start]
        if {$start < 0 || $end < 0} {
            lappend faults "no pin $name"
            continue
        }
        set body [string range $lef $start $end]
        if {![regexp {LAYER met[2-5] ;} $body]} { lappend faults "pin $name has no metal layer" }
        if {$name ni {VDD VSS}} continue
        set shapes [regexp -all -inline {LAYER met5 ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body]
        set full 0
        foreach {match x0 y0 x1 y1} $shapes {
            if {abs($x0) < 0.001 && abs($x1 - $width) < 0.001 && abs($y1 - $y0 - 3.0) < 0.001} { incr full }
        }
        if {$full != [dict get $straps $name] || $full == 0} {
            lappend faults "$name has $full full-width met5 shapes for [dict get $straps $name] straps"
        }
    }
    set obstructions ""
    regexp {\n  OBS\n(.*?)\n  END\n} $lef -> obstructions
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach layer {met1 met2 met3 met4} {
            set covered 0
            foreach {match x0 y0 x1 y1} [regexp -all -inline "LAYER $layer ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;" $obstructions] {
                if {$x0 * $units <= [$box xMin] && $y0 * $units <= [$box yMin]
                        && $x1 * $units >= [$box xMax] && $y1 * $units >= [$box yMax]} { set covered 1 }
            }
            if {!$covered} { lappend faults "[$inst getName] has no $layer obstruction" }
        }
    }
    if {[llength $faults]} {
        error "abstract: [join $faults {; }]"
    }
    puts "abstract: [llength [$block getBTerms]] pins, [dict get $straps VDD] VDD and [dict get $straps VSS] VSS straps"
    exit
}

# one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set library [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $flow/kit/$sram.lib
}
read_spef $flow/final_$corner.spef
set ::clock_tree_built 1

# input drivers
# write_timing_model counts an input's driving cell into every arc from that input, clock
# pins included, and the chip's timer then adds its own driver on top. The SDC's driving
# cells are therefore kept out of this session and appended to the SDC view only.
rename ::set_driving_cell ::views_set_driving_cell
set ::driving_cells {}
proc ::set_driving_cell {args} {
    set objects [lindex $args end]
    set ports [lsort [lmap object $objects { get_full_name $object }]]
    lappend ::driving_cells [concat [lrange $args 0 end-1] [list "\[get_ports {$ports}\]"]]
}
read_sdc constraints/brx_$mode.sdc
if {![llength $::driving_cells]} {
    error "the SDC of $mode sets no driving cell, which the SDC view is to carry"
}
write_sdc -no_timestamp $views/brx_${mode}_$corner.sdc
set file [open $views/brx_${mode}_$corner.sdc a]
puts $file "\n# input drivers, left out of the timing model (flow/views.tcl)"
foreach call $::driving_cells { puts $file "set_driving_cell [join $call]" }
close $file

# west and east port registers
set forwarded [expr {[llength [get_clocks -quiet clk_core]] && [llength [get_ports -quiet clk_core_out]]}]
set sides {}
if {$forwarded} {
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set registers [get_full_name [$pin instance]] $pin
    }
    foreach {side inputs outputs} {
        west {ddc_i[*] ddc_q[*] ddc_valid} {ddc_gain_hold}
        east {rx_ready} {rx_i[*] rx_q[*] rx_valid rx_first rx_last rx_sync rx_error rx_doppler[*]}
    } {
        set found {}
        set paths [sta::find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1]
        foreach path $paths {
            set name [get_full_name [[$path pin] instance]]
            if {[dict exists $registers $name]} { dict set found $name [dict get $registers $name] }
        }
        set paths [sta::find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1]
        foreach path $paths {
            set name [get_full_name [[get_property $path startpoint] instance]]
            if {[dict exists $registers $name]} { dict set found $name [dict get $registers $name] }
        }
        dict set sides $side $found
    }
}

# model clocks
# write_timing_model relates checks only to clocks defined on ports, and leaves out every
# register of a generated clock. clk_core is therefore moved onto the pin of its source, which
# it replaces there. The forwarded clock is traced as a path from that pin instead of a clock.
if {[llength [get_clocks -quiet clk_core]]} {
    create_clock -name clk_core -period [get_property [get_clocks clk_core] period] [get_ports $core_source]
    set_propagated_clock [get_clocks clk_core]
}

# unselected source
# The SDC stops the other source's clock at its gate output, but the gate's clock arc still
# gives clk_core_out a path from that source's pin, which the model would keep as a second
# arc. The mode holds that gate off, so the model leaves its clock arc out.
if {[info exists core_source]} {
    set other_gate [expr {$core_source eq "clk_wb" ? "u_gate_nb" : "u_gate_wb"}]
    set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux.$other_gate.u_cell]
}
set model_source [expr {[info exists core_source] ? $core_source : "scan_clk"}]
if {[llength [get_clocks -quiet clk_core_out]]} {
    delete_generated_clock [get_clocks clk_core_out]
}

# forwarded clock latency
# The chip's trees from clk_core_out to the down-converter and the despreader must match the
# latency from the port to the register that the port budgets count from. Both arrivals are
# the midpoint of early and late, as that register was chosen.
if {$forwarded} {
    sta::worst_slack_cmd max
    proc latency {pin} {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        return [lindex [dict get $arrival clk_core] 1]
    }
    set port [latency [sta::find_pin clk_core_out]]
    set reference [lindex [array get ::clock_arrival::chosen clk_core,*] end]
    puts [format "clk_core_out latency at %s: %.3f ns to %s" $corner [expr {([latency $reference] - $port) * 1e9}] \
        [get_full_name $reference]]
    dict for {side found} $sides {
        set times [lsort -real -index 0 [lmap {name pin} $found { list [expr {([latency $pin] - $port) * 1e9}] $name }]]
        puts [format "clk_core_out latency at %s, %s port registers (%d): %.3f ns (%s) to %.3f ns (%s)" $corner \
            $side [llength $times] {*}[lindex $times 0] {*}[lindex $times end]]
    }
}

set model $views/brx_${mode}_$corner.lib
write_timing_model -library_name brx_${mode}_$corner -cell_name brx $model

# forwarded clock arc
# The model gives clk_core_out a rising_edge and a falling_edge arc from its source pin. A chip
# timer then takes the fall-to-rise entry as the earliest rise of the forwarded clock, half a
# period early. The two arcs become one positive unate arc, with the rise of the first and the
# fall of the second.
set file [open $model]
set text [read $file]
close $file
set start [string first "    pin(\"clk_core_out\") \{\n" $text]
if {$start >= 0} {
    set end [expr {[string first "\n    \}\n" $text $start] + 6}]
    set group [string range $text $start $end]
    set header [string range $group 0 [expr {[string first "      timing() \{" $group] - 1}]]
    set tables {}
    foreach arc [regexp -all -inline {      timing\(\) \{.*?\n      \}\n} $group] {
        regexp {related_pin : "([^"]+)";} $arc -> source
        regexp {timing_type : (\w+);} $arc -> type
        foreach table {cell_rise rise_transition cell_fall fall_transition} {
            if {[regexp "\n(        $table\\(\[^\n\]*\\) \\{\[^\}\]*\\})" $arc -> body]} {
                dict set tables $type $table $body
            }
        }
    }
    if {![dict exists $tables rising_edge] || ![dict exists $tables falling_edge]
            || ![llength [get_ports -quiet -filter "direction == input" $source]]} {
        error "clk_core_out: the model has no rising_edge and falling_edge arcs from a clock pin to merge"
    }
    set sources [lsort -unique [lmap {match pin} [regexp -all -inline {related_pin : "([^"]+)";} $group] { set pin }]]
    if {[llength $sources] != 1 || $source ne $model_source} {
        error "clk_core_out: arcs from [join $sources {, }], not from $model_source alone"
    }
    set arc "      timing() \{\n        related_pin : \"$source\";\n        timing_sense : positive_unate;\n"
    append arc "        timing_type : combinational;\n"
    foreach {type table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
        append arc [dict get $tables $type $table] "\n"
    }
    append arc "      \}\n    \}\n"
    set file [open $model w]
    puts -nonewline $file [string replace $text $start $end $header$arc]
    close $file
    puts "clk_core_out: one combinational arc from $source"
}
