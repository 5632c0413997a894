# clock-gating checks of the two source gates of the clock mux, in one functional mode
# Each gate's enable must be timed against its own clock, setup and hold, at ss and ff. A check
# that the constraints remove (a case value on GATE) finds no path and fails.
read_db $::env(ODB)
source flow/settings.tcl
set mode $::env(MODE)
set routed [expr {[file tail $::env(ODB)] eq "final.odb"}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc constraints/brx_$mode.sdc

# parasitics
if {$routed} {
    read_spef -corner ss $flow/final_ss.spef
    read_spef -corner ff $flow/final_ff.spef
} else {
    estimate_parasitics -placement
}

set failed 0
foreach gate {u_gate_wb u_gate_nb} {
    set pin [get_pins u_clock_mux.$gate.u_cell/GATE]
    foreach corner {ss ff} {
        foreach delay {max min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
            if {![llength $paths]} {
                puts "FAIL $mode $gate $corner $delay: no gating check on [get_full_name $pin]"
                incr failed
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
            if {$slack < 0} { incr failed }
            puts [format "%s %s %s %s %s from %s: slack %.3f ns" $verdict $mode $gate $corner $delay $start $slack]
            if {$corner eq "ss" && $delay eq "max"} {
                report_checks -to $pin -path_delay max -scenes ss -format full_clock_expanded
            }
        }
    }
}
if {$failed} { error "$mode: $failed clock-gating checks missing or failing" }
puts "GATECHECK PASS $mode"
