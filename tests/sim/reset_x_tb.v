`timescale 1ns/1ps
module reset_x_tb;
  reg clk_wb = 0;
  reg clk_nb = 0;
  reg aclk = 0;
  reg rst_n = 0;
  reg aresetn = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;
  reg [11:0] ddc_i = 0;
  reg [11:0] ddc_q = 0;
  reg ddc_valid = 0;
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
  reg [3:0] wstrb = 0;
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
  integer errors = 0;
  integer checks = 0;

  always #6.0975 clk_wb = ~clk_wb;
  always #10.1725 clk_nb = ~clk_nb;
  always #12.195 aclk = ~aclk;

  brx dut (
    .clk_wb(clk_wb), .clk_nb(clk_nb), .aclk(aclk), .scan_clk(1'b0),
    .rst_n(rst_n), .aresetn(aresetn), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(scan_in), .scan_out(scan_out),
    .ddc_i(ddc_i), .ddc_q(ddc_q), .ddc_valid(ddc_valid), .ddc_gain_hold(ddc_gain_hold),
    .rx_i(rx_i), .rx_q(rx_q), .rx_valid(rx_valid), .rx_ready(1'b1),
    .rx_first(rx_first), .rx_last(rx_last), .rx_sync(rx_sync), .rx_error(rx_error),
    .rx_doppler(rx_doppler),
    .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready),
    .s_axi_wdata(wdata), .s_axi_wstrb(wstrb), .s_axi_wvalid(wvalid), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(1'b1),
    .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(1'b1),
    .irq(irq)
  );

  wire [15:0] control = {rx_valid, rx_first, rx_last, rx_sync, rx_error, ddc_gain_hold,
                         awready, wready, bvalid, bresp, arready, rvalid, rresp, irq};

  // control outputs once the reset synchronizers have acted
  always @(posedge clk_wb or posedge aclk) begin
    if ($time > 150) begin
      checks = checks + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown control output at %0.1f ns: %b", $realtime, control);
      end
    end
  end

  initial begin
    if (!$test$plusargs("no_reset")) begin
      #1 rst_n = 0;
      aresetn = 0;
    end else begin
      rst_n = 1'bx;
      aresetn = 1'bx;
    end
    #400;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1;
      aresetn = 1;
    end
    #3000;
    @(posedge aclk);
    araddr <= 13'h000;
    arvalid <= 1;
    @(posedge aclk);
    while (!arready) @(posedge aclk);
    arvalid <= 0;
    #2000;
    if (errors == 0 && checks > 100) $display("XCHECK PASS %0d checks", checks);
    else $display("XCHECK FAIL %0d unknown of %0d checks", errors, checks);
    $finish;
  end
endmodule
