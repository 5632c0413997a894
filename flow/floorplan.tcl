set flow $::env(FLOW)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# the cell LEF with the diode's gate area taken out (flow/antenna_lef.py)
read_lef $flow/kit/sky130_fd_sc_hd.lef
foreach sram $srams {
    read_lef $flow/kit/$sram.lef
}
read_verilog $flow/synth.v
link_design brx
source flow/settings.tcl

# outline
# Frozen at RTL freeze: the first synthesis of the frozen RTL held 1,964,516 um2 of instances,
# SRAMs included, which fills a 1.4:1 core at 46%. Both boxes lie on the site and row grid.
initialize_floorplan -die_area {0 0 2465.19 1766.565} -core_area {10.12 10.88 2455.02 1754.40} \
    -site unithd
make_tracks
set_routing_layers -signal met1-met4 -clock met3-met4

# The instance area is kept with the design, for the floorplan check.
set block [ord::get_db_block]
set instance_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
}
odb::dbDoubleProperty_create $block floorplan_instance_area $instance_area

# srams by hierarchy
set templates {}
set banks {}
set table ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $srams} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_template\.u_macro$} $name -> lane]} {
        dict set templates $lane $inst
    } elseif {[regexp {^u_burst_buffer\.gen_bank\[(\d+)\]\.u_bank\.u_macro$} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {$name eq "u_mixer.u_table.u_macro"} {
        set table $inst
    } else {
        error "SRAM $name has no place in the floorplan"
    }
}
set lanes [dict size $templates]
if {[dict size $banks] != 4 || $table eq "" || $lanes < 1 || $lanes > 3} {
    error "expected 4 burst banks, the NCO table and 1 to 3 templates"
}

# sram rows
# Both rows stand 20 um inside the core, rounded up to whole rows and sites, with 50 um
# channels and the port 0 pins facing the middle band: MX in the south row, R0 in the north.
# The SRAM widths are whole sites, so every edge stays on the site grid.
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set edge_x [expr {ceil(20 / $site_width) * $site_width}]
set edge_y [expr {ceil(20 / $row_height) * $row_height}]
set channel [expr {round(50 / $site_width) * $site_width}]

set bank_width [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]
set template_width [ord::dbu_to_microns [[[dict get $templates 0] getMaster] getWidth]]
set template_height [ord::dbu_to_microns [[[dict get $templates 0] getMaster] getHeight]]

set south_y [expr {$core_ly + $edge_y}]
set north_top [expr {$core_uy - $edge_y}]
set bank1_x [expr {$core_lx + floor(($core_ux - $edge_x - $bank_width - $core_lx) / $site_width) * $site_width}]
set bank0_x [expr {$bank1_x - $channel - $bank_width}]

# templates at the west under the lanes, a third in the north row west of bank 2
for {set lane 0} {$lane < min($lanes, 2)} {incr lane} {
    set x [expr {$core_lx + $edge_x + $lane * ($template_width + $channel)}]
    place_macro -macro_name [[dict get $templates $lane] getName] -location [list $x $south_y] \
        -orientation MX -exact
}
if {$lanes == 3} {
    set x [expr {$bank0_x - $channel - $template_width}]
    place_macro -macro_name [[dict get $templates 2] getName] \
        -location [list $x [expr {$north_top - $template_height}]] -orientation R0 -exact
}

# burst banks at the east, 2 above 0 and 3 above 1
set north_y [expr {$north_top - $bank_height}]
place_macro -macro_name [[dict get $banks 0] getName] -location [list $bank0_x $south_y] -orientation MX -exact
place_macro -macro_name [[dict get $banks 1] getName] -location [list $bank1_x $south_y] -orientation MX -exact
place_macro -macro_name [[dict get $banks 2] getName] -location [list $bank0_x $north_y] -orientation R0 -exact
place_macro -macro_name [[dict get $banks 3] getName] -location [list $bank1_x $north_y] -orientation R0 -exact

# nco table in the middle of the east half of the middle band
set band_ly [expr {$south_y + $bank_height}]
set band_uy $north_y
set table_x [expr {$core_lx + 0.75 * ($core_ux - $core_lx) - $template_width / 2}]
set table_y [expr {($band_ly + $band_uy - $template_height) / 2}]
set table_x [expr {$core_lx + round(($table_x - $core_lx) / $site_width) * $site_width}]
set table_y [expr {$core_ly + round(($table_y - $core_ly) / $row_height) * $row_height}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact

# srams fixed for the placer
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# pins
# The samples enter at the west and the soft chips leave at the east, 8 um apart in bus order
# and centred on the middle band. The other pins share the western 1,100 um of the north
# edge, with the clocks at its east end above the clock mux. Each pin sits on a track of its
# layer: met3 on the side edges, met2 on the north edge.
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

proc place_edge_pins {patterns edge from to} {
    global die_lx die_ux die_uy
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    set step [expr {($to - $from) / [llength $names]}]
    set along [expr {$from + $step / 2}]
    foreach name $names {
        if {$edge eq "north"} {
            set x [expr {0.23 + 0.46 * round(($along - 0.23) / 0.46)}]
            place_pin -pin_name $name -layer met2 -location [list $x $die_uy] -pin_size {0.14 0.49} \
                -force_to_die_boundary
        } else {
            set y [expr {0.34 + 0.68 * round(($along - 0.34) / 0.68)}]
            set x [expr {$edge eq "west" ? $die_lx : $die_ux}]
            place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {0.8 0.3} \
                -force_to_die_boundary
        }
        set along [expr {$along + $step}]
    }
}

set band_middle [expr {($band_ly + $band_uy) / 2}]
set pitch 8.0
set west {ddc_i[*] ddc_q[*] ddc_valid ddc_gain_hold}
set east {rx_*}
set west_span [expr {$pitch * [llength [get_ports $west]] / 2}]
set east_span [expr {$pitch * [llength [get_ports $east]] / 2}]
place_edge_pins $west west [expr {$band_middle - $west_span}] [expr {$band_middle + $west_span}]
place_edge_pins $east east [expr {$band_middle - $east_span}] [expr {$band_middle + $east_span}]

# The clock pins end west of bank 2's halo, so that the clock root stands right under them.
set north_end [expr {min($die_lx + 1100, $bank0_x - 12)}]
place_edge_pins {s_axi_* irq rst_n aresetn test_mode scan_en scan_in[*] scan_out[*]} north \
    [expr {$die_lx + 20}] [expr {$north_end - 60}]
place_edge_pins {clk_wb clk_nb aclk scan_clk clk_core_out} north [expr {$north_end - 60}] $north_end

source flow/scan_replace.tcl

write_db $flow/floorplan.odb
