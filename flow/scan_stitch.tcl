# scan chains
# Chains 0 to 6 hold the clk_core flops in seven strips of equal count from west to east, and
# chain 7 the aclk flops. Each chain runs south through the western half of its strip and
# back north through the eastern half, so both ends lie near the scan ports on the north edge.
set block [ord::get_db_block]
set core_chains 7

proc flop_clock {inst} {
    foreach clock {clk_core aclk} {
        if {[dict exists $::flop_clocks $clock $inst]} { return $clock }
    }
    return ""
}

set flop_clocks {}
foreach clock {clk_core aclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set flop_clocks $clock [sta::sta_to_db_inst $cell] 1
    }
}

# A synchronizer's first stage travels with the flop that it drives, so that no chain ends on
# it and its output reaches one flop only.
set flops {}
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    lappend flops $inst
}
foreach inst $flops {
    set name [$inst getName]
    if {![regexp {\.u_\w*(sync|reset)\.stage1(\[\d+\])?_reg$} $name]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set follower [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || $follower ni $flops} {
        error "$name drives more than the second stage of its synchronizer"
    }
    dict set second_stage $inst $follower
}
set followers [dict values $second_stage]

set units {clk_core {} aclk {}}
foreach inst $flops {
    if {$inst in $followers} continue
    set clock [flop_clock $inst]
    if {$clock eq ""} { error "scan flop [$inst getName] has neither clk_core nor aclk" }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $inst]
}

# south along the west half, north along the east half, in rows of 40 um
proc chain_order {units} {
    set row [ord::microns_to_dbu 40]
    set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $units {
        lassign $unit x y inst
        set band [expr {$y / $row}]
        if {$x < $middle} {
            set sweep [expr {$band % 2 ? -$x : $x}]
            lappend west [list [expr {-$band}] $sweep $inst]
        } else {
            set sweep [expr {$band % 2 ? $x : -$x}]
            lappend east [list $band $sweep $inst]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $unit 2]
        }
    }
    return $order
}

set chains {}
set core_units [lsort -integer -index 0 [dict get $units clk_core]]
set count [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains clk_core [chain_order [lrange $core_units $first $last]]
}
lappend chains aclk [chain_order [dict get $units aclk]]

# stitching
# Each scan_out buffer leaves its tie cell for the chain's last flop.
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

file mkdir $::env(FLOW)/reports
set report [open $::env(FLOW)/reports/scan_chains.txt w]
set chain 0
foreach {clock order} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $previous
    }
    set members {}
    foreach inst $order {
        lappend members $inst
        if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
    }
    foreach inst $members {
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} { error "[$inst getName] is stitched twice" }
        $scan_input connect $previous
        set previous [q_net $inst]
    }

    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer [[$output getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set tie [[$input getNet] getFirstOutput]
    $input disconnect
    $input connect $previous
    if {$tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set tie [$tie getInst]
        set used 0
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {!$used} {
            foreach iterm [$tie getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $tie
        }
    }

    puts $report "chain $chain clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    incr chain
}
close $report

# every scan flop on a chain
foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { error "scan flop [$inst getName] is on no chain" }
}
puts "scan chains: [exec cat $::env(FLOW)/reports/scan_chains.txt]"
