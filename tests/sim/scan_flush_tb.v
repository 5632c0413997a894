`timescale 1ns/1ps
module scan_flush_tb;
  reg scan_clk = 0;
  reg [7:0] scan_in = 0;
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
  wire awready;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  wire irq;

  localparam CHAINS = 8;
  localparam MAX_CYCLES = 16384;
  localparam MARKER_AT = 16;
  localparam MARKER_BITS = 16;
  localparam TAIL = 64;
  real half_period = 25.0;

  // shift: functional clocks stopped, every reset released
  brx dut (
    .clk_wb(1'b0), .clk_nb(1'b0), .aclk(1'b0), .scan_clk(scan_clk),
    .rst_n(1'b1), .aresetn(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .ddc_i(12'd0), .ddc_q(12'd0), .ddc_valid(1'b0), .ddc_gain_hold(ddc_gain_hold),
    .rx_i(rx_i), .rx_q(rx_q), .rx_valid(rx_valid), .rx_ready(1'b0),
    .rx_first(rx_first), .rx_last(rx_last), .rx_sync(rx_sync), .rx_error(rx_error),
    .rx_doppler(rx_doppler),
    .s_axi_awaddr(13'd0), .s_axi_awvalid(1'b0), .s_axi_awready(awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'h0), .s_axi_wvalid(1'b0), .s_axi_wready(wready),
    .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr(13'd0), .s_axi_arvalid(1'b0), .s_axi_arready(arready),
    .s_axi_rdata(rdata), .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(1'b0),
    .irq(irq)
  );

  // 0011 repeated, in a different phase on every chain, with a marker of
  // its own per chain so that a chain read at another chain's output fails
  function pattern_bit(input integer chain, input integer cycle);
    reg [MARKER_BITS-1:0] marker;
    begin
      marker = {8'b1110_1000, 5'b00000, chain[2:0]};
      if (cycle >= MARKER_AT && cycle < MARKER_AT + MARKER_BITS)
        pattern_bit = marker[MARKER_BITS - 1 - (cycle - MARKER_AT)];
      else
        pattern_bit = ((cycle + chain) % 4) >= 2;
    end
  endfunction

  integer lengths [0:CHAINS-1];
  reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  integer length;
  integer longest;
  integer cycles;
  integer chain;
  integer cycle;
  integer delay;
  integer measured;
  integer mismatches;
  integer errors = 0;
  reg matched;
  reg [8*16-1:0] name;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      length = -1;
      if (!$value$plusargs(name, length)) begin
        $display("error: no length for chain %0d", chain);
        errors = errors + 1;
      end
      lengths[chain] = length;
      if (length > longest) longest = length;
    end
    cycles = longest + MARKER_AT + MARKER_BITS + TAIL;
    if (errors > 0 || longest < 1 || cycles > MAX_CYCLES) begin
      $display("error: chain lengths unusable, longest %0d", longest);
      $display("SCANFLUSH FAIL");
      $finish;
    end

    // shift: drive at the falling edge, sample just before the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(half_period - 1.0);
      observed[cycle] = scan_out;
      #1.0 scan_clk = 1;
      #(half_period) scan_clk = 0;
    end

    // bit t at scan_out is bit t - length at scan_in
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured = -1;
      for (delay = 1; delay <= cycles - MARKER_AT - MARKER_BITS && measured < 0; delay = delay + 1) begin
        matched = 1;
        for (cycle = delay; cycle < cycles && matched; cycle = cycle + 1)
          if (observed[cycle][chain] !== pattern_bit(chain, cycle - delay)) matched = 0;
        if (matched) measured = delay;
      end
      mismatches = 0;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        if (cycle >= lengths[chain] && observed[cycle][chain] !== pattern_bit(chain, cycle - lengths[chain]))
          mismatches = mismatches + 1;
      if (measured < 0)
        $display("chain %0d length %0d measured none mismatches %0d", chain, lengths[chain], mismatches);
      else
        $display("chain %0d length %0d measured %0d mismatches %0d", chain, lengths[chain], measured, mismatches);
      if (measured != lengths[chain] || mismatches > 0) errors = errors + 1;
    end

    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (errors == 0)
      $display("SCANFLUSH PASS");
    else
      $display("SCANFLUSH FAIL");
    $finish;
  end
endmodule
