source constraints/brx_common.sdc

# source clocks
create_clock -name clk_wb -period 12.195 [get_ports clk_wb]
create_clock -name clk_nb -period 20.345 [get_ports clk_nb]
create_clock -name aclk -period 24.390 [get_ports aclk]

# test logic off
# The test muxes pass the functional clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clock mux
# The gated output of the source that does not drive clk_core carries no clock, so clk_core
# has a single master in each mode. Both gate enables stay free: the clock-gating checks of
# both gates, from their falling-edge enable flops, are timed in both functional modes.
set wideband [expr {$core_source eq "clk_wb"}]
set other_source [expr {$wideband ? "clk_nb" : "clk_wb"}]
set other_gate [expr {$wideband ? "u_gate_nb" : "u_gate_wb"}]
set_sense -type clock -stop_propagation -clocks [get_clocks $other_source] \
    [get_pins u_clock_mux.$other_gate.u_cell/GCLK]

# clk_core is the mux output, in phase with its source after two inverting stages.
create_generated_clock -name clk_core -source [get_ports $core_source] -master_clock $core_source \
    -divide_by 1 [get_pins u_clock_mux.u_core_mux.u_cell/Y]

# forwarded core clock
# The neighbours' ports count from clk_core_out, which two inverters beside the mux drive.
create_generated_clock -name clk_core_out -source [get_pins u_clock_mux.u_core_mux.u_cell/Y] \
    -master_clock clk_core -divide_by 1 [get_ports clk_core_out]

# uncertainty
# Setup uncertainty is 3% of each period, rounded up.
set setup_uncertainty [dict create clk_wb 0.37 clk_nb 0.61 aclk 0.732]
dict set setup_uncertainty clk_core [dict get $setup_uncertainty $core_source]
dict set setup_uncertainty clk_core_out [dict get $setup_uncertainty $core_source]
dict for {clock uncertainty} $setup_uncertainty {
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port budgets
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks $core_source] period]
set core_arrival [at_mean_arrival clk_core]
set axi_period [get_property [get_clocks aclk] period]
set axi_arrival [at_mean_arrival aclk]

# west: samples in and gain hold out, 65% outside
set samples [get_ports {ddc_i[*] ddc_q[*] ddc_valid}]
set_input_delay {*}$core_arrival -max [expr {0.65 * $core_period}] $samples
set_input_delay {*}$core_arrival -min 0.0 $samples
set_output_delay {*}$core_arrival -max [expr {0.65 * $core_period}] [get_ports ddc_gain_hold]
set_output_delay {*}$core_arrival -min 0.0 [get_ports ddc_gain_hold]

# east: soft chips out and ready in, 45% outside
set chips [get_ports {rx_i[*] rx_q[*] rx_valid rx_first rx_last rx_sync rx_error rx_doppler[*]}]
set_output_delay {*}$core_arrival -max [expr {0.45 * $core_period}] $chips
set_output_delay {*}$core_arrival -min 0.0 $chips
set_input_delay {*}$core_arrival -max [expr {0.45 * $core_period}] [get_ports rx_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports rx_ready]

# north: axi4-lite and interrupt, 40% of aclk outside
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_arrival -max [expr {0.40 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max [expr {0.40 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# scan ports
# In the functional modes scan_in reaches no flop and scan_out shows the last flop of its
# chain. They keep the shift mode's 40% outside, against the clock of their chain: aclk for
# chain 7, clk_core for the others.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$axi_arrival -max [expr {0.40 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_arrival -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_arrival -max [expr {0.40 * $axi_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_arrival -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and aresetn are asynchronous and reach only synchronizers, so they are bounded to
# 12 ns without a hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# crossings
# aclk is asynchronous to the core. Register fields, status and the memory windows cross
# through two-flop synchronizers and handshakes, so only their delay is bounded.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks aclk]

# The clock select is an aclk register that the mux synchronizes into clk_wb.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk_wb]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk_wb]

# clk_wb and clk_nb are asynchronous. The wideband claim and the narrowband enable cross
# between them through synchronizers.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_wb] -to [get_clocks clk_nb]
set_false_path -hold -from [get_clocks clk_wb] -to [get_clocks clk_nb]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_nb] -to [get_clocks clk_wb]
set_false_path -hold -from [get_clocks clk_nb] -to [get_clocks clk_wb]

# The source that does not drive clk_core reaches it only through the synchronized mux status.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $other_source] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks $other_source] -to [get_clocks clk_core]
