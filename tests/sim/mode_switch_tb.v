`timescale 1ns/1ps
module mode_switch_tb;
  reg clk_wb = 0;
  reg clk_nb = 0;
  reg aclk = 0;
  reg rst_n = 0;
  reg aresetn = 0;
  reg [11:0] ddc_i = 0;
  reg [11:0] ddc_q = 0;
  reg ddc_valid = 0;
  wire [7:0] scan_out;
  wire ddc_gain_hold;
  wire [9:0] rx_i;
  wire [9:0] rx_q;
  wire rx_valid;
  wire rx_first;
  wire rx_last;
  wire rx_sync;
  wire rx_error;
  wire [31:0] rx_doppler;
  reg [12:0] awaddr = 0;
  reg awvalid = 0;
  wire awready;
  reg [31:0] wdata = 0;
  reg wvalid = 0;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  reg [12:0] araddr = 0;
  reg arvalid = 0;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  wire irq;

  real wb_half = 6.0975;
  real nb_half = 10.1725;
  real nb_period = 20.345;
  real limit_pulse = 6.0;
  real limit_cycles = 8.0;

  always #(wb_half) clk_wb = ~clk_wb;
  initial begin
    #3.3;
    forever #(nb_half) clk_nb = ~clk_nb;
  end
  initial begin
    #7.1;
    forever #12.195 aclk = ~aclk;
  end

  // Inputs reach the pins 2 ns after the bench's clock edge. With an
  // annotated root the block's flops clock later than the bench, and would
  // otherwise take the new values in the same edge.
  wire [11:0] #2 ddc_i_pin = ddc_i;
  wire [11:0] #2 ddc_q_pin = ddc_q;
  wire #2 ddc_valid_pin = ddc_valid;
  wire [12:0] #2 awaddr_pin = awaddr;
  wire #2 awvalid_pin = awvalid;
  wire [31:0] #2 wdata_pin = wdata;
  wire #2 wvalid_pin = wvalid;
  wire [12:0] #2 araddr_pin = araddr;
  wire #2 arvalid_pin = arvalid;

  brx dut (
    .clk_wb(clk_wb), .clk_nb(clk_nb), .aclk(aclk), .scan_clk(1'b0),
    .rst_n(rst_n), .aresetn(aresetn), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(8'h00), .scan_out(scan_out),
    .ddc_i(ddc_i_pin), .ddc_q(ddc_q_pin), .ddc_valid(ddc_valid_pin), .ddc_gain_hold(ddc_gain_hold),
    .rx_i(rx_i), .rx_q(rx_q), .rx_valid(rx_valid), .rx_ready(1'b1),
    .rx_first(rx_first), .rx_last(rx_last), .rx_sync(rx_sync), .rx_error(rx_error),
    .rx_doppler(rx_doppler),
    .s_axi_awaddr(awaddr_pin), .s_axi_awvalid(awvalid_pin), .s_axi_awready(awready),
    .s_axi_wdata(wdata_pin), .s_axi_wstrb(4'hf), .s_axi_wvalid(wvalid_pin), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(araddr_pin), .s_axi_arvalid(arvalid_pin), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(1'b1),
    .irq(irq)
  );

  // probes: the root cell output and the select at the synchronizer input
`ifdef NETLIST
  wire clk_core = dut.u_clock_mux_u_core_mux_u_cell.Y;
  wire root_input = dut.u_clock_mux_u_core_mux_u_cell.A0;
  wire select_at_mux = dut.u_clock_mux_u_select_sync_stage1_reg.D;
`else
  wire clk_core = dut.clk_core;
  wire root_input = dut.\u_clock_mux.functional_n ;
  wire select_at_mux = dut.select_narrowband;
`endif

