# hand-off views at one corner in the wideband mode: timing model, constraints as read and,
# at tt, the abstract
# A session of its own for each corner keeps the model's delays to that corner.
set flow $::env(FLOW)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set library [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
file mkdir $flow/views

read_db $flow/final.odb
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $flow/kit/$sram.lib
}
read_spef $flow/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/brx_wideband.sdc

write_timing_model -library_name brx_wideband_$corner $flow/views/brx_wideband_$corner.lib
if {$corner eq "tt"} {
    write_sdc -no_timestamp $flow/views/brx_wideband.sdc
    write_abstract_lef -bloat_occupied_layers $flow/views/brx.lef
}
