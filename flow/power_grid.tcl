read_db $::env(FLOW)/tapcell.odb
source flow/settings.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Cell rails on met1 feed met4 straps, and met5 straps 3 um wide at a 100 um pitch cross
# the whole block, SRAMs included, to both side edges.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid core -layer met5 -width 3.0 -pitch 100.0 -offset 50.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grids
# The met5 straps reach the met4 supply ring of every SRAM through vias alone, and the core
# straps stop 2 um short of it.
define_pdn_grid -name sram -macro -cells $srams -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# supply pins
# The chip grid feeds the block at both ends of every met5 strap, on the west and east edges.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    $bterm setSigType $type
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia]} continue
            set layer [$strap getTechLayer]
            if {[$layer getName] ne "met5"} continue
            if {[$strap xMin] > [$die xMin] || [$strap xMax] < [$die xMax]} continue
            set length [expr {[$strap yMax] - [$strap yMin]}]
            foreach x [list [$die xMin] [expr {[$die xMax] - $length}]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer $x [$strap yMin] [expr {$x + $length}] [$strap yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_db $::env(FLOW)/power_grid.odb
