`timescale 1ns/1ps
module four_state_tb;
`include "brx_bench.vh"

  initial run_clock_wb;
  initial run_clock_nb;
  initial run_aclk;

  // flop checks and the timing loop start, generated from the netlist
`include "four_state_flops.vh"

  // the replay of a burst starts 268 samples ahead of its segment 1 peak
  // (four chips ahead of segment 1), so 268 idle samples ahead of the case
  // keep every replay on written buffer words wherever the peak falls
  localparam LEAD_IN = 268;

  reg [55:0] beats [0:4095];
  integer beat_count;
  integer expected_first = 0;
  integer expected_last = 0;
  integer expected_sync = 0;
  integer expected_error = 0;

  integer unknown = 0;
  integer observations = 0;
  integer received = 0;
  integer differing = 0;
  integer firsts = 0;
  integer lasts = 0;
  integer syncs = 0;
  integer error_flags = 0;
  integer failures = 0;
  reg judging = 0;

  task fail(input string text);
    begin
      failures = failures + 1;
      $display("error: %0s", text);
    end
  endtask

  task observe(input string name, input [31:0] value);
    begin
      observations = observations + 1;
      if (^value === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) $display("UNKNOWN %0s at %0.1f ns: %h", name, $realtime, value);
      end
    end
  endtask

  // core side, sampled as the despreader samples it
  always @(posedge clk_core_out) begin
    if (judging) begin
      observe("rx_valid", rx_valid);
      observe("rx_first", rx_first);
      observe("rx_last", rx_last);
      observe("rx_sync", rx_sync);
      observe("rx_error", rx_error);
      observe("ddc_gain_hold", ddc_gain_hold);
      if (rx_valid !== 1'b0) begin
        observe("rx_i", rx_i);
        observe("rx_q", rx_q);
        observe("rx_doppler", rx_doppler);
      end
      if (rx_valid === 1'b1 && rx_ready) begin
        if (received < beat_count && {rx_error, rx_sync, rx_last, rx_first, rx_doppler, rx_q, rx_i} !== beats[received]) begin
          differing = differing + 1;
          if (differing <= 5)
            $display("beat %0d differs from the case: %h, expected %h", received, {rx_error, rx_sync, rx_last, rx_first, rx_doppler, rx_q, rx_i}, beats[received]);
        end
        received = received + 1;
        firsts = firsts + (rx_first === 1'b1);
        lasts = lasts + (rx_last === 1'b1);
        syncs = syncs + (rx_sync === 1'b1);
        error_flags = error_flags + (rx_error === 1'b1);
      end
    end
  end

  // aclk side and the forwarded clock
  always @(posedge aclk) begin
    if (judging) begin
      observe("clk_core_out", clk_core_out);
      observe("irq", irq);
      observe("s_axi_awready", awready);
      observe("s_axi_wready", wready);
      observe("s_axi_bvalid", bvalid);
      observe("s_axi_bresp", bresp);
      observe("s_axi_arready", arready);
      observe("s_axi_rvalid", rvalid);
      observe("s_axi_rresp", rresp);
      if (rvalid !== 1'b0) observe("s_axi_rdata", rdata);
    end
  end

  always @(posedge clk_wb) begin
    if (judging) observe("clk_core_out", clk_core_out);
  end

  // state at the first replay start
  // the timing loop's start (replay_start) and the buffer's read_start have
  // the same input and reset, so synthesis merged them into read_start_reg,
  // and the rising of its Q is the replay start
  integer list_file;
  integer flops_unknown = -1;
  integer flops_total;
  integer history_cleared = -1;
  reg started = 0;
  string list_name;

  initial begin
    wait (judging);
    @(posedge timing_start);
    #1;
    started = 1;
    if (!$value$plusargs("flops=%s", list_name)) list_name = "unknown_at_start.txt";
    list_file = $fopen(list_name, "w");
    list_unknown_flops(list_file, flops_unknown, flops_total);
    $fclose(list_file);
    $display("first replay start at %0.1f ns: %0d of %0d flops unknown (%0s)", $realtime, flops_unknown, flops_total, list_name);

    // diagnostic: the detector history set to 0 in the start cycle, as the clear would
    if ($test$plusargs("clear_history")) begin
      deposit_history;
      @(posedge timing_start_clock);
      #1;
      count_history_zero(history_cleared);
      $display("clear_history: %0d of %0d detector history flops set to 0 at %0.1f ns", history_cleared, HISTORY_FLOPS, $realtime);
    end
  end

  reg ok;
  reg [31:0] value;
  string summary;
  integer index;
  integer waited;

  task read_register(input string name, input [12:0] address, output [31:0] data);
    begin
      axi_read(address, data);
      $display("%0s %h", name, data);
      if (^data === 1'bx) fail({name, " reads unknown"});
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("error: no +case=DIRECTORY");
      $display("FOURSTATE FAIL no case");
      $finish;
    end
    load_case(ok);
    if (!ok) begin
      $display("FOURSTATE FAIL no case files in %0s", case_dir);
      $finish;
    end
    if (sample_count + LEAD_IN > 16384) begin
      $display("FOURSTATE FAIL case of %0d samples too long", sample_count);
      $finish;
    end

    // expected beats and their flags
    beat_count = counts[1];
    $readmemh({case_dir, "/expected.hex"}, beats);
    for (index = 0; index < beat_count; index = index + 1) begin
      expected_first = expected_first + beats[index][52];
      expected_last = expected_last + beats[index][53];
      expected_sync = expected_sync + beats[index][54];
      expected_error = expected_error + beats[index][55];
    end

    // idle lead-in ahead of the case samples
    for (index = sample_count - 1; index >= 0; index = index - 1)
      samples[index + LEAD_IN] = samples[index];
    for (index = 0; index < LEAD_IN; index = index + 1)
      samples[index] = 24'h000000;
    sample_count = sample_count + LEAD_IN;

    // reset release, windows, registers
    fork
      start_case(ok);
      begin
        wait (rst_n === 1'b1 && aresetn === 1'b1);
        judging = 1;
      end
    join
    if (!ok) fail("core not running");

    @(posedge clk_core_out);
    sending <= 1;
    while (sent < sample_count) @(posedge clk_core_out);
    waited = 0;
    while (received < beat_count && waited < 16384) begin
      @(posedge clk_core_out);
      waited = waited + 1;
    end
    repeat (256) @(posedge clk_core_out);

    // counters, flags and the Doppler word at the registers
    read_register("STATUS", 13'h00c, value);
    read_register("IRQ_STATUS", 13'h02c, value);
    read_register("BURST_COUNT", 13'h034, value);
    if (value !== counts[3]) fail("BURST_COUNT differs from the case");
    read_register("FALSE_ALARM_COUNT", 13'h038, value);
    if (value !== counts[4]) fail("FALSE_ALARM_COUNT differs from the case");
    read_register("OVERFLOW_COUNT", 13'h03c, value);
    read_register("ABORT_COUNT", 13'h040, value);
    read_register("LAST_DOPPLER", 13'h044, value);
    if (value !== counts[5]) fail("LAST_DOPPLER differs from the case");
    repeat (4) @(posedge aclk);

    // verdict
    if (refused > 0) fail("axi writes refused");
    if (!started) fail("no replay started");
    if (flops_unknown < 0) fail("flops not listed at the first replay start");
    if ($test$plusargs("clear_history") && (HISTORY_FLOPS == 0 || history_cleared != HISTORY_FLOPS))
      fail("detector history not set to 0");
    if (received != beat_count) fail("beats received differ from the case");
    if (firsts != expected_first || lasts != expected_last || syncs != expected_sync || error_flags != expected_error)
      fail("burst flags differ from the case");
    if (differing > 0) fail("beats differ from the case");
    if (unknown > 0) failures = failures + 1;
    $display("FIGURE beats %0d of %0d, first %0d, last %0d, sync %0d, error %0d, differing %0d",
             received, beat_count, firsts, lasts, syncs, error_flags, differing);
    $display("FIGURE unknown %0d of %0d observations", unknown, observations);
    if (started) begin
      $display("FIGURE unknown_flops_at_start %0d of %0d", flops_unknown, flops_total);
      $sformat(summary, "%0d unknown of %0d observations, %0d of %0d beats, %0d flops unknown at the first replay start",
               unknown, observations, received, beat_count, flops_unknown);
    end else begin
      $sformat(summary, "%0d unknown of %0d observations, %0d of %0d beats, no replay start",
               unknown, observations, received, beat_count);
    end
    if ($test$plusargs("clear_history"))
      $display("FOURSTATE DIAGNOSTIC %0s with +clear_history: %0s", failures == 0 ? "PASS" : "FAIL", summary);
    else
      $display("FOURSTATE %0s: %0s", failures == 0 ? "PASS" : "FAIL", summary);
    $finish;
  end

  // simulated time bound, far beyond a case
  initial begin
    #2000000;
    $display("FOURSTATE FAIL time-out in simulation at %0.1f ns", $realtime);
    $finish;
  end
endmodule
