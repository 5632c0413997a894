`timescale 1ns/1ps
module doppler_latency_tb;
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

  localparam LANES = 1;
  localparam HISTORY = 256;

  always #6.0975 clk_wb = ~clk_wb;
  initial begin
    #3.3;
    forever #10.1725 clk_nb = ~clk_nb;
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

  // probes: the registers at the unit boundaries. A netlist keeps them as
  // flops named after the register, and the top seven bits of the Doppler
  // word as the one sign flop doppler[24].
`ifdef NETLIST
  wire clk_core = dut.\u_clock_mux.u_core_mux.u_cell .Y;
  wire [LANES*11-1:0] lane_corr_re = {
    dut.\gen_lane[0].u_lane.corr_re[10]_reg .Q, dut.\gen_lane[0].u_lane.corr_re[9]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_re[8]_reg .Q, dut.\gen_lane[0].u_lane.corr_re[7]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_re[6]_reg .Q, dut.\gen_lane[0].u_lane.corr_re[5]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_re[4]_reg .Q, dut.\gen_lane[0].u_lane.corr_re[3]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_re[2]_reg .Q, dut.\gen_lane[0].u_lane.corr_re[1]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_re[0]_reg .Q
  };
  wire [LANES*11-1:0] lane_corr_im = {
    dut.\gen_lane[0].u_lane.corr_im[10]_reg .Q, dut.\gen_lane[0].u_lane.corr_im[9]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_im[8]_reg .Q, dut.\gen_lane[0].u_lane.corr_im[7]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_im[6]_reg .Q, dut.\gen_lane[0].u_lane.corr_im[5]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_im[4]_reg .Q, dut.\gen_lane[0].u_lane.corr_im[3]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_im[2]_reg .Q, dut.\gen_lane[0].u_lane.corr_im[1]_reg .Q,
    dut.\gen_lane[0].u_lane.corr_im[0]_reg .Q
  };
  wire lane_result_valid = dut.\gen_lane[0].u_lane.result_valid_reg .Q;
  wire doppler_valid = dut.doppler_valid_reg.Q;
  wire [31:0] doppler = {
    {7{dut.\doppler[24]_reg .Q}},
    dut.\doppler[24]_reg .Q, dut.\doppler[23]_reg .Q, dut.\doppler[22]_reg .Q,
    dut.\doppler[21]_reg .Q, dut.\doppler[20]_reg .Q, dut.\doppler[19]_reg .Q, dut.\doppler[18]_reg .Q,
    dut.\doppler[17]_reg .Q, dut.\doppler[16]_reg .Q, dut.\doppler[15]_reg .Q, dut.\doppler[14]_reg .Q,
    dut.\doppler[13]_reg .Q, dut.\doppler[12]_reg .Q, dut.\doppler[11]_reg .Q, dut.\doppler[10]_reg .Q,
    dut.\doppler[9]_reg .Q, dut.\doppler[8]_reg .Q, dut.\doppler[7]_reg .Q, dut.\doppler[6]_reg .Q,
    dut.\doppler[5]_reg .Q, dut.\doppler[4]_reg .Q, dut.\doppler[3]_reg .Q, dut.\doppler[2]_reg .Q,
    dut.\doppler[1]_reg .Q, dut.\doppler[0]_reg .Q
  };
  wire doppler_start = dut.doppler_start_reg.Q;
  wire [10:0] c2_re = {
    dut.\c2_re[10]_reg .Q, dut.\c2_re[9]_reg .Q, dut.\c2_re[8]_reg .Q, dut.\c2_re[7]_reg .Q,
    dut.\c2_re[6]_reg .Q, dut.\c2_re[5]_reg .Q, dut.\c2_re[4]_reg .Q, dut.\c2_re[3]_reg .Q,
    dut.\c2_re[2]_reg .Q, dut.\c2_re[1]_reg .Q, dut.\c2_re[0]_reg .Q
  };
  wire [10:0] c2_im = {
    dut.\c2_im[10]_reg .Q, dut.\c2_im[9]_reg .Q, dut.\c2_im[8]_reg .Q, dut.\c2_im[7]_reg .Q,
    dut.\c2_im[6]_reg .Q, dut.\c2_im[5]_reg .Q, dut.\c2_im[4]_reg .Q, dut.\c2_im[3]_reg .Q,
    dut.\c2_im[2]_reg .Q, dut.\c2_im[1]_reg .Q, dut.\c2_im[0]_reg .Q
  };
  wire [8:0] peak_spacing = {
    dut.\spacing[8]_reg .Q, dut.\spacing[7]_reg .Q, dut.\spacing[6]_reg .Q, dut.\spacing[5]_reg .Q,
    dut.\spacing[4]_reg .Q, dut.\spacing[3]_reg .Q, dut.\spacing[2]_reg .Q, dut.\spacing[1]_reg .Q,
    dut.\spacing[0]_reg .Q
  };
  wire pair_valid = dut.pair_valid_reg.Q;
