module brx #(
  parameter int LANES = 1
) (
  // clocks and resets
  input  logic        clk_wb,
  input  logic        clk_nb,
  input  logic        aclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        aresetn,
  output logic        clk_core_out,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // samples from the down-converter
  input  logic [11:0] ddc_i,
  input  logic [11:0] ddc_q,
  input  logic        ddc_valid,
  output logic        ddc_gain_hold,

  // soft chips to the despreader
  output logic [9:0]  rx_i,
  output logic [9:0]  rx_q,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic        rx_first,
  output logic        rx_last,
  output logic        rx_sync,
  output logic        rx_error,
  output logic [31:0] rx_doppler,

  // axi4-lite
  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [12:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  // clocks and resets
  logic clk_core;
  logic aclk_int;
  logic active_narrowband;
  logic select_narrowband;
  logic core_rst_n;
  logic core_sram_rst_n;
  logic core_areset_n;
  logic aclk_rst_n;
  logic aclk_areset_n;

  brx_clock_mux u_clock_mux (
    .clk_wb            (clk_wb),
    .clk_nb            (clk_nb),
    .aclk              (aclk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .aresetn           (aresetn),
    .select_narrowband (select_narrowband),
    .clk_core          (clk_core),
    .clk_core_out      (clk_core_out),
    .aclk_int          (aclk_int),
    .active_narrowband (active_narrowband),
    .core_rst_n        (core_rst_n),
    .core_sram_rst_n   (core_sram_rst_n),
    .core_areset_n     (core_areset_n),
    .aclk_rst_n        (aclk_rst_n),
    .aclk_areset_n     (aclk_areset_n)
  );

  // registers
  logic               core_enable;
  logic               core_select_narrowband;
  logic [20:0]        threshold;
  logic [3:0]         gap_chips;
  logic [2:0]         ratio;
  logic [LANES-1:0]   lane_enable;
  logic [2*LANES-1:0] template_phase;
  logic [15:0]        burst_chips;
  logic [23:0]        nominal_step;
  logic [23:0]        initial_phase;
  logic [3:0]         kp;
  logic [3:0]         ki;
  logic               running;
  logic               event_burst_done;
  logic               event_overflow;
  logic               event_false_alarm;
  logic               event_abort;
  logic [31:0]        last_doppler;
  logic               win_req;
  logic [1:0]         win_select;
  logic               win_write;
  logic [7:0]         win_addr;
  logic [31:0]        win_wdata;
  logic [3:0]         win_wmask;
  logic               win_ack;
  logic [31:0]        win_rdata;

  brx_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk                   (aclk_int),
    .aclk_rst_n             (aclk_rst_n),
    .aclk_areset_n          (aclk_areset_n),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .irq                    (irq),
    .select_narrowband      (select_narrowband),
    .clk                    (clk_core),
    .core_rst_n             (core_rst_n),
    .core_sram_rst_n        (core_sram_rst_n),
    .core_areset_n          (core_areset_n),
    .core_enable            (core_enable),
    .core_select_narrowband (core_select_narrowband),
    .threshold              (threshold),
    .gap_chips              (gap_chips),
    .ratio                  (ratio),
    .lane_enable            (lane_enable),
    .template_phase         (template_phase),
    .burst_chips            (burst_chips),
    .nominal_step           (nominal_step),
    .initial_phase          (initial_phase),
    .kp                     (kp),
    .ki                     (ki),
    .running                (running),
    .active_narrowband      (active_narrowband),
    .event_burst_done       (event_burst_done),
    .event_overflow         (event_overflow),
    .event_false_alarm      (event_false_alarm),
    .event_abort            (event_abort),
    .last_doppler           (last_doppler),
    .win_req                (win_req),
    .win_select             (win_select),
    .win_write              (win_write),
    .win_addr               (win_addr),
    .win_wdata              (win_wdata),
    .win_wmask              (win_wmask),
    .win_ack                (win_ack),
    .win_rdata              (win_rdata)
  );

  // sample input
  logic        peak_holding;
  logic        sequencer_busy;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [3:0]  round_i;
  logic [3:0]  round_q;

  brx_sample_in u_sample_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .running       (running),
    .hold_request  (peak_holding | sequencer_busy),
    .ddc_i         (ddc_i),
    .ddc_q         (ddc_q),
    .ddc_valid     (ddc_valid),
    .ddc_gain_hold (ddc_gain_hold),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .round_i       (round_i),
    .round_q       (round_q)
  );

  // sample window
  logic         lane_load;
  logic [511:0] taps;
  logic         taps_valid;

  brx_window u_window (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clear      (lane_load),
    .shift      (sample_valid),
    .in_i       (round_i),
    .in_q       (round_q),
    .taps       (taps),
    .taps_valid (taps_valid)
  );

  // correlator lanes
  logic [LANES-1:0]    lane_loaded;
  logic [LANES-1:0]    lane_result_valid;
  logic [LANES*21-1:0] lane_magnitude;
  logic [LANES*11-1:0] lane_corr_re;
  logic [LANES*11-1:0] lane_corr_im;
  logic [LANES:0]      memory_ack;
  logic [31:0]         memory_rdata [LANES+1];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    brx_lane u_lane (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .sram_rst_n   (core_sram_rst_n),
      .scan_en      (scan_en),
      .load         (lane_load),
      .phase        (template_phase[2*lane +: 2]),
      .loaded       (lane_loaded[lane]),
      .taps         (taps),
      .taps_valid   (taps_valid),
      .result_valid (lane_result_valid[lane]),
      .magnitude    (lane_magnitude[21*lane +: 21]),
      .corr_re      (lane_corr_re[11*lane +: 11]),
      .corr_im      (lane_corr_im[11*lane +: 11]),
      .win_req      (win_req && win_select == 2'(lane + 1)),
      .win_write    (win_write),
      .win_addr     (win_addr),
      .win_wdata    (win_wdata),
      .win_wmask    (win_wmask),
      .win_ack      (memory_ack[lane + 1]),
      .win_rdata    (memory_rdata[lane + 1])
    );
  end

  // peak detector and doppler estimator
  logic        doppler_start;
  logic [10:0] c1_re;
  logic [10:0] c1_im;
  logic [10:0] c2_re;
  logic [10:0] c2_im;
  logic [8:0]  spacing;
  logic        pair_valid;
  logic [1:0]  pair_lane;
  logic [15:0] pair_n1;
  logic        doppler_valid;
  logic [31:0] doppler;

  brx_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .running       (running),
    .threshold     (threshold),
    .gap_chips     (gap_chips),
    .ratio         (ratio),
    .lane_enable   (lane_enable),
    .result_valid  (lane_result_valid[0]),
    .magnitude     (lane_magnitude),
    .corr_re       (lane_corr_re),
    .corr_im       (lane_corr_im),
    .doppler_start (doppler_start),
    .c1_re         (c1_re),
    .c1_im         (c1_im),
    .c2_re         (c2_re),
    .c2_im         (c2_im),
    .spacing       (spacing),
    .pair_valid    (pair_valid),
    .pair_lane     (pair_lane),
    .pair_n1       (pair_n1),
    .false_alarm   (event_false_alarm),
    .holding       (peak_holding)
  );

  brx_doppler u_doppler (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (doppler_start),
    .c1_re         (c1_re),
    .c1_im         (c1_im),
    .c2_re         (c2_re),
    .c2_im         (c2_im),
    .spacing       (spacing),
    .doppler_valid (doppler_valid),
    .doppler       (doppler)
  );

  // burst buffer
  logic        written;
  logic [10:0] last_written;
  logic        read_start;
  logic [10:0] read_start_addr;
  logic        read_enable;
  logic        read_stop;
  logic        read_valid;
  logic [11:0] read_i;
  logic [11:0] read_q;
  logic        overflow;

  brx_burst_buffer u_burst_buffer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .sram_rst_n      (core_sram_rst_n),
    .running         (running),
    .write_valid     (sample_valid),
    .write_data      ({sample_q, sample_i}),
    .written         (written),
    .last_written    (last_written),
    .read_start      (read_start),
    .read_start_addr (read_start_addr),
    .read_enable     (read_enable),
    .read_stop       (read_stop),
    .read_valid      (read_valid),
    .read_i          (read_i),
    .read_q          (read_q),
    .overflow        (overflow)
  );

  // sequencer
  logic        replay_start;
  logic [31:0] replay_doppler;
  logic        chip_valid;
  logic [9:0]  chip_i;
  logic [9:0]  chip_q;
  logic        beat_push;
  logic [9:0]  beat_i;
  logic [9:0]  beat_q;
  logic        beat_first;
  logic        beat_last;
  logic        beat_sync;
  logic        beat_error;
  logic [31:0] beat_doppler;
  logic [4:0]  queue_free;

  brx_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .enable            (core_enable),
    .select_narrowband (core_select_narrowband),
    .active_narrowband (active_narrowband),
    .burst_chips       (burst_chips),
    .gap_chips         (gap_chips),
    .running           (running),
    .lane_load         (lane_load),
    .lane_loaded       (lane_loaded),
    .busy              (sequencer_busy),
    .pair_valid        (pair_valid),
    .pair_lane         (pair_lane),
    .pair_n1           (pair_n1),
    .doppler_valid     (doppler_valid),
    .doppler           (doppler),
    .written           (written),
    .last_written      (last_written),
    .read_start        (read_start),
    .read_start_addr   (read_start_addr),
    .read_enable       (read_enable),
    .read_stop         (read_stop),
    .overflow          (overflow),
    .replay_start      (replay_start),
    .replay_doppler    (replay_doppler),
    .chip_valid        (chip_valid),
    .chip_i            (chip_i),
    .chip_q            (chip_q),
    .beat_push         (beat_push),
    .beat_i            (beat_i),
    .beat_q            (beat_q),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_sync         (beat_sync),
    .beat_error        (beat_error),
    .beat_doppler      (beat_doppler),
    .queue_free        (queue_free),
    .event_burst_done  (event_burst_done),
    .event_overflow    (event_overflow),
    .event_abort       (event_abort),
    .last_doppler      (last_doppler)
  );

  // correction mixer
  logic        mixed_valid;
  logic [13:0] mixed_i;
  logic [13:0] mixed_q;

  brx_mixer u_mixer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .sram_rst_n (core_sram_rst_n),
    .start      (replay_start),
    .doppler    (replay_doppler),
    .in_valid   (read_valid),
    .in_i       (read_i),
    .in_q       (read_q),
    .out_valid  (mixed_valid),
    .out_i      (mixed_i),
    .out_q      (mixed_q),
    .win_req    (win_req && win_select == 2'd0),
    .win_write  (win_write),
    .win_addr   (win_addr),
    .win_wdata  (win_wdata),
    .win_wmask  (win_wmask),
    .win_ack    (memory_ack[0]),
    .win_rdata  (memory_rdata[0])
  );

  // timing loop
  brx_timing_loop u_timing_loop (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (replay_start),
    .nominal_step  (nominal_step),
    .initial_phase (initial_phase),
    .kp            (kp),
    .ki            (ki),
    .in_valid      (mixed_valid),
    .in_i          (mixed_i),
    .in_q          (mixed_q),
    .chip_valid    (chip_valid),
    .chip_i        (chip_i),
    .chip_q        (chip_q)
  );

  // output queue
  brx_output u_output (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .beat_push    (beat_push),
    .beat_i       (beat_i),
    .beat_q       (beat_q),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_sync    (beat_sync),
    .beat_error   (beat_error),
    .beat_doppler (beat_doppler),
    .queue_free   (queue_free),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_first     (rx_first),
    .rx_last      (rx_last),
    .rx_sync      (rx_sync),
    .rx_error     (rx_error),
    .rx_doppler   (rx_doppler)
  );

  // memory window read return
  always_comb begin
    win_ack = |memory_ack;
    win_rdata = '0;
    for (int memory = 0; memory <= LANES; memory++) begin
      if (memory_ack[memory]) begin
        win_rdata = win_rdata | memory_rdata[memory];
      end
    end
  end

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
