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

  brx dut (
    .clk_wb(clk_wb), .clk_nb(clk_nb), .aclk(aclk), .scan_clk(1'b0),
    .rst_n(rst_n), .aresetn(aresetn), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(8'h00), .scan_out(scan_out),
    .ddc_i(ddc_i), .ddc_q(ddc_q), .ddc_valid(ddc_valid), .ddc_gain_hold(ddc_gain_hold),
    .rx_i(rx_i), .rx_q(rx_q), .rx_valid(rx_valid), .rx_ready(1'b1),
    .rx_first(rx_first), .rx_last(rx_last), .rx_sync(rx_sync), .rx_error(rx_error),
    .rx_doppler(rx_doppler),
    .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wstrb(4'hf), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(1'b1),
    .irq(irq)
  );

  // traffic on whatever clock drives the core
  wire clk_core = dut.clk_core;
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
  always @(dut.select_narrowband) begin
    select_time = $realtime;
    target_nb = dut.select_narrowband;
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
  task wait_running(input narrowband);
    begin
      status = 0;
      wait_count = 0;
      while (!(status[0] && status[1] == narrowband) && wait_count < 400) begin
        axi_read(13'h00c, status);
        wait_count = wait_count + 1;
      end
      if (wait_count >= 400) $display("core did not start running");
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
    if (min_high >= limit_pulse && min_low >= limit_pulse && worst_cycles > 0 && worst_cycles <= limit_cycles && wait_count < 400)
      $display("MODESWITCH PASS");
    else
      $display("MODESWITCH FAIL");
    $finish;
  end
endmodule
