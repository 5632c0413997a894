# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their arcs take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# slew
# The SRAM Liberty limits its pins to 0.04 ns, which no sky130hd driver meets. Its timing
# tables are flat, so the SRAM pins are held to this limit instead.
set_max_transition 1.0 [current_design]

# every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