`else
  wire clk_core = dut.clk_core;
  wire [LANES*11-1:0] lane_corr_re = dut.lane_corr_re;
  wire [LANES*11-1:0] lane_corr_im = dut.lane_corr_im;
  wire lane_result_valid = dut.\gen_lane[0].u_lane.result_valid ;
  wire doppler_valid = dut.\u_doppler.doppler_valid ;
  wire [31:0] doppler = dut.\u_doppler.doppler ;
  wire doppler_start = dut.\u_peak.doppler_start ;
  wire [10:0] c2_re = dut.\u_peak.c2_re ;
  wire [10:0] c2_im = dut.\u_peak.c2_im ;
  wire [8:0] peak_spacing = dut.\u_peak.spacing ;
  wire pair_valid = dut.\u_peak.pair_valid ;
`endif

  // case files
  string case_dir;
  reg [31:0] counts [0:5];
  reg [47:0] writes [0:63];
  reg [31:0] table_words [0:255];
  reg [31:0] template_words [0:LANES*256-1];
  reg [23:0] samples [0:16383];
  reg [55:0] beats [0:4095];
  reg [31:0] expected_doppler [0:63];
  integer sample_count;
  integer beat_count;
  integer write_count;
  integer expected_bursts;
  integer gap_chips;
  integer period;
  reg narrowband;

  integer limit = 64;
  integer errors = 0;

  task fail(input string text);
    begin
      errors = errors + 1;
      $display("error: %0s", text);
    end
  endtask

  task load_case;
    integer index;
    begin
      for (index = 0; index < 6; index = index + 1) counts[index] = 32'hx;
      $readmemh({case_dir, "/counts.hex"}, counts);
      if (^counts[2] === 1'bx) begin
        $display("error: no case files in %0s", case_dir);
        $display("CASE FAIL");
        $finish;
      end
      sample_count = counts[0];
      beat_count = counts[1];
      write_count = counts[2];
      $readmemh({case_dir, "/samples.hex"}, samples);
      $readmemh({case_dir, "/expected.hex"}, beats);
      $readmemh({case_dir, "/regs.hex"}, writes);
      $readmemh({case_dir, "/table.hex"}, table_words);
      $readmemh({case_dir, "/template0.hex"}, template_words, 0, 255);

      // sync period and clock from the register writes
      gap_chips = -1;
      narrowband = 0;
      for (index = 0; index < write_count; index = index + 1) begin
        if (writes[index][47:32] == 16'h0014) gap_chips = writes[index][3:0];
        if (writes[index][47:32] == 16'h0008) narrowband = writes[index][1];
      end
      if (gap_chips < 0) begin
        gap_chips = 0;
        fail("case sets no SYNC register");
      end
      period = 256 + 4 * gap_chips;

      // doppler word of every burst, from its first beat
      expected_bursts = 0;
      for (index = 0; index < beat_count; index = index + 1) begin
        if (beats[index][52]) begin
          expected_doppler[expected_bursts] = beats[index][51:20];
          expected_bursts = expected_bursts + 1;
        end
      end
    end
  endtask

  // axi writes back to back, responses counted apart
  integer writes_issued = 0;
  integer responses = 0;
  reg aw_done;
  reg w_done;

  task axi_write(input [12:0] address, input [31:0] data);
    begin
      awaddr <= address;
      wdata <= data;
      awvalid <= 1;
      wvalid <= 1;
      aw_done = 0;
      w_done = 0;
      while (!(aw_done && w_done)) begin
        @(posedge aclk);
        if (awvalid && awready) begin
          aw_done = 1;
          awvalid <= 0;
        end
        if (wvalid && wready) begin
          w_done = 1;
          wvalid <= 0;
        end
      end
      writes_issued = writes_issued + 1;
    end
  endtask

  always @(posedge aclk) begin
    if (bvalid) begin
      responses = responses + 1;
      if (bresp != 2'b00) fail("axi write refused");
    end
  end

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

  // samples, one per core cycle once the core runs
  reg sending = 0;
  integer sent = 0;
  always @(posedge clk_core) begin
    if (sending && sent < sample_count) begin
      ddc_valid <= 1'b1;
      {ddc_q, ddc_i} <= samples[sent];
      sent <= sent + 1;
    end else begin
      ddc_valid <= 1'b0;
    end
  end

  // lane results per core cycle
  integer cycle = 0;
  reg [10:0] history_re [0:LANES*HISTORY-1];
  reg [10:0] history_im [0:LANES*HISTORY-1];
  reg history_valid [0:LANES*HISTORY-1];

  // measurement state
  reg pending = 0;
  integer presented;
  integer start_position;
  reg pending_final = 0;
  integer final_burst;
  reg valid_before = 0;
  integer latency;
  integer worst = -1;
  integer measured = 0;
  integer superseded = 0;
  integer ambiguous = 0;
  integer bursts = 0;
  integer words_checked = 0;
  reg seen_first = 0;
  reg seen_middle = 0;
  reg seen_last = 0;
  reg last_start_done = 0;
  integer last_start_latency;
  reg [31:0] last_start_word;

  integer lane;
  integer back;
  integer slot;
  integer found;
  integer repeats;
  integer spacing;

  task check_word(input integer burst, input [31:0] word, input integer position, input integer cycles);
    begin
      $display("burst %0d second peak at window position %0d of 0..16, latency %0d, F %08h", burst + 1, position, cycles, word);
      if (position < 0 || position > 16) fail("second peak outside its window");
      if (position == 0) seen_first = 1;
      if (position == 8) seen_middle = 1;
      if (position == 16) seen_last = 1;
      if (burst >= expected_bursts)
        fail("more accepted pairs than bursts in the case");
      else if (word !== expected_doppler[burst])
        fail("doppler word differs from the case");
      words_checked = words_checked + 1;
    end
  endtask

  always @(posedge clk_core) begin
    // values of the cycle that this edge ends
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      slot = lane * HISTORY + cycle % HISTORY;
      history_re[slot] = lane_corr_re[11*lane +: 11];
      history_im[slot] = lane_corr_im[11*lane +: 11];
      history_valid[slot] = lane_result_valid;
    end

    // estimate ready
    if (doppler_valid && !valid_before && pending) begin
      latency = cycle - presented;
      measured = measured + 1;
      if (latency > worst) worst = latency;
      pending = 0;
      last_start_done = 1;
      last_start_latency = latency;
      last_start_word = doppler;
      if (pending_final) begin
        check_word(final_burst, last_start_word, start_position, latency);
        pending_final = 0;
      end
    end
    valid_before = doppler_valid;
    if (pending && cycle - presented > 4 * limit) begin
      fail("no doppler word after a start");
      pending = 0;
    end

    // estimator start: find the latest cycle in which a lane presented c2
    if (doppler_start) begin
      if (pending) superseded = superseded + 1;
      if (pending_final) fail("a new start before the accepted pair's word");
      found = -1;
      repeats = 0;
      for (back = 1; back < HISTORY && back <= cycle; back = back + 1) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          slot = lane * HISTORY + (cycle - back) % HISTORY;
          if (history_valid[slot] && history_re[slot] == c2_re && history_im[slot] == c2_im) begin
            if (found < 0) found = cycle - back;
            else if (cycle - back != found && back <= limit) repeats = repeats + 1;
          end
        end
      end
      if (repeats > 0) ambiguous = ambiguous + 1;
      spacing = peak_spacing;
      if (found < 0) begin
        fail("start with a c2 that no lane presented");
        pending = 0;
      end else begin
        pending = 1;
        presented = found;
        start_position = spacing - (period - 8);
        last_start_done = 0;
      end
    end

    // accepted pair: its word comes from the latest start
    if (pair_valid) begin
      if (last_start_done)
        check_word(bursts, last_start_word, start_position, last_start_latency);
      else if (pending) begin
        pending_final = 1;
        final_burst = bursts;
      end else
        fail("accepted pair without a start");
      bursts = bursts + 1;
    end

    cycle = cycle + 1;
  end

  reg [31:0] status;
  integer index;
  integer wait_count;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("error: no +case=DIRECTORY");
      $display("CASE FAIL");
      $finish;
    end
    if ($value$plusargs("limit=%d", limit)) $display("limit %0d cycles", limit);
    load_case;
    $display("%0s clock, GAP_CHIPS %0d, sync period %0d samples", narrowband ? "narrowband" : "wideband", gap_chips, period);

    #200;
    rst_n = 1;
    aresetn = 1;
    #1000;
    @(posedge aclk);

    // windows, then the case registers, the last one starting the core
    for (index = 0; index < 256; index = index + 1)
      axi_write(13'h400 + 4 * index, table_words[index]);
    for (index = 0; index < LANES * 256; index = index + 1)
      axi_write(13'h800 + 4 * index, template_words[index]);
    for (index = 0; index < write_count; index = index + 1)
      axi_write(writes[index][44:32], writes[index][31:0]);
    while (responses < writes_issued) @(posedge aclk);

    status = 0;
    wait_count = 0;
    while (!(status[0] && status[1] == narrowband) && wait_count < 400) begin
      axi_read(13'h00c, status);
      wait_count = wait_count + 1;
    end
    if (wait_count >= 400) begin
      $display("error: core did not start running");
      $display("CASE FAIL");
      $finish;
    end

    @(posedge clk_core);
    sending <= 1;
    while (sent < sample_count) @(posedge clk_core);
    repeat (4 * limit) @(posedge clk_core);

    $display("FIGURE starts_measured %0d", measured);
    $display("FIGURE starts_superseded %0d", superseded);
    $display("FIGURE starts_ambiguous %0d", ambiguous);
    $display("FIGURE doppler_words_checked %0d", words_checked);
    $display("FIGURE worst_latency_cycles %0d", worst);
    if (measured == 0) fail("no latency measured");
    if (words_checked != expected_bursts) fail("not every burst of the case gave a checked doppler word");
    if (worst > limit) fail("doppler word later than the limit");
    if ($test$plusargs("first") && !seen_first) fail("no second peak on the first window sample");
    if ($test$plusargs("middle") && !seen_middle) fail("no second peak on the middle window sample");
    if ($test$plusargs("last") && !seen_last) fail("no second peak on the last window sample");
    if (errors == 0)
      $display("CASE PASS");
    else
      $display("CASE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("error: time-out");
    $display("CASE FAIL");
    $finish;
  end
endmodule