`ifdef SDF
  string sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("error: no +sdf=FILE");
      $display("MODESWITCH FAIL");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end
`endif

  // root delay, which shows whether the annotation took
  real input_change = 0;
  real root_rise = 0;
  real root_fall = 0;
  always @(root_input) input_change = $realtime;
  always @(clk_core) begin
    if (clk_core === 1'b1) root_rise = $realtime - input_change;
    if (clk_core === 1'b0) root_fall = $realtime - input_change;
  end

  // traffic on whatever clock drives the core
  integer seed = 7;
  always @(posedge clk_core) begin
    ddc_valid <= 1'b1;
    ddc_i <= $random(seed);
    ddc_q <= $random(seed);
  end

  // clk_core phase widths
  real last_rise = 0;
  real last_fall = 0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  reg measuring = 0;
  always @(posedge clk_core) begin
    if (measuring && last_fall > 0 && $realtime - last_fall < min_low) min_low = $realtime - last_fall;
    last_rise = $realtime;
  end
  always @(negedge clk_core) begin
    if (measuring && last_rise > 0 && $realtime - last_rise < min_high) min_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  // switch time: select change at the mux to the first core edge of the new source
  real select_time = 0;
  reg target_nb = 0;
  real switch_cycles = 0;
  real worst_cycles = 0;
  reg switching = 0;
  always @(select_at_mux) begin
    select_time = $realtime;
    target_nb = select_at_mux;
    switching = measuring;
  end
  // a core edge belongs to the source that rose within the insertion delay before it
  real wb_rise = -100;
  real nb_rise = -100;
  real core_edge = 0;
  real since_wb = 0;
  real since_nb = 0;
  always @(posedge clk_wb) wb_rise = $realtime;
  always @(posedge clk_nb) nb_rise = $realtime;
  always @(posedge clk_core) begin
    core_edge = $realtime;
    #0.001;
    since_wb = core_edge - wb_rise;
    since_nb = core_edge - nb_rise;
    if (switching) begin
      if ((target_nb && since_nb >= 0 && since_nb <= 4.0 && !(since_wb >= 0 && since_wb <= 4.0)) ||
          (!target_nb && since_wb >= 0 && since_wb <= 4.0 && !(since_nb >= 0 && since_nb <= 4.0))) begin
        switch_cycles = (core_edge - select_time) / nb_period;
        if (switch_cycles > worst_cycles) worst_cycles = switch_cycles;
        $display("switch to %0s after %0.2f cycles of clk_nb", target_nb ? "narrowband" : "wideband", switch_cycles);
        switching = 0;
      end
    end
  end

  task axi_write(input [12:0] address, input [31:0] data);
    begin
      @(posedge aclk);
      awaddr <= address;
      wdata <= data;
      awvalid <= 1;
      wvalid <= 1;
      @(posedge aclk);
      while (awvalid || wvalid) begin
        if (awready) awvalid <= 0;
        if (wready) wvalid <= 0;
        @(posedge aclk);
      end
      while (!bvalid) @(posedge aclk);
    end
  endtask

  task axi_read(input [12:0] address, output [31:0] data);
    begin
      @(posedge aclk);
      araddr <= address;
      arvalid <= 1;
      @(posedge aclk);
      while (!arready) @(posedge aclk);
      arvalid <= 0;
      while (!rvalid) @(posedge aclk);
      data = rdata;
    end
  endtask

  reg [31:0] status;
  integer wait_count;
  integer errors = 0;
  task wait_running(input narrowband);
    begin
      status = 0;
      wait_count = 0;
      while (!(status[0] && status[1] == narrowband) && wait_count < 400) begin
        axi_read(13'h00c, status);
        wait_count = wait_count + 1;
      end
      if (wait_count >= 400) begin
        $display("error: core did not start running");
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    #200;
    rst_n = 1;
    aresetn = 1;
    #1000;
    axi_write(13'h008, 32'h1);
    wait_running(0);
    measuring = 1;
    #3000;
    axi_write(13'h008, 32'h3);
    wait_running(1);
    #3000;
    axi_write(13'h008, 32'h1);
    wait_running(0);
    #3000;
    axi_write(13'h008, 32'h3);
    #3000;
    axi_write(13'h008, 32'h1);
    #3000;
    $display("FIGURE min_high_ns %0.3f", min_high);
    $display("FIGURE min_low_ns %0.3f", min_low);
    $display("FIGURE switch_cycles %0.2f", worst_cycles);
    $display("FIGURE root_rise_ns %0.3f", root_rise);
    $display("FIGURE root_fall_ns %0.3f", root_fall);
`ifdef SDF
    if (root_rise <= 0 || root_fall <= 0) begin
      $display("error: root delay not annotated");
      errors = errors + 1;
    end
`endif
    if (min_high >= limit_pulse && min_low >= limit_pulse && worst_cycles > 0 && worst_cycles <= limit_cycles && errors == 0)
      $display("MODESWITCH PASS");
    else
      $display("MODESWITCH FAIL");
    $finish;
  end
endmodule
