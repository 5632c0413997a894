set flow $::env(FLOW)
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $flow/$stage.odb
source flow/settings.tcl
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc constraints/brx_$mode.sdc
if {$stage eq "final"} {
    read_spef -corner ss $flow/final_ss.spef
    read_spef -corner ff $flow/final_ff.spef
} else {
    estimate_parasitics -placement
}

set report $flow/reports/${stage}_$mode.rpt
report_tns -max > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
if {$stage ne "place"} { report_clock_skew >> $report }
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded >> $report

# worst setup path of each unit
# The unit is the first level of the endpoint's name, so the two lanes count apart, and the
# registers of the top level count as brx.
set worst {}
foreach path [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 20000 \
    -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    set inst [lindex [split $name /] 0]
    set unit [expr {![string match */* $name] ? "ports" : [string match *.* $inst] ? [lindex [split $inst .] 0] : "brx"}]
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list [$path slack] [get_full_name [get_property $path startpoint]] $name]
    }
}
set file [open $report a]
puts $file "\nworst setup slack by unit at ss ($mode)"
dict for {unit row} $worst {
    lassign $row slack from to
    puts $file [format "%-18s %8.3f ns  %s -> %s" $unit [expr {$slack * 1e9}] $from $to]
}
close $file
puts "$mode after $stage: [exec tail -n [expr {[dict size $worst] + 1}] $report]"
