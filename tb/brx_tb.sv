module brx_tb;

  localparam int LANES_MAX = 3;
  localparam int SAMPLES_MAX = 65536;
  localparam int BEATS_MAX = 16384;
  localparam int WRITES_MAX = 256;
  localparam int AXI_TIMEOUT = 400;
  localparam real SETTLE_NS = 1.0;
  localparam int DROP_OFFSET_MAX = 128;
  localparam int DROP_PAIRS = 21;
  localparam int HELD_PAIR = 17;
  localparam real PHASE_MIN = 6.0;
  localparam real PERIOD_TOLERANCE = 0.01;
  localparam real SCAN_START = 2.9;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_PARAMS = 13'h004;
  localparam logic [12:0] ADDR_CTRL = 13'h008;
  localparam logic [12:0] ADDR_STATUS = 13'h00C;
  localparam logic [12:0] ADDR_THRESHOLD = 13'h010;
  localparam logic [12:0] ADDR_SYNC = 13'h014;
  localparam logic [12:0] ADDR_TEMPLATE_PHASE = 13'h018;
  localparam logic [12:0] ADDR_BURST_CHIPS = 13'h01C;
  localparam logic [12:0] ADDR_TIMING_STEP = 13'h020;
  localparam logic [12:0] ADDR_TIMING_PHASE = 13'h024;
  localparam logic [12:0] ADDR_LOOP_GAIN = 13'h028;
  localparam logic [12:0] ADDR_IRQ_STATUS = 13'h02C;
  localparam logic [12:0] ADDR_IRQ_ENABLE = 13'h030;
  localparam logic [12:0] ADDR_BURST_COUNT = 13'h034;
  localparam logic [12:0] ADDR_FALSE_ALARM_COUNT = 13'h038;
  localparam logic [12:0] ADDR_OVERFLOW_COUNT = 13'h03C;
  localparam logic [12:0] ADDR_ABORT_COUNT = 13'h040;
  localparam logic [12:0] ADDR_LAST_DOPPLER = 13'h044;
  localparam logic [12:0] TABLE_BASE = 13'h400;
  localparam logic [12:0] TEMPLATE_BASE = 13'h800;
  localparam int REGISTERS = 18;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_NARROWBAND = 32'h2;
  localparam logic [31:0] IRQ_BURST_DONE = 32'h1;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h2;
  localparam logic [31:0] IRQ_FALSE_ALARM = 32'h4;
  localparam logic [31:0] IRQ_ABORT = 32'h8;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_RESPONSE = -1;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  localparam int BEATS_NONE = 0;
  localparam int BEATS_CHECK = 1;
  localparam int BEATS_ENDED = 2;
  localparam int BEATS_RESUME = 3;

  // ports
  logic        clk_wb;
  logic        clk_nb;
  logic        aclk;
  logic        scan_clk;
  logic        rst_n;
  logic        aresetn;
  logic        clk_core_out;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [11:0] ddc_i;
  logic [11:0] ddc_q;
  logic        ddc_valid;
  logic        ddc_gain_hold;
  logic [9:0]  rx_i;
  logic [9:0]  rx_q;
  logic        rx_valid;
  logic        rx_ready;
  logic        rx_first;
  logic        rx_last;
  logic        rx_sync;
  logic        rx_error;
  logic [31:0] rx_doppler;
  logic [12:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [12:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;

  brx dut (.*);

  // the master's clock, which test mode takes from scan_clk
  logic        bus_clock;

  assign bus_clock = test_mode ? scan_clk : aclk;

  // run settings
  int    lanes;
  string test_name;
  int    test_start;
  string cases_root;
  int    seed;
  real   period_wb;
  real   period_nb;
  real   period_axi;
  real   period_scan;
  real   aclk_stretch;
  int    watchdog_us;
  bit    dump_beats;
  int    failures;
  int    printed;
  logic [31:0] random_state;

  // case data
  logic [23:0] case_samples [SAMPLES_MAX];
  logic [55:0] case_expected [BEATS_MAX];
  logic [55:0] expected_mask [BEATS_MAX];
  logic [47:0] case_writes [WRITES_MAX];
  logic [31:0] case_table [256];
  logic [31:0] case_templates [LANES_MAX * 256];
  logic [31:0] case_counts [8];
  string       case_name;
  int          case_sample_count;
  int          case_beat_count;
  int          case_write_count;
  bit          case_narrowband;
  int          burst_chips_override;

  // comb pairs of the drop and expiry trials
  logic [31:0] pair_doppler [DROP_PAIRS];
  int          last_comb_index;
  int          last_pair_end;

  // what the windows and registers hold
  logic [31:0] table_written [256];
  logic [31:0] templates_written [LANES_MAX * 256];
  bit          windows_known;
  logic [31:0] register_shadow [REGISTERS];

  // core side state, advanced once a cycle by core_engine
  int          core_cycle;
  realtime     core_edge_time;
  realtime     core_period_seen;
  event        core_tick;
  bit          send_enable;
  int          send_index;
  int          send_count;
  int          pause_left;
  int          gap_rate;
  bit          gap_previous;
  bit          junk_valid;
  int          ready_mode;
  int          ready_rate;
  int          stall_left;
  bit          watch_enable;
  bit          reset_window;
  int          beat_mode;
  int          expect_index;
  int          expect_count;
  bit          error_end_allowed;
  bit          resume_after_error;
  int          resume_floor;
  int          bursts_taken;
  int          beat_mismatches;
  int          stall_index;
  int          burst_beats;
  int          burst_first_cycle;
  int          burst_last_index;
  longint      span_cycles;
  longint      span_chips;
  bit          hold_valid;
  logic [55:0] hold_beat;
  int          valid_cycles_in_reset;
  int          gain_hold_in_reset;

  // counter values at the start of a case
  logic [31:0] base_bursts;
  logic [31:0] base_false_alarms;
  logic [31:0] base_overflows;
  logic [31:0] base_aborts;

  // aclk side checks
  bit          axi_quiet_check;

  // test mode
  realtime     scan_rise_time;
  int          scan_output_changes;

  // clk_core_out, and the window of periods now judged
  bit          clock_watch;
  realtime     clock_rise_time;
  realtime     clock_fall_time;
  realtime     wb_period_time;
  realtime     nb_period_time;
  real         window_from;
  real         window_period;
  bit          window_left;
  realtime     window_change_time;
  int          window_before;
  int          window_other;
  int          window_matched;
  int          window_longer;
  int          window_shorter;
  bit          window_settled;
  real         window_longest;
  real         window_high_min;
  real         window_low_min;

  // reporting
  function automatic void fail(input string text);
    failures++;
    printed++;
    if (printed <= 40) begin
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, text, core_cycle, $realtime);
    end
  endfunction

  // a hung port leaves nothing else worth judging
  task automatic abandon(input string text);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, text, core_cycle, $realtime);
    finish_run();
  endtask

  task automatic finish_run();
    report_mismatches();
    note($sformatf("%0d core cycles, %0.1f us", core_cycle, $realtime / 1000.0));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    end
    $finish;
  endtask

  function automatic void note(input string text);
    $display("note %s: %s", test_name, text);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string beat_text(input logic [55:0] beat);
    return $sformatf("{error %0d sync %0d last %0d first %0d doppler %08h q %0d i %0d}",
                     beat[55], beat[54], beat[53], beat[52], beat[51:20],
                     $signed(beat[19:10]), $signed(beat[9:0]));
  endfunction

  // register properties
  function automatic logic [31:0] lane_mask();
    return (32'h1 << lanes) - 1;
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      0: return 32'h4B425258;
      1: return 32'(lanes);
      4: return 32'h0001_0000;
      5: return 32'h0000_0010 | (lane_mask() << 8);
      7: return 32'd512;
      8: return 32'h0040_0000;
      10: return 32'h0000_0206;
      default: return 32'h0;
    endcase
  endfunction

  // bits that read back what was written
  function automatic logic [31:0] register_writable(input int index);
    case (index)
      2: return 32'h0000_0003;
      4: return 32'h001F_FFFF;
      5: return 32'h0000_007F | (lane_mask() << 8);
      6: return (32'h1 << (2 * lanes)) - 1;
      7: return 32'h0000_FFFF;
      8: return 32'h00FF_FFFF;
      9: return 32'h00FF_FFFF;
      10: return 32'h0000_0F0F;
      12: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_read_only(input int index);
    return index <= 1 || index == 3 || index >= 13;
  endfunction

  // clocks
  // the functional clocks stand low in test mode and scan_clk stands low
  // outside it, so that only the selected clock can move the block
  task automatic run_clock_wb();
    #(1.37);
    forever begin
      #(period_wb / 2.0);
      clk_wb = !test_mode && !clk_wb;
    end
  endtask

  task automatic run_clock_nb();
    #(4.11);
    forever begin
      #(period_nb / 2.0);
      clk_nb = !test_mode && !clk_nb;
    end
  endtask

  task automatic run_aclk();
    real stretch;
    #(7.53);
    forever begin
      stretch = aclk_stretch;
      aclk_stretch = 0.0;
      #(period_axi / 2.0 + stretch);
      aclk = !test_mode && !aclk;
    end
  endtask

  task automatic run_scan_clock();
    #(SCAN_START);
    forever begin
      #(period_scan / 2.0);
      if (test_mode && !scan_clk) begin
        scan_rise_time = $realtime;
      end
      scan_clk = test_mode && !scan_clk;
    end
  endtask

  task automatic watchdog();
    repeat (watchdog_us) #(1000.0);
    abandon($sformatf("watchdog: run still busy after %0d us", watchdog_us));
  endtask

  // The down-converter and despreader run on clk_core_out, as they will in
  // the chip, so they follow every switch and stop of the block's clock.
  // Inputs change at its falling edge and outputs are judged half a cycle
  // before the rising edge.
  task automatic core_engine();
    forever begin
      @(negedge clk_core_out);
      core_cycle++;
      core_period_seen = $realtime - core_edge_time;
      core_edge_time = $realtime;
      drive_sample();
      drive_ready();
      #(SETTLE_NS);
      watch_output();
      -> core_tick;
    end
  endtask

  task automatic drive_sample();
    logic [31:0] noise;
    bit gap;
    noise = next_random();
    gap = 0;
    if (gap_rate > 0 && !gap_previous) begin
      gap = (next_random() & 32'hFF) < gap_rate;
    end
    if (send_enable && send_index < send_count && pause_left > 0) begin
      pause_left--;
      gap = 1;
    end
    if (send_enable && send_index < send_count && !gap) begin
      {ddc_q, ddc_i} = case_samples[send_index];
      ddc_valid = 1'b1;
      send_index++;
    end else begin
      ddc_i = noise[11:0];
      ddc_q = noise[27:16];
      ddc_valid = junk_valid;
    end
    gap_previous = gap;
  endtask

  task automatic drive_ready();
    logic [31:0] draw;
    case (ready_mode)
      READY_HIGH: rx_ready = 1'b1;
      READY_LOW: rx_ready = 1'b0;
      READY_TOGGLE: rx_ready = !rx_ready;
      default: begin
        draw = next_random();
        if (stall_left > 0) begin
          stall_left--;
          rx_ready = 1'b0;
        end else if (draw[31:22] == 10'd0) begin
          stall_left = 16 + int'(draw[4:0]);
          rx_ready = 1'b0;
        end else begin
          rx_ready = int'(draw[15:8]) < ready_rate;
        end
      end
    endcase
  endtask

  // every phase of clk_core_out is held to PHASE_MIN, so a glitch fails any
  // run; each period is also counted against the window's expected one
  task automatic clock_monitor();
    realtime now;
    real phase;
    forever begin
      @(clk_core_out);
      now = $realtime;
      if (clk_core_out) begin
        phase = now - clock_fall_time;
        if (clock_watch) begin
          assert (phase >= PHASE_MIN)
            else fail($sformatf("clk_core_out low for %0.3f ns, below %0.1f ns", phase, PHASE_MIN));
          window_low_min = phase < window_low_min ? phase : window_low_min;
          count_period(now - clock_rise_time, now);
        end
        clock_rise_time = now;
      end else begin
        phase = now - clock_rise_time;
        if (clock_watch) begin
          assert (phase >= PHASE_MIN)
            else fail($sformatf("clk_core_out high for %0.3f ns, below %0.1f ns", phase, PHASE_MIN));
          window_high_min = phase < window_high_min ? phase : window_high_min;
        end
        clock_fall_time = now;
      end
    end
  endtask

  function automatic bit period_is(input real period, input real expected);
    return period >= expected * (1.0 - PERIOD_TOLERANCE) && period <= expected * (1.0 + PERIOD_TOLERANCE);
  endfunction

  function automatic void count_period(input real period, input realtime now);
    if (period_is(period, period_wb)) begin
      wb_period_time = now;
    end
    if (period_is(period, period_nb)) begin
      nb_period_time = now;
    end
    if (window_period <= 0.0) begin
      return;
    end
    if (!window_left && window_from > 0.0 && period_is(period, window_from)) begin
      window_before++;
      return;
    end
    if (!window_left) begin
      window_change_time = now;
    end
    window_left = 1;
    if (!period_is(period, window_period) && (period_is(period, period_wb) || period_is(period, period_nb))) begin
      window_other++;
    end
    window_settled = period_is(period, window_period);
    if (window_settled) begin
      window_matched++;
    end else if (period > window_period) begin
      window_longer++;
      window_longest = period > window_longest ? period : window_longest;
    end else begin
      window_shorter++;
      if (window_shorter <= 3) begin
        fail($sformatf("clk_core_out period %0.3f ns, expected %0.3f ns", period, window_period));
      end
    end
  endfunction

  // From here on the periods must be those of `from` until the first other
  // one, and then `period`.
  function automatic void clock_window(input real from, input real period);
    window_from = from;
    window_period = period;
    window_left = 0;
    window_change_time = 0.0;
    window_before = 0;
    window_other = 0;
    window_matched = 0;
    window_longer = 0;
    window_shorter = 0;
    window_settled = 0;
    window_longest = 0.0;
    window_high_min = 1.0e9;
    window_low_min = 1.0e9;
  endfunction

  // The window must end on its clock after at least `least` of its periods.
  // Up to `stops` periods may be longer, while the mux has stopped the clock,
  // and none longer than `longest_limit`.
  function automatic void check_clock_window(input string what, input int least, input int stops,
                                             input real longest_limit);
    string stopped;
    stopped = "";
    if (window_from > 0.0) begin
      stopped = $sformatf(", after %0d of %0.3f ns", window_before, window_from);
    end
    if (window_longer > 0) begin
      stopped = $sformatf("%s, %0d longer up to %0.3f ns (%0d of the other source)", stopped, window_longer,
                          window_longest, window_other);
    end
    note($sformatf("clk_core_out %s: %0d periods of %0.3f ns%s, shortest high %0.3f ns, low %0.3f ns",
                   what, window_matched, window_period, stopped, window_high_min, window_low_min));
    if (window_matched < least || !window_settled) begin
      fail($sformatf("clk_core_out %s: %0d periods of %0.3f ns, expected at least %0d and the last of them ending the window",
                     what, window_matched, window_period, least));
    end
    if (window_shorter > 0) begin
      fail($sformatf("clk_core_out %s: %0d periods shorter than %0.3f ns", what, window_shorter, window_period));
    end
    if (window_longer > stops || window_longest > longest_limit) begin
      fail($sformatf("clk_core_out %s: %0d periods longer than %0.3f ns, the longest %0.3f ns, allowed %0d up to %0.3f ns",
                     what, window_longer, window_period, window_longest, stops, longest_limit));
    end
    if (window_high_min < PHASE_MIN || window_low_min < PHASE_MIN) begin
      fail($sformatf("clk_core_out %s: shortest high %0.3f ns, low %0.3f ns, limit %0.1f ns",
                     what, window_high_min, window_low_min, PHASE_MIN));
    end
    window_from = 0.0;
    window_period = 0.0;
  endfunction

  task automatic watch_output();
    logic [55:0] beat;
    beat = {rx_error, rx_sync, rx_last, rx_first, rx_doppler, rx_q, rx_i};
    if (!rst_n) begin
      if (rx_valid) begin
        valid_cycles_in_reset++;
      end
      if (ddc_gain_hold) begin
        gain_hold_in_reset++;
      end
    end
    if (!watch_enable) begin
      hold_valid = 0;
      return;
    end
    if (hold_valid && !reset_window && !(rx_valid && beat == hold_beat)) begin
      fail($sformatf("offered beat %s changed to valid %0d %s before it was taken",
                     beat_text(hold_beat), rx_valid, beat_text(beat)));
    end
    if (rx_valid && rx_ready) begin
      take_beat(beat);
    end
    hold_valid = rx_valid && !rx_ready;
    hold_beat = beat;
  endtask

  task automatic take_beat(input logic [55:0] beat);
    logic [55:0] expected;
    logic [31:0] doppler;
    if (beat_mode == BEATS_RESUME) begin
      resume_at(beat);
    end
    if (beat_mode != BEATS_CHECK) begin
      fail($sformatf("unexpected beat %s", beat_text(beat)));
      return;
    end

    // an error beat that ends the burst early
    if (beat[55] && error_end_allowed && !(expect_index < expect_count && case_expected[expect_index][55])) begin
      if (burst_beats > 0) begin
        doppler = case_expected[expect_index - 1][51:20];
      end else begin
        doppler = case_expected[expect_index][51:20];
      end
      if (beat != {4'b1010, doppler, 20'd0} && !(burst_beats == 0 && beat == {4'b1011, doppler, 20'd0})) begin
        fail($sformatf("error beat after %0d beats of the burst is %s, expected last and error, zero data, doppler %08h",
                       burst_beats, beat_text(beat), doppler));
      end
      burst_beats = 0;
      beat_mode = resume_after_error ? BEATS_RESUME : BEATS_ENDED;
      error_end_allowed = 0;
      return;
    end

    if (expect_index >= expect_count) begin
      fail($sformatf("beat %0d beyond the %0d of case %s: %s", expect_index, expect_count, case_name, beat_text(beat)));
      return;
    end
    expected = case_expected[expect_index];
    if (((beat ^ expected) & expected_mask[expect_index]) != 56'h0) begin
      beat_mismatches++;
      if (beat_mismatches <= 5) begin
        fail($sformatf("case %s beat %0d is %s, model %s", case_name, expect_index, beat_text(beat), beat_text(expected)));
      end
    end
    if (dump_beats) begin
      $display("beat %0d %014h cycle %0d ready_mode %0d", expect_index, beat, core_cycle, ready_mode);
    end
    if (beat[52]) begin
      burst_first_cycle = core_cycle;
      burst_beats = 0;
      burst_last_index = expect_index;
      while (burst_last_index < expect_count - 1 && !case_expected[burst_last_index][53]) begin
        burst_last_index++;
      end
    end

    // the output queue and port hold 17 beats, so with more of the burst to
    // come its replay is still running
    if (burst_last_index - expect_index > 16 && !ddc_gain_hold && !error_end_allowed) begin
      fail($sformatf("ddc_gain_hold low while beat %0d is taken, %0d before the end of its burst",
                     expect_index, burst_last_index - expect_index));
    end
    burst_beats++;
    if (beat[53]) begin
      if (!beat[55] && burst_beats > 1) begin
        span_cycles += longint'(core_cycle) - longint'(burst_first_cycle);
        span_chips += longint'(burst_beats) - 1;
      end
      if (!beat[55]) begin
        bursts_taken++;
      end
      burst_beats = 0;
    end
    expect_index++;
  endtask

  // After a switch the search starts again on the new clock and the bursts
  // whose sync arrived during the restart are lost, so the next beat must
  // open a later burst of the case. From there every beat is checked again.
  task automatic resume_at(input logic [55:0] beat);
    int start;
    int skipped;
    skipped = 0;
    for (int burst = 0; burst_start(burst) < case_beat_count; burst++) begin
      start = burst_start(burst);
      if (start <= resume_floor) begin
        continue;
      end
      if (((beat ^ case_expected[start]) & expected_mask[start]) == 56'h0) begin
        note($sformatf("resumed at burst %0d of case %s (beat %0d), %0d burst(s) lost in the restart",
                       burst, case_name, start, skipped));
        expect_index = start;
        beat_mode = BEATS_CHECK;
        return;
      end
      skipped++;
    end
    fail($sformatf("beat %s after the switch opens no later burst of case %s", beat_text(beat), case_name));
    beat_mode = BEATS_ENDED;
  endtask

  // while aresetn is low the channel outputs stay low
  task automatic axi_monitor();
    forever begin
      @(negedge bus_clock);
      #(SETTLE_NS);
      if (axi_quiet_check && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
        fail($sformatf("AXI outputs during aresetn: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
    end
  endtask

  // test mode selects scan_clk for every clock, so past reset every output
  // of the block moves at a rising edge of scan_clk; a quarter period allows
  // for the delays of a netlist
  task automatic scan_edge_monitor();
    forever begin
      @(ddc_gain_hold or rx_valid or rx_i or rx_q or rx_first or rx_last or rx_sync or rx_error or rx_doppler
        or s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid
        or s_axi_rdata or s_axi_rresp or irq);
      if (test_mode && rst_n) begin
        scan_output_changes++;
        if ($realtime - scan_rise_time >= period_scan / 4.0) begin
          fail($sformatf("in test mode an output moved %0.3f ns after the last rising edge of scan_clk (scan_clk %b)",
                         $realtime - scan_rise_time, scan_clk));
        end
      end
    end
  endtask

  // axi4-lite master
  task automatic aclk_cycles(input int count);
    repeat (count) @(negedge bus_clock);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  // The next rising edge of aclk is moved onto the falling edge of clk_wb that
  // starts a core cycle of the given parity, half a core cycle away from every
  // edge at which the core can raise an event. aclk drifts from there by only
  // 1 ps a core cycle.
  task automatic align_aclk(input bit parity);
    realtime rise;
    realtime target;
    int cycle;
    @(posedge aclk);
    rise = $realtime + period_axi;
    target = core_edge_time;
    cycle = core_cycle;
    while (target < rise || cycle % 2 != int'(parity)) begin
      target += core_period_seen;
      cycle++;
    end
    aclk_stretch = target - rise;
    @(posedge aclk);
    if ($realtime - target > 0.002 || target - $realtime > 0.002) begin
      fail($sformatf("bench: aclk rose at %0t, not on the falling clk_wb edge at %0t", $realtime, target));
    end
  endtask

  task automatic axi_write_timed(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, output int response);
    bit aw_done;
    bit w_done;
    bit dropped;
    aw_done = 0;
    w_done = 0;
    dropped = 0;
    response = NO_RESPONSE;
    for (int cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      @(negedge bus_clock);
      if (!aresetn) begin
        dropped = 1;
        break;
      end
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = !aw_done && cycle >= aw_delay;
      s_axi_wvalid = !w_done && cycle >= w_delay;
      s_axi_bready = aw_done && w_done;
      #(SETTLE_NS);
      if (s_axi_bvalid && !(aw_done && w_done)) begin
        fail($sformatf("BVALID before both AW and W of the write to %03h", address));
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = int'(s_axi_bresp);
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1;
      end
    end
    @(negedge bus_clock);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (response == NO_RESPONSE && !dropped) begin
      abandon($sformatf("write to %03h got no response in %0d aclk cycles (AW taken %0d, W taken %0d)",
                        address, AXI_TIMEOUT, aw_done, w_done));
    end
  endtask

  task automatic axi_read_timed(input logic [12:0] address, input int ar_delay,
                                output logic [31:0] data, output int response);
    bit ar_done;
    bit dropped;
    ar_done = 0;
    dropped = 0;
    response = NO_RESPONSE;
    data = 32'h0;
    for (int cycle = 0; cycle < AXI_TIMEOUT; cycle++) begin
      @(negedge bus_clock);
      if (!aresetn) begin
        dropped = 1;
        break;
      end
      s_axi_araddr = address;
      s_axi_arvalid = !ar_done && cycle >= ar_delay;
      s_axi_rready = ar_done;
      #(SETTLE_NS);
      if (s_axi_rvalid && !ar_done) begin
        fail($sformatf("RVALID before AR of the read of %03h", address));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1;
      end
    end
    @(negedge bus_clock);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (response == NO_RESPONSE && !dropped) begin
      abandon($sformatf("read of %03h got no response in %0d aclk cycles (AR taken %0d)",
                        address, AXI_TIMEOUT, ar_done));
    end
    if (response == SLVERR && data != 32'h0) begin
      fail($sformatf("failed read of %03h returned %08h, not zero", address, data));
    end
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, output int response);
    axi_write_timed(address, data, 4'hF, 0, 0, response);
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output int response);
    axi_read_timed(address, 0, data, response);
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    int response;
    axi_write(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("write of %08h to %03h: response %0d, expected OKAY", data, address, response));
    end
    update_shadow(address, data, 4'hF);
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of %03h: response %0d, expected OKAY", address, response));
    end
  endtask

  task automatic reg_expect(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int expected, input string what);
    int response;
    axi_write_timed(address, data, strobe, 0, 0, response);
    if (response != expected) begin
      fail($sformatf("%s: write to %03h response %0d, expected %0d", what, address, response, expected));
    end
  endtask

  task automatic read_expect_response(input logic [12:0] address, input int expected, input string what);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != expected) begin
      fail($sformatf("%s: read of %03h response %0d, expected %0d", what, address, response, expected));
    end
  endtask

  function automatic void update_shadow(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    logic [31:0] bytes;
    index = int'(address[12:2]);
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (index < REGISTERS && !register_read_only(index) && index != 11) begin
      register_shadow[index] = (register_shadow[index] & ~bytes) | (data & bytes & register_writable(index));
    end
  endfunction

  task automatic reset_shadow();
    for (int index = 0; index < REGISTERS; index++) begin
      register_shadow[index] = register_reset(index);
    end
  endtask

  // configuration registers that reset leaves or sets
  task automatic check_configuration(input string what);
    for (int index = 2; index <= 12; index++) begin
      if (index != 3 && index != 11) begin
        reg_expect(13'(4 * index), register_shadow[index], 32'hFFFF_FFFF, what);
      end
    end
  endtask

  task automatic check_reset_values(input string what);
    for (int index = 0; index < REGISTERS; index++) begin
      reg_expect(13'(4 * index), register_reset(index), 32'hFFFF_FFFF, what);
    end
  endtask

  // waits on STATUS
  task automatic wait_status_bits(input logic [31:0] expected, input logic [31:0] mask, input int limit,
                                  input string what);
    logic [31:0] status;
    int response;
    status = 32'h0;
    for (int poll = 0; poll < limit; poll++) begin
      axi_read(ADDR_STATUS, status, response);
      if (response == OKAY && (status & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS still %08h after %0d polls, waiting for %08h under %08h",
                   what, status, limit, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] expected, input int limit, input string what);
    wait_status_bits(expected, 32'hFFFF_FFFF, limit, what);
  endtask

  task automatic wait_core_ready(input int limit, input string what);
    logic [31:0] data;
    int response;
    for (int poll = 0; poll < limit; poll++) begin
      axi_read(ADDR_ID, data, response);
      if (response == OKAY) begin
        return;
      end
    end
    fail($sformatf("%s: accesses still fail after %0d polls", what, limit));
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({cases_root, "/", name, "/counts.hex"});
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string directory;
    logic [47:0] last_write;
    directory = {cases_root, "/", name};
    loaded = 0;
    foreach (case_counts[index]) begin
      case_counts[index] = 32'h0;
    end
    if (!case_exists(name)) begin
      fail($sformatf("case %s is missing from %s", name, cases_root));
      return;
    end
    $readmemh({directory, "/counts.hex"}, case_counts);
    case_name = name;
    case_sample_count = int'(case_counts[0]);
    case_beat_count = int'(case_counts[1]);
    case_write_count = int'(case_counts[2]);
    if (case_sample_count > SAMPLES_MAX || case_beat_count > BEATS_MAX || case_write_count > WRITES_MAX
        || case_write_count < 1) begin
      fail($sformatf("case %s has %0d samples, %0d beats and %0d writes, beyond the bench's arrays",
                     name, case_sample_count, case_beat_count, case_write_count));
      return;
    end
    $readmemh({directory, "/samples.hex"}, case_samples);
    if (case_beat_count > 0) begin
      $readmemh({directory, "/expected.hex"}, case_expected);
    end
    for (int index = 0; index < BEATS_MAX; index++) begin
      expected_mask[index] = {56{1'b1}};
    end
    $readmemh({directory, "/regs.hex"}, case_writes);
    $readmemh({directory, "/table.hex"}, case_table);
    for (int lane = 0; lane < lanes; lane++) begin
      $readmemh($sformatf("%s/template%0d.hex", directory, lane), case_templates, lane * 256, lane * 256 + 255);
    end
    last_write = case_writes[case_write_count - 1];
    if (last_write[47:32] != 16'(ADDR_CTRL)) begin
      fail($sformatf("case %s: the last register write is to %04h, not CTRL", name, last_write[47:32]));
    end
    case_narrowband = last_write[1];
    loaded = 1;
  endtask

  // windows are written only where they differ from what they hold
  task automatic write_windows();
    logic [12:0] address;
    for (int entry = 0; entry < 256; entry++) begin
      if (!windows_known || table_written[entry] != case_table[entry]) begin
        address = TABLE_BASE + 13'(4 * entry);
        reg_write(address, case_table[entry]);
        table_written[entry] = case_table[entry];
      end
    end
    for (int entry = 0; entry < lanes * 256; entry++) begin
      if (!windows_known || templates_written[entry] != case_templates[entry]) begin
        address = TEMPLATE_BASE + 13'(4 * entry);
        reg_write(address, case_templates[entry]);
        templates_written[entry] = case_templates[entry];
      end
    end
    windows_known = 1;
  endtask

  task automatic write_case_registers();
    logic [12:0] address;
    for (int index = 0; index < case_write_count; index++) begin
      address = 13'(case_writes[index][47:32]);
      if (address == ADDR_BURST_CHIPS && burst_chips_override >= 0) begin
        reg_write(address, 32'(burst_chips_override));
      end else begin
        reg_write(address, case_writes[index][31:0]);
      end
    end
  endtask

  task automatic read_counter_base();
    reg_read(ADDR_BURST_COUNT, base_bursts);
    reg_read(ADDR_FALSE_ALARM_COUNT, base_false_alarms);
    reg_read(ADDR_OVERFLOW_COUNT, base_overflows);
    reg_read(ADDR_ABORT_COUNT, base_aborts);
  endtask

  // disable, load the windows and registers, and wait for RUNNING
  task automatic configure_case(input bit with_windows);
    reg_write(ADDR_CTRL, case_narrowband ? CTRL_NARROWBAND : 32'h0);

    // samples offered while the core is stopped must be dropped
    junk_valid = 1;
    if (with_windows) begin
      write_windows();
    end
    read_counter_base();
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    junk_valid = 0;
    core_cycles(4);
    write_case_registers();
    wait_status({30'h0, case_narrowband, 1'b1}, 400, {"start of ", case_name});
  endtask

  task automatic start_traffic(input int first_sample);
    report_mismatches();
    expect_index = 0;
    expect_count = case_beat_count;
    burst_beats = 0;
    bursts_taken = 0;
    beat_mode = BEATS_CHECK;
    send_index = first_sample;
    send_count = case_sample_count;
    send_enable = 1;
  endtask

  task automatic wait_cycles_until_beats(input int count, input int limit, input string what);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (expect_index >= count) begin
        return;
      end
      @(core_tick);
    end
    fail($sformatf("%s: beat %0d not reached in %0d cycles (at %0d)", what, count, limit, expect_index));
  endtask

  // beat index at which burst number `burst` starts, or the beat count
  function automatic int burst_start(input int burst);
    int seen;
    seen = 0;
    for (int index = 0; index < case_beat_count; index++) begin
      if (case_expected[index][52]) begin
        if (seen == burst) begin
          return index;
        end
        seen++;
      end
    end
    return case_beat_count;
  endfunction

  task automatic wait_case_end(input string what);
    int limit;
    limit = 3 * case_sample_count + 20000;
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (send_index >= send_count && expect_index >= expect_count) begin
        break;
      end
      @(core_tick);
    end
    if (expect_index < expect_count) begin
      fail($sformatf("%s: %0d of %0d beats after %0d cycles (%0d of %0d samples sent)",
                     what, expect_index, expect_count, limit, send_index, send_count));
    end
    send_enable = 0;
    core_cycles(400);
    report_mismatches();
  endtask

  // beats past the first few that differ are counted in one line
  function automatic void report_mismatches();
    if (beat_mismatches > 5) begin
      failures += beat_mismatches - 5;
      $display("BENCH FAIL %s: case %s: %0d beats differ from the model in all", test_name, case_name, beat_mismatches);
    end
    beat_mismatches = 0;
  endfunction

  task automatic check_case_counters(input int extra_bursts, input int overflows, input int aborts, input string what);
    logic [31:0] data;
    logic [31:0] irq_expected;
    int bursts;
    bursts = int'(case_counts[3]) + extra_bursts;
    reg_expect(ADDR_BURST_COUNT, base_bursts + 32'(bursts), 32'hFFFF_FFFF, {what, " BURST_COUNT"});
    reg_expect(ADDR_FALSE_ALARM_COUNT, base_false_alarms + case_counts[4], 32'hFFFF_FFFF, {what, " FALSE_ALARM_COUNT"});
    reg_expect(ADDR_OVERFLOW_COUNT, base_overflows + 32'(overflows), 32'hFFFF_FFFF, {what, " OVERFLOW_COUNT"});
    reg_expect(ADDR_ABORT_COUNT, base_aborts + 32'(aborts), 32'hFFFF_FFFF, {what, " ABORT_COUNT"});
    if (bursts > 0) begin
      reg_expect(ADDR_LAST_DOPPLER, case_counts[5], 32'hFFFF_FFFF, {what, " LAST_DOPPLER"});
    end
    irq_expected = 32'h0;
    if (bursts > 0) begin
      irq_expected = irq_expected | IRQ_BURST_DONE;
    end
    if (overflows > 0) begin
      irq_expected = irq_expected | IRQ_OVERFLOW;
    end
    if (case_counts[4] != 32'h0) begin
      irq_expected = irq_expected | IRQ_FALSE_ALARM;
    end
    if (aborts > 0) begin
      irq_expected = irq_expected | IRQ_ABORT;
    end
    reg_read(ADDR_IRQ_STATUS, data);
    if (data != irq_expected) begin
      fail($sformatf("%s IRQ_STATUS %08h, expected %08h", what, data, irq_expected));
    end
    if (irq != ((data & register_shadow[12]) != 32'h0)) begin
      fail($sformatf("%s irq %0d with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, irq, data, register_shadow[12]));
    end
  endtask

  // one whole case, every beat checked
  task automatic run_case(input string name, input bit with_windows);
    bit loaded;
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    configure_case(with_windows);
    start_traffic(0);
    wait_case_end(name);
    check_case_counters(0, 0, 0, name);
    if (ddc_gain_hold) begin
      fail($sformatf("%s: ddc_gain_hold high after the case", name));
    end
    beat_mode = BEATS_NONE;
  endtask

  // runs
  task automatic run_workload();
    longint figure;
    ready_mode = READY_HIGH;
    span_cycles = 0;
    span_chips = 0;
    run_case("workload_wb", 1);
    if (span_chips == 0) begin
      fail("no burst completed, so no throughput figure");
    end else begin
      figure = (span_cycles * 1000 + span_chips / 2) / span_chips;
      $display("FIGURE cycles_per_kchip %0d", figure);
      if (figure > 4020) begin
        fail($sformatf("%0d cycles per 1,000 chips, limit 4,020", figure));
      end
    end
  endtask

  task automatic run_narrowband();
    ready_mode = READY_HIGH;
    run_case("narrowband", 1);
  endtask

  task automatic run_backpressure();
    ready_mode = READY_RANDOM;
    ready_rate = 128;
    run_case("workload_wb", 1);
    run_queue_depth();
    run_queue_fill();
  endtask

  // With rx_ready low from the start, the first two bursts take sixteen of
  // the 17 places in the output queue and port register, the third's replay
  // holds after its first beat, and the fourth and fifth wait together in the
  // descriptor queue. All five must leave in order, each with its own samples.
  // The held replay falls 2,040 samples behind before a sixth burst could
  // find the descriptor queue full, so no burst is dropped here.
  task automatic run_queue_depth();
    bit loaded;
    load_case("queue_depth", loaded);
    if (!loaded) begin
      return;
    end
    if (case_counts[3] != 32'd5) begin
      fail($sformatf("queue_depth needs five bursts, it has %0d", case_counts[3]));
      return;
    end
    configure_case(1);
    ready_mode = READY_LOW;
    start_traffic(0);
    wait (send_index >= send_count);
    core_cycles(200);
    ready_mode = READY_RANDOM;
    wait_case_end("queue_depth");
    check_case_counters(0, 0, 0, "queue_depth");
    beat_mode = BEATS_NONE;
  endtask

  // Fourteen one-chip bursts with rx_ready low from the start. Each replay
  // starts once the previous burst's chip has entered the output queue, so
  // all fourteen beats wait in the queue and the port register when rx_ready
  // rises, about 660 cycles after the last pair is accepted, and leave in
  // fourteen consecutive cycles.
  task automatic run_queue_fill();
    bit loaded;
    int first_cycle;
    load_case("queue_fill", loaded);
    if (!loaded) begin
      return;
    end
    if (case_counts[3] != 32'd14 || case_beat_count != 14) begin
      fail($sformatf("queue_fill needs fourteen one-beat bursts, it has %0d bursts and %0d beats",
                     case_counts[3], case_beat_count));
      return;
    end
    configure_case(1);
    ready_mode = READY_LOW;
    start_traffic(0);
    wait (send_index >= send_count);
    ready_mode = READY_HIGH;
    wait_cycles_until_beats(1, 100, "queue_fill first beat");
    first_cycle = core_cycle;
    wait_case_end("queue_fill");
    if (expect_index != case_beat_count || burst_first_cycle - first_cycle != case_beat_count - 1) begin
      fail($sformatf("queue_fill: %0d beats in %0d cycles after rx_ready rose, expected %0d in consecutive cycles",
                     expect_index, burst_first_cycle - first_cycle + 1, case_beat_count));
    end
    check_case_counters(0, 0, 0, "queue_fill");
    beat_mode = BEATS_NONE;
  endtask

  task automatic run_gaps();
    string names [2];
    bit loaded;
    int gap_beat;
    names[0] = "gap_smallest";
    names[1] = "gap_largest";
    ready_mode = READY_HIGH;
    foreach (names[index]) begin
      load_case(names[index], loaded);
      if (!loaded) begin
        continue;
      end
      configure_case(1);
      gap_rate = 24;
      start_traffic(0);

      // a long gap while the first burst is replayed
      gap_beat = burst_start(0) + 120;
      wait_cycles_until_beats(gap_beat, 3 * case_sample_count + 20000, {names[index], " gap point"});
      pause_left = 700;
      wait_case_end(names[index]);
      gap_rate = 0;
      check_case_counters(0, 0, 0, names[index]);
      beat_mode = BEATS_NONE;
    end
  endtask

  // The first run fills the buffer. After a stop and a start its first burst
  // is found less than 268 samples into the second run, so the replay's
  // lead-in reads the top of the buffer, which the first run wrote. Samples
  // offered while the core is stopped must not reach the buffer.
  task automatic run_early_burst();
    bit loaded;
    int first_samples;
    int first_beats;
    ready_mode = READY_HIGH;
    load_case("early_burst", loaded);
    if (!loaded) begin
      return;
    end
    first_samples = int'(case_counts[6]);
    first_beats = int'(case_counts[7]);
    if (first_samples < 2048 || first_samples >= case_sample_count || first_beats > case_beat_count) begin
      fail($sformatf("early_burst: a first run of %0d of %0d samples and %0d of %0d beats, which must fill the buffer",
                     first_samples, case_sample_count, first_beats, case_beat_count));
      return;
    end

    // first run
    configure_case(1);
    start_traffic(0);
    send_count = first_samples;
    wait_cycles_until_beats(first_beats, 3 * first_samples + 20000, "early_burst first run");
    wait (send_index >= send_count);
    core_cycles(400);
    if (expect_index != first_beats) begin
      fail($sformatf("early_burst: %0d beats from the first run, model %0d", expect_index, first_beats));
    end

    // stop and start
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h0, 100, "early_burst stop");
    junk_valid = 1;
    core_cycles(64);
    junk_valid = 0;
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(32'h1, 400, "early_burst second start");

    // second run
    send_count = case_sample_count;
    wait_case_end("early_burst");
    check_case_counters(0, 0, 0, "early_burst");
    if (ddc_gain_hold) begin
      fail("early_burst: ddc_gain_hold high after the case");
    end
    beat_mode = BEATS_NONE;
  endtask

  task automatic run_timing();
    ready_mode = READY_HIGH;
    run_case("timing_early", 1);
    run_case("timing_late", 1);
    run_case("timing_fast", 1);
  endtask

  // configuration written while the core runs reads back at once but is
  // taken only at the next start, so the case runs as it was configured
  task automatic run_noise();
    bit loaded;
    ready_mode = READY_HIGH;
    load_case("noise_spikes", loaded);
    if (!loaded) begin
      return;
    end
    configure_case(1);
    reg_write(ADDR_THRESHOLD, 32'h001F_FFFF);
    reg_write(ADDR_SYNC, 32'h0000_000F);
    reg_write(ADDR_TEMPLATE_PHASE, 32'h0000_0001);
    reg_write(ADDR_BURST_CHIPS, 32'd3);
    reg_write(ADDR_TIMING_STEP, 32'h003F_0000);
    reg_write(ADDR_TIMING_PHASE, 32'h0012_3456);
    reg_write(ADDR_LOOP_GAIN, 32'h0000_0101);
    check_configuration("configuration written while running");
    start_traffic(0);
    wait_case_end("noise_spikes");
    check_case_counters(0, 0, 0, "noise_spikes");
    if (ddc_gain_hold) begin
      fail("noise_spikes: ddc_gain_hold high after the case");
    end
    beat_mode = BEATS_NONE;
  endtask

  task automatic run_reset_core();
    bit loaded;
    int response;
    int stop_beat;
    realtime reset_time;
    logic [31:0] data;

    // Block reset in mid-burst, in narrowband so that the clock select
    // must return to wideband. clk_core_out must move to clk_wb with no
    // phase below PHASE_MIN, for neighbours that share the reset. The reset
    // stops clk_nb at its falling edge as a switch does, so clk_nb periods
    // may come first, and the switch must complete within eight clk_nb
    // cycles of rst_n falling.
    ready_mode = READY_HIGH;
    load_case("narrowband", loaded);
    if (!loaded) begin
      return;
    end
    configure_case(1);
    start_traffic(0);
    clock_window(0.0, period_nb);
    stop_beat = burst_start(0) + 150;
    wait_cycles_until_beats(stop_beat, 3 * case_sample_count + 20000, "reset point");

    // rst_n falls in a high phase, which the narrowband gate must complete
    @(posedge clk_core_out);
    #(period_nb / 4.0);
    check_clock_window("in narrowband before rst_n", 100, 0, 0.0);
    clock_window(period_nb, period_wb);
    reset_window = 1;
    valid_cycles_in_reset = 0;
    gain_hold_in_reset = 0;
    rst_n = 1'b0;
    reset_time = $realtime;
    core_cycles(2);
    beat_mode = BEATS_NONE;
    valid_cycles_in_reset = 0;
    gain_hold_in_reset = 0;

    // every access fails once the core-ready flag has fallen in aclk
    aclk_cycles(8);
    axi_read(ADDR_ID, data, response);
    if (response != SLVERR) begin
      fail($sformatf("read of ID during rst_n: response %0d, expected SLVERR", response));
    end
    write_expect(ADDR_THRESHOLD, 32'h0000_1234, 4'hF, SLVERR, "write during rst_n");
    write_expect(TABLE_BASE, case_table[0], 4'hF, SLVERR, "window write during rst_n");
    core_cycles(20);
    if (valid_cycles_in_reset != 0 || gain_hold_in_reset != 0) begin
      fail($sformatf("during rst_n rx_valid was high %0d cycles and ddc_gain_hold %0d cycles",
                     valid_cycles_in_reset, gain_hold_in_reset));
    end

    // release, and access in the first aclk cycle after
    send_enable = 0;
    @(negedge aclk);
    note($sformatf("clk_core_out during rst_n: first clk_wb edge %0.3f ns after rst_n fell",
                   window_change_time - reset_time));
    if (window_change_time < reset_time || window_change_time - reset_time > 8.0 * period_nb) begin
      fail($sformatf("clk_core_out during rst_n: switch to clk_wb completed %0.3f ns after rst_n fell, limit %0.3f ns",
                     window_change_time - reset_time, 8.0 * period_nb));
    end
    check_clock_window("during rst_n", 10, 1, 8.0 * period_nb);
    clock_window(0.0, period_wb);
    rst_n = 1'b1;
    axi_read(ADDR_ID, data, response);
    if (response != SLVERR) begin
      fail($sformatf("read of ID in the first aclk cycle after rst_n: response %0d, expected SLVERR", response));
    end
    aclk_cycles(10);
    axi_read(ADDR_ID, data, response);
    if (response != OKAY || data != 32'h4B425258) begin
      fail($sformatf("read of ID 12 aclk cycles after rst_n: response %0d data %08h", response, data));
    end
    reset_window = 0;
    if (rx_valid || ddc_gain_hold) begin
      fail("rx_valid or ddc_gain_hold high after rst_n");
    end
    reset_shadow();
    check_reset_values("after rst_n in mid-burst");
    check_clock_window("after rst_n", 100, 0, 0.0);

    // block reset while a window write waits for the core
    window_write_under_reset();

    // configure again; the windows kept their contents
    base_bursts = 32'h0;
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    base_false_alarms = 32'h0;
    base_overflows = 32'h0;
    base_aborts = 32'h0;
    write_case_registers();
    wait_status({30'h0, case_narrowband, 1'b1}, 400, "restart after rst_n");
    start_traffic(0);
    wait_case_end("after rst_n");
    check_case_counters(0, 0, 0, "after rst_n");
    beat_mode = BEATS_NONE;

    // the same core on scan_clk
    run_test_mode();
  endtask

  // test mode is entered under rst_n, once clk_core is back on clk_wb. the
  // functional clocks then stand still, so the registers, the core start and
  // one whole burst run on scan_clk alone.
  task automatic run_test_mode();
    realtime reset_time;
    rst_n = 1'b0;
    reset_time = $realtime;
    aclk_cycles(4);
    wait (wb_period_time > reset_time);

    // test_mode rises at a falling edge of clk_wb, and the first rise of
    // scan_clk ends that low phase of clk_core_out, so the edge is taken at
    // least PHASE_MIN ahead of it
    @(negedge clk_wb);
    while (next_scan_toggle() - $realtime < PHASE_MIN + 1.0) begin
      @(negedge clk_wb);
    end
    test_mode = 1'b1;
    scan_output_changes = 0;
    repeat (4) @(negedge scan_clk);
    rst_n = 1'b1;

    wait_core_ready(20, "test mode after rst_n");
    reset_shadow();
    check_reset_values("reset value in test mode");
    doppler_from_one_sample();
    note($sformatf("test mode: %0d output changes judged against scan_clk", scan_output_changes));
    if (scan_output_changes < 50) begin
      fail($sformatf("test mode: only %0d output changes, too few to judge the clock", scan_output_changes));
    end
  endtask

  function automatic realtime next_scan_toggle();
    real half;
    half = period_scan / 2.0;
    return SCAN_START + half * ($floor(($realtime - SCAN_START) / half) + 1.0);
  endfunction

  // the write must end with SLVERR within a fixed time, whatever the core did
  task automatic window_write_under_reset();
    int response;
    logic [31:0] data;
    bit responded;
    realtime reset_time;
    realtime response_time;
    responded = 0;
    response = NO_RESPONSE;
    reset_time = 0.0;
    response_time = 0.0;
    fork
      begin
        axi_write(TEMPLATE_BASE + 13'd4, templates_written[1], response);
        responded = 1;
        response_time = $realtime;
      end
      begin
        @(negedge aclk);
        @(negedge aclk);
        #(period_axi / 4.0);
        if (responded) begin
          fail("window write ended before rst_n fell, so its reset case was not exercised");
        end
        rst_n = 1'b0;
        reset_time = $realtime;
      end
    join
    if (response != SLVERR) begin
      fail($sformatf("window write waiting when rst_n fell: response %0d, expected SLVERR", response));
    end
    note($sformatf("window write waiting at rst_n: response %0d after %0.1f aclk cycles", response,
                   (response_time - reset_time) / period_axi));
    if (response_time - reset_time > 16.0 * period_axi) begin
      fail($sformatf("window write ended %0.1f aclk cycles after rst_n fell, more than 16",
                     (response_time - reset_time) / period_axi));
    end
    aclk_cycles(4);
    rst_n = 1'b1;
    wait_core_ready(20, "after rst_n during a window write");
    reset_shadow();
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_n during a window write");
    reg_read(TEMPLATE_BASE + 13'd4, data);
    if (data != templates_written[1]) begin
      fail($sformatf("template word 1 reads %08h after rst_n, wrote %08h", data, templates_written[1]));
    end
  endtask

  task automatic run_reset_axi();
    bit loaded;
    int response;
    int reset_beat;
    logic [31:0] status;

    ready_mode = READY_HIGH;
    load_case("workload_wb", loaded);
    if (!loaded) begin
      return;
    end
    configure_case(1);
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    start_traffic(0);
    reset_beat = burst_start(0) + 200;
    wait_cycles_until_beats(reset_beat, 3 * case_sample_count + 20000, "aresetn point");

    // a write and a read left with their responses waiting when aresetn falls
    hold_responses();
    aresetn = 1'b0;
    aclk_cycles(2);
    axi_quiet_check = 1;
    core_cycles(200);
    @(negedge aclk);
    aresetn = 1'b1;

    // an access from the first aclk cycle after the release; the outputs
    // stay low until the third edge
    fork
      axi_write_timed(ADDR_IRQ_ENABLE, 32'h7, 4'hF, 0, 0, response);
      begin
        aclk_cycles(3);
        axi_quiet_check = 0;
      end
    join
    if (response != OKAY) begin
      fail($sformatf("write in the first cycle after aresetn: response %0d, expected OKAY", response));
    end
    update_shadow(ADDR_IRQ_ENABLE, 32'h7, 4'hF);
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != {case_narrowband, 1'b1}) begin
      fail($sformatf("STATUS %08h after aresetn, the core should still run", status));
    end
    check_configuration("configuration after aresetn");
    wait_case_end("across aresetn");
    check_case_counters(0, 0, 0, "across aresetn");
    aclk_cycles(2);
    if (irq != 1'b1) begin
      fail("irq low with BURST_DONE set and enabled");
    end
    beat_mode = BEATS_NONE;
  endtask

  // bready and rready stay low, so BVALID and RVALID are both high at the end
  task automatic hold_responses();
    bit write_waiting;
    bit read_waiting;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    s_axi_awaddr = ADDR_IRQ_ENABLE;
    s_axi_wdata = 32'h5;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = ADDR_BURST_COUNT;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    write_waiting = 0;
    read_waiting = 0;
    aw_taken = 0;
    w_taken = 0;
    ar_taken = 0;
    for (int cycle = 0; cycle < 40 && !(write_waiting && read_waiting); cycle++) begin
      @(negedge aclk);
      s_axi_awvalid = !aw_taken;
      s_axi_wvalid = !w_taken;
      s_axi_arvalid = !ar_taken;
      #(SETTLE_NS);
      aw_taken = aw_taken || (s_axi_awready && s_axi_awvalid);
      w_taken = w_taken || (s_axi_wready && s_axi_wvalid);
      ar_taken = ar_taken || (s_axi_arready && s_axi_arvalid);
      write_waiting = s_axi_bvalid;
      read_waiting = s_axi_rvalid;
    end
    @(negedge aclk);
    if (!(s_axi_bvalid && s_axi_rvalid)) begin
      fail($sformatf("write and read held: BVALID %0d RVALID %0d, expected both waiting", s_axi_bvalid, s_axi_rvalid));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // Samples keep coming and rx_ready toggles in every cycle across each
  // switch, so beats are handed over while clk_core_out stops and starts again
  // on the other source.
  task automatic run_mode_switch();
    ready_mode = READY_TOGGLE;
    switch_in_burst("workload_wb", 0, 200, CTRL_ENABLE | CTRL_NARROWBAND, CTRL_ENABLE | CTRL_NARROWBAND,
                    "switch to narrowband");
    switch_in_burst("narrowband", 0, 100, CTRL_ENABLE, CTRL_ENABLE, "switch to wideband");

    // back to wideband before the switch to narrowband has finished
    switch_in_burst("workload_wb", 0, 200, CTRL_ENABLE | CTRL_NARROWBAND, CTRL_ENABLE,
                    "switch to narrowband and back");

    // a whole wideband burst, then a disable in mid-burst
    switch_in_burst("timing_early", 1, 100, 32'h0, 32'h0, "disable");
    reg_expect(ADDR_BURST_COUNT, base_bursts + 1, 32'hFFFF_FFFF, "BURST_COUNT after one burst and a disable");
  endtask

  // with rx_ready low the replay stops once the sixteen-beat queue has room
  // for no more chips, so the queue and the port register hold at most 17
  function automatic void check_queued_beats(input string what);
    if (expect_index - stall_index > 17) begin
      fail($sformatf("%s: %0d beats (from beat %0d) came out after rx_ready fell, the queue and port hold 17",
                     what, expect_index - stall_index, stall_index));
    end
  endfunction

  // CTRL is written in mid-burst with `first` and, where it differs, at once
  // with `last`. The burst must end with one error beat right after the beats
  // already checked. With the core enabled again, the later bursts of the case
  // must come out whole on the new clock.
  task automatic switch_in_burst(input string name, input int burst, input int beat, input logic [31:0] first,
                                 input logic [31:0] last, input string what);
    bit loaded;
    realtime requested;
    realtime second_done;
    realtime target_time;
    logic [31:0] aborts;
    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    configure_case(1);
    start_traffic(0);
    clock_window(0.0, case_narrowband ? period_nb : period_wb);
    wait_cycles_until_beats(burst_start(burst) + beat, 3 * case_sample_count + 20000, {what, " point"});
    check_clock_window({"before the ", what}, 100, 0, 0.0);
    clock_window(case_narrowband != last[1] || first != last ? (case_narrowband ? period_nb : period_wb) : 0.0,
                 last[1] ? period_nb : period_wb);

    resume_after_error = last[0];
    resume_floor = expect_index;
    error_end_allowed = 1;
    requested = $realtime;
    if (first == last) begin
      reg_write(ADDR_CTRL, last);
    end else begin
      write_twice(ADDR_CTRL, first, last, second_done);
      target_time = first[1] ? nb_period_time : wb_period_time;
      note($sformatf("%s: second write answered %0.1f ns after the first began, %0s a period of %0s at clk_core_out",
                     what, second_done - requested, target_time < requested ? "before" : "after",
                     first[1] ? "clk_nb" : "clk_wb"));
      if (target_time >= requested) begin
        fail($sformatf("%s: the first switch had finished before the second request", what));
      end
    end
    for (int cycle = 0; cycle < 2000 && beat_mode == BEATS_CHECK; cycle++) begin
      @(core_tick);
    end
    if (beat_mode == BEATS_CHECK) begin
      fail($sformatf("%s: no error beat after %0d beats of case %s", what, expect_index, case_name));
    end else begin
      note($sformatf("%s: error beat after beat %0d of case %s", what, expect_index, case_name));
    end
    wait_status({30'h0, last[1], last[0]}, 400, {what, ": STATUS afterwards"});

    if (last[0]) begin
      wait_case_end(what);
      reg_expect(ADDR_BURST_COUNT, base_bursts + 32'(bursts_taken), 32'hFFFF_FFFF, {what, ": BURST_COUNT"});
      reg_expect(ADDR_LAST_DOPPLER, case_counts[5], 32'hFFFF_FFFF, {what, ": LAST_DOPPLER"});
      if (bursts_taken == 0) begin
        fail($sformatf("%s: no whole burst after the switch", what));
      end
    end else begin
      wait (send_index >= send_count);
      send_enable = 0;
      core_cycles(400);
    end
    check_clock_window({"from the ", what}, 100, first == last ? 1 : 8, 8.0 * period_nb);
    beat_mode = BEATS_NONE;
    resume_after_error = 0;
    error_end_allowed = 0;
    reg_read(ADDR_ABORT_COUNT, aborts);
    if (aborts != base_aborts + 1) begin
      fail($sformatf("%s: ABORT_COUNT %0d, expected %0d", what, aborts, base_aborts + 1));
    end
    reg_expect(ADDR_IRQ_STATUS, IRQ_ABORT, IRQ_ABORT, {what, ": IRQ_STATUS.ABORT"});
    reg_expect(ADDR_OVERFLOW_COUNT, base_overflows, 32'hFFFF_FFFF, {what, ": OVERFLOW_COUNT"});
  endtask

  // two writes to one register with no idle cycle between them
  task automatic write_twice(input logic [12:0] address, input logic [31:0] first, input logic [31:0] second,
                             output realtime second_done);
    int aw_taken;
    int w_taken;
    int responses;
    aw_taken = 0;
    w_taken = 0;
    responses = 0;
    second_done = 0.0;
    for (int cycle = 0; cycle < AXI_TIMEOUT && responses < 2; cycle++) begin
      @(negedge bus_clock);
      s_axi_awaddr = address;
      s_axi_awvalid = aw_taken < 2;
      s_axi_wdata = w_taken == 0 ? first : second;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = w_taken < 2;
      s_axi_bready = 1'b1;
      #(SETTLE_NS);
      if (s_axi_bvalid) begin
        if (s_axi_bresp != 2'(OKAY)) begin
          fail($sformatf("write %0d of two to %03h: response %0d, expected OKAY", responses + 1, address, s_axi_bresp));
        end
        responses++;
        second_done = $realtime;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_taken++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_taken++;
      end
    end
    @(negedge bus_clock);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (responses < 2) begin
      abandon($sformatf("two writes to %03h: %0d responses in %0d aclk cycles", address, responses, AXI_TIMEOUT));
    end
    update_shadow(address, first, 4'hF);
    update_shadow(address, second, 4'hF);
  endtask

  task automatic run_overflow();
    bit loaded;
    int stall_beat;
    logic [31:0] data;

    // a lag of about 1,600 samples is kept up with
    ready_mode = READY_HIGH;
    load_case("workload_wb", loaded);
    if (!loaded) begin
      return;
    end
    configure_case(1);
    start_traffic(0);
    stall_beat = burst_start(0) + 50;
    wait_cycles_until_beats(stall_beat, 3 * case_sample_count + 20000, "first stall point");
    ready_mode = READY_LOW;
    core_cycles(1000);
    ready_mode = READY_HIGH;
    wait_case_end("lag of 1,600 samples");
    check_case_counters(0, 0, 0, "lag of 1,600 samples");

    // a lag beyond 2,040 samples ends the burst
    reg_write(ADDR_CTRL, case_narrowband ? CTRL_NARROWBAND : 32'h0);
    read_counter_base();
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_CTRL, CTRL_ENABLE | (case_narrowband ? CTRL_NARROWBAND : 32'h0));
    wait_status({30'h0, case_narrowband, 1'b1}, 400, "restart for the overflow");
    error_end_allowed = 1;
    start_traffic(0);
    wait_cycles_until_beats(stall_beat, 3 * case_sample_count + 20000, "second stall point");
    ready_mode = READY_LOW;
    stall_index = expect_index;
    core_cycles(1650);
    send_enable = 0;
    core_cycles(150);
    ready_mode = READY_HIGH;
    for (int cycle = 0; cycle < 2000 && beat_mode == BEATS_CHECK; cycle++) begin
      @(core_tick);
    end
    if (beat_mode == BEATS_CHECK) begin
      fail("no error beat after the replay fell 2,040 samples behind");
    end else begin
      note($sformatf("overflow: error beat after beat %0d of case %s", expect_index, case_name));
      check_queued_beats("overflow");
    end
    core_cycles(400);
    error_end_allowed = 0;
    beat_mode = BEATS_NONE;
    reg_expect(ADDR_OVERFLOW_COUNT, base_overflows + 1, 32'hFFFF_FFFF, "OVERFLOW_COUNT after a lag of 2,040");
    reg_expect(ADDR_ABORT_COUNT, base_aborts, 32'hFFFF_FFFF, "ABORT_COUNT after a lag of 2,040");
    reg_expect(ADDR_BURST_COUNT, base_bursts, 32'hFFFF_FFFF, "BURST_COUNT after a lag of 2,040");
    reg_read(ADDR_IRQ_STATUS, data);
    if (!data[1]) begin
      fail($sformatf("IRQ_STATUS %08h after an overflow, OVERFLOW clear", data));
    end

    // expired and dropped descriptors
    run_queue();
    run_drop_and_expiry();
    run_queue_drop();
  endtask

  // a first burst of 2,000 chips outlives the next three: two expire while
  // they wait and the third finds the queue full
  task automatic run_queue();
    bit loaded;
    int model_chips;
    int padded;
    logic [31:0] doppler [4];
    logic [55:0] first_beats [4];

    ready_mode = READY_HIGH;
    load_case("workload_wb", loaded);
    if (!loaded) begin
      return;
    end
    if (case_counts[3] != 32'd4) begin
      fail($sformatf("queue run needs four bursts in workload_wb, it has %0d", case_counts[3]));
      return;
    end
    for (int burst = 0; burst < 4; burst++) begin
      doppler[burst] = case_expected[burst_start(burst)][51:20];
    end
    model_chips = burst_start(1);

    // the long burst: the model's chips, then flags and Doppler word alone
    for (int chip = 1999; chip >= 0; chip--) begin
      if (chip < model_chips) begin
        case_expected[chip][53] = 1'b0;
      end else begin
        case_expected[chip] = {4'b0000, doppler[0], 20'h0};
        expected_mask[chip] = {4'hF, 32'hFFFF_FFFF, 20'h0};
      end
    end
    case_expected[1999][53] = 1'b1;
    case_expected[2000] = {4'b1011, doppler[1], 20'h0};
    case_expected[2001] = {4'b1011, doppler[2], 20'h0};
    case_beat_count = 2002;

    // zeros after the case keep the long replay fed
    padded = case_sample_count + 3000;
    for (int index = case_sample_count; index < padded; index++) begin
      case_samples[index] = 24'h0;
    end
    case_sample_count = padded;

    burst_chips_override = 2000;
    configure_case(1);
    start_traffic(0);
    wait_case_end("long first burst");
    reg_expect(ADDR_BURST_COUNT, base_bursts + 1, 32'hFFFF_FFFF, "BURST_COUNT after the long burst");
    reg_expect(ADDR_OVERFLOW_COUNT, base_overflows + 3, 32'hFFFF_FFFF, "OVERFLOW_COUNT: two expired, one dropped");
    reg_expect(ADDR_ABORT_COUNT, base_aborts, 32'hFFFF_FFFF, "ABORT_COUNT after the long burst");
    reg_expect(ADDR_LAST_DOPPLER, doppler[0], 32'hFFFF_FFFF, "LAST_DOPPLER after the long burst");
    reg_expect(ADDR_IRQ_STATUS, IRQ_BURST_DONE | IRQ_OVERFLOW, IRQ_BURST_DONE | IRQ_OVERFLOW | IRQ_ABORT,
               "IRQ_STATUS after the long burst");
    beat_mode = BEATS_NONE;

    // BURST_CHIPS of zero gives one chip a burst
    load_case("workload_wb", loaded);
    for (int burst = 0; burst < 4; burst++) begin
      first_beats[burst] = case_expected[burst_start(burst)];
    end
    for (int burst = 0; burst < 4; burst++) begin
      case_expected[burst] = first_beats[burst] | (56'h1 << 53);
    end
    case_beat_count = 4;
    burst_chips_override = 0;
    configure_case(0);
    start_traffic(0);
    wait_case_end("BURST_CHIPS of zero");
    check_case_counters(0, 0, 0, "BURST_CHIPS of zero");
    beat_mode = BEATS_NONE;
    burst_chips_override = -1;
  endtask

  // The first burst's replay of 530 chips outlasts the next three pairs.
  // The second waits until its samples are overwritten, the third stays
  // young enough to be replayed, and the fourth finds the queue full. When the
  // second expires the third moves to the head of the queue, and its chips
  // must come from its own samples, not from those of the dropped fourth.
  task automatic run_queue_drop();
    bit loaded;
    ready_mode = READY_HIGH;
    load_case("queue_drop", loaded);
    if (!loaded) begin
      return;
    end
    if (case_counts[3] != 32'd2 || burst_start(3) != case_beat_count
        || case_expected[burst_start(1)][55:52] != 4'b1011) begin
      fail($sformatf("queue_drop needs a burst, an expired one and a burst, it has %0d bursts and %0d beats",
                     case_counts[3], case_beat_count));
      return;
    end
    configure_case(1);
    start_traffic(0);
    wait_case_end("queue_drop");
    check_case_counters(0, 2, 0, "queue_drop");
    beat_mode = BEATS_NONE;
  endtask

  // Comb pairs of one chip, sent with rx_ready low. The first 17 fill the
  // output queue and the port register, and the replay of the next one holds
  // until it falls 2,040 samples behind. That ends it with an error beat,
  // which waits for room, and restarts the core. The two pairs after the
  // restart wait in the descriptor queue until their samples are overwritten,
  // and the last pair finds the queue full.
  task automatic build_drop_case();
    int position;
    int spacing;
    longint first_re;
    longint first_im;
    longint second_re;
    longint second_im;
    write_test_templates();
    tap_correlation(0, test_phase(0), 1280, -768, 0, 63, first_re, first_im);
    tap_correlation(0, test_phase(0), -768, -1280, 0, 63, second_re, second_im);
    for (int sample = 0; sample < SAMPLES_MAX; sample++) begin
      case_samples[sample] = 24'h0;
    end
    position = 20;
    for (int pair = 0; pair < DROP_PAIRS; pair++) begin
      spacing = 253 + pair % 11;
      for (int tap = 0; tap < 64; tap++) begin
        case_samples[position + 4 * tap] = {12'hD00, 12'h500};
        case_samples[position + spacing + 4 * tap] = {12'hB00, 12'hD00};
      end
      pair_doppler[pair] = doppler_word(second_re * first_re + second_im * first_im,
                                        second_im * first_re - second_re * first_im, spacing);
      last_comb_index = position + spacing;
      last_pair_end = position + spacing + 253;

      // the core has restarted some 500 samples before the pair after the
      // held one, and the pair before the last is 2,100 samples old when the
      // last arrives
      if (pair == HELD_PAIR) begin
        position += 2640;
      end else if (pair == DROP_PAIRS - 2) begin
        position += 2100;
      end else begin
        position += 600;
      end
    end
    case_sample_count = last_pair_end + 200;
    for (int pair = 0; pair < DROP_PAIRS; pair++) begin
      case_expected[pair] = {pair >= HELD_PAIR && pair < DROP_PAIRS - 1, 3'b011, pair_doppler[pair], 20'h0};
      expected_mask[pair] = {56{1'b1}};
    end
    case_beat_count = DROP_PAIRS;
    case_name = "drop and expiry";
  endtask

  // Raising rx_ready drains the queue, which lets the held replay's error beat
  // in and the first waiting pair expire. The later rx_ready rises, the later
  // the expiry, and from some offset on the last pair comes while the
  // descriptor queue is still full and is dropped.
  task automatic drop_beside_expiry(input int offset, input bit parity, output bit dropped);
    string what;
    what = $sformatf("rx_ready %0d cycles after the last pair, aclk on cycle parity %0d", offset, parity);
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h0, 100, what);
    reg_write(ADDR_THRESHOLD, 32'(full_magnitude(0, test_phase(0), 1280, -768)));
    reg_write(ADDR_SYNC, 32'h0000_0110);
    reg_write(ADDR_TEMPLATE_PHASE, phase_word(lane_mask()));
    reg_write(ADDR_BURST_CHIPS, 32'd1);
    reg_write(ADDR_TIMING_PHASE, 32'h0);
    read_counter_base();
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(32'h1, 400, what);

    ready_mode = READY_LOW;
    start_traffic(0);
    wait (send_index > last_comb_index);
    align_aclk((core_cycle + int'(parity)) % 2 == 1);
    wait (send_index >= last_pair_end);
    @(core_tick);
    core_cycles(offset);
    if (expect_index != 0) begin
      fail($sformatf("%s: %0d beats taken with rx_ready low", what, expect_index));
    end
    ready_mode = READY_HIGH;
    wait (send_index >= send_count);
    core_cycles(400);
    report_mismatches();
    beat_mode = BEATS_NONE;

    // the last pair is either dropped or replayed after the one before it expires
    dropped = expect_index == DROP_PAIRS - 1;
    if (expect_index != DROP_PAIRS - 1 && expect_index != DROP_PAIRS) begin
      fail($sformatf("%s: %0d beats, expected %0d or %0d", what, expect_index, DROP_PAIRS - 1, DROP_PAIRS));
    end
    reg_expect(ADDR_OVERFLOW_COUNT, base_overflows + (dropped ? 4 : 3), 32'hFFFF_FFFF, {what, ": OVERFLOW_COUNT"});
    reg_expect(ADDR_BURST_COUNT, base_bursts + 32'(dropped ? HELD_PAIR : HELD_PAIR + 1), 32'hFFFF_FFFF,
               {what, ": BURST_COUNT"});
    reg_expect(ADDR_FALSE_ALARM_COUNT, base_false_alarms, 32'hFFFF_FFFF, {what, ": FALSE_ALARM_COUNT"});
    reg_expect(ADDR_ABORT_COUNT, base_aborts, 32'hFFFF_FFFF, {what, ": ABORT_COUNT"});
    reg_expect(ADDR_LAST_DOPPLER, pair_doppler[dropped ? HELD_PAIR - 1 : DROP_PAIRS - 1], 32'hFFFF_FFFF,
               {what, ": LAST_DOPPLER"});
    reg_expect(ADDR_IRQ_STATUS, IRQ_BURST_DONE | IRQ_OVERFLOW, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
  endtask

  // The first offset at which the last pair is dropped puts the drop one cycle
  // ahead of the expiry. Both overflows must be counted with aclk on either
  // side of the pair of cycles, so that offset is run on both parities.
  task automatic run_drop_and_expiry();
    int queued_at;
    int dropped_at;
    int middle;
    bit dropped;
    bit dropped_parity;

    build_drop_case();
    queued_at = 0;
    dropped_at = DROP_OFFSET_MAX;
    drop_beside_expiry(queued_at, 0, dropped);
    if (dropped) begin
      fail("drop and expiry: the last pair is dropped even when rx_ready rises with its last sample");
      return;
    end
    drop_beside_expiry(dropped_at, 1, dropped);
    if (!dropped) begin
      fail($sformatf("drop and expiry: the last pair is still queued with rx_ready %0d cycles late", dropped_at));
      return;
    end
    dropped_parity = 1;

    // bisection on the offset
    while (dropped_at - queued_at > 1) begin
      middle = (queued_at + dropped_at) / 2;
      drop_beside_expiry(middle, middle % 2 == 1, dropped);
      if (dropped) begin
        dropped_at = middle;
        dropped_parity = middle % 2 == 1;
      end else begin
        queued_at = middle;
      end
    end
    note($sformatf("drop and expiry: the last pair is dropped from an offset of %0d cycles", dropped_at));

    // the same offset with aclk on the other parity
    drop_beside_expiry(dropped_at, !dropped_parity, dropped);
    if (!dropped) begin
      fail($sformatf("drop and expiry: the last pair is queued at an offset of %0d cycles with aclk moved", dropped_at));
    end
  endtask

  // two combs of 64 equal samples, four apart, the second turned by 90
  // degrees and s samples later. With THRESHOLD at the full correlation, lane 0
  // crosses only where a comb fills all 64 taps, so each pair is accepted with
  // spacing s and the single chip of its burst reads only zeros.
  task automatic run_spacing();
    int gaps [5];
    int period;
    int position;
    int pairs;
    int magnitude;
    int partial;
    longint first_re;
    longint first_im;
    longint second_re;
    longint second_im;
    logic [31:0] bursts;
    logic [31:0] false_alarms;
    gaps = '{0, 4, 8, 12, 15};
    ready_mode = READY_HIGH;
    write_test_templates();
    magnitude = full_magnitude(0, test_phase(0), 1280, -768);
    tap_correlation(0, test_phase(0), 1280, -768, 0, 63, first_re, first_im);
    tap_correlation(0, test_phase(0), -768, -1280, 0, 63, second_re, second_im);
    for (int taps = 1; taps < 64; taps++) begin
      tap_correlation(0, test_phase(0), 1280, -768, 64 - taps, 63, first_re, first_im);
      partial = int'(first_re * first_re + first_im * first_im);
      tap_correlation(0, test_phase(0), 1280, -768, 0, taps - 1, first_re, first_im);
      if (partial >= magnitude || int'(first_re * first_re + first_im * first_im) >= magnitude) begin
        fail($sformatf("bench: a comb with %0d taps reaches the threshold", taps));
      end
    end
    tap_correlation(0, test_phase(0), 1280, -768, 0, 63, first_re, first_im);

    foreach (gaps[index]) begin
      period = 256 + 4 * gaps[index];
      position = 20;
      pairs = 0;
      for (int sample = 0; sample < SAMPLES_MAX; sample++) begin
        case_samples[sample] = 24'h0;
      end
      for (int spacing = period - 8; spacing <= period + 8; spacing++) begin
        if (spacing % 4 == 0 && spacing < 253) begin
          continue;
        end
        for (int tap = 0; tap < 64; tap++) begin
          case_samples[position + 4 * tap] = {12'hD00, 12'h500};
          case_samples[position + spacing + 4 * tap] = {12'hB00, 12'hD00};
        end
        case_expected[pairs] = {4'b0011, doppler_word(second_re * first_re + second_im * first_im,
                                                      second_im * first_re - second_re * first_im, spacing), 20'h0};
        expected_mask[pairs] = {56{1'b1}};
        pairs++;
        position += period + 300;
      end
      case_name = $sformatf("comb pairs at GAP_CHIPS %0d", gaps[index]);
      case_sample_count = position + 100;
      case_beat_count = pairs;

      reg_write(ADDR_CTRL, 32'h0);
      wait_status(32'h0, 100, case_name);
      reg_write(ADDR_THRESHOLD, 32'(magnitude));
      reg_write(ADDR_SYNC, 32'h0000_0110 | 32'(gaps[index]));
      reg_write(ADDR_TEMPLATE_PHASE, phase_word(lane_mask()));
      reg_write(ADDR_BURST_CHIPS, 32'd1);
      reg_write(ADDR_TIMING_PHASE, 32'h0);
      reg_read(ADDR_BURST_COUNT, bursts);
      reg_read(ADDR_FALSE_ALARM_COUNT, false_alarms);
      reg_write(ADDR_CTRL, CTRL_ENABLE);
      wait_status(32'h1, 400, case_name);
      start_traffic(0);
      wait_case_end(case_name);
      beat_mode = BEATS_NONE;
      reg_expect(ADDR_BURST_COUNT, bursts + 32'(pairs), 32'hFFFF_FFFF, {case_name, ": BURST_COUNT"});
      reg_expect(ADDR_FALSE_ALARM_COUNT, false_alarms, 32'hFFFF_FFFF, {case_name, ": FALSE_ALARM_COUNT"});
      reg_expect(ADDR_LAST_DOPPLER, case_expected[pairs - 1][51:20], 32'hFFFF_FFFF, {case_name, ": LAST_DOPPLER"});
    end
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] pattern;
    int response;
    int write_response;
    int read_response;
    logic [31:0] old_word;
    logic [12:0] address;

    // identity and reset values
    reset_shadow();
    check_reset_values("reset value");

    // every writable register, whole words and single bytes
    for (int index = 2; index <= 12; index++) begin
      if (index == 3 || index == 11 || index == 2) begin
        continue;
      end
      pattern = 32'hA5C3_5A3C ^ (32'h0101_0101 * index);
      reg_write(13'(4 * index), pattern);
      reg_expect(13'(4 * index), pattern & register_writable(index), 32'hFFFF_FFFF, "written value");
      for (int lane = 0; lane < 4; lane++) begin
        write_expect(13'(4 * index), ~pattern, 4'(1 << lane), OKAY, "byte write");
        update_shadow(13'(4 * index), ~pattern, 4'(1 << lane));
        reg_expect(13'(4 * index), register_shadow[index], 32'hFFFF_FFFF, $sformatf("byte %0d", lane));
      end
      write_expect(13'(4 * index), pattern, 4'h0, OKAY, "write without strobes");
      reg_expect(13'(4 * index), register_shadow[index], 32'hFFFF_FFFF, "write without strobes");
    end

    // read-only registers and holes
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_read_only(index)) begin
        write_expect(13'(4 * index), 32'hFFFF_FFFF, 4'hF, SLVERR, "write to a read-only register");
      end
    end
    reset_shadow();
    for (int index = 4; index <= 12; index++) begin
      if (index != 11) begin
        reg_write(13'(4 * index), register_reset(index));
      end
    end
    check_reset_values("after writes to read-only registers");
    read_expect_response(13'h048, SLVERR, "register hole");
    read_expect_response(13'h3FC, SLVERR, "register hole");
    write_expect(13'h048, 32'h1, 4'hF, SLVERR, "register hole");

    // lane windows beyond LANES, and no refused write lands in lane 0
    reg_write(TEMPLATE_BASE + 13'h10, 32'h2468_ACE0);
    for (int lane = lanes; lane < LANES_MAX; lane++) begin
      address = TEMPLATE_BASE + 13'(lane * 13'h400);
      read_expect_response(address, SLVERR, $sformatf("lane %0d window beyond LANES", lane));
      read_expect_response(address + 13'h3FC, SLVERR, $sformatf("lane %0d window beyond LANES", lane));
      write_expect(address + 13'h10, 32'h1, 4'hF, SLVERR, $sformatf("lane %0d window beyond LANES", lane));
    end
    reg_expect(TEMPLATE_BASE + 13'h10, 32'h2468_ACE0, 32'hFFFF_FFFF, "lane 0 word 4 after refused window writes");
    read_expect_response(13'h1FFC, SLVERR, "top of the address space");
    reg_expect(ADDR_ID + 13'h3, 32'h4B425258, 32'hFFFF_FFFF, "ID with address bits [1:0] set");

    // window words, strobes and the low address bits
    old_word = 32'h1357_9BDF;
    reg_write(TABLE_BASE + 13'h10, old_word);
    reg_expect(TABLE_BASE + 13'h10, old_word, 32'hFFFF_FFFF, "table word");
    write_expect(TABLE_BASE + 13'h10, 32'hFFFF_FFFF, 4'b0100, OKAY, "table byte write");
    reg_expect(TABLE_BASE + 13'h10, 32'h13FF_9BDF, 32'hFFFF_FFFF, "table byte write");
    address = TEMPLATE_BASE + 13'((lanes - 1) * 13'h400) + 13'h3FC;
    reg_write(address, 32'h8765_4321);
    reg_expect(address, 32'h8765_4321, 32'hFFFF_FFFF, "last word of the last lane");
    for (int lane = 0; lane < lanes; lane++) begin
      address = TEMPLATE_BASE + 13'(lane * 13'h400) + 13'h20;
      reg_write(address, 32'h1357_9BDF);
      write_expect(address, 32'hFFFF_FFFF, 4'b0010, OKAY, "template byte write");
      reg_expect(address, 32'h1357_FFDF, 32'hFFFF_FFFF, $sformatf("lane %0d template byte 1", lane));
      write_expect(address, 32'h0, 4'b1001, OKAY, "template byte write");
      reg_expect(address, 32'h0057_FF00, 32'hFFFF_FFFF, $sformatf("lane %0d template bytes 3 and 0", lane));
    end

    // write and read of one address in the same cycle
    data = 32'h0;
    fork
      axi_write_timed(ADDR_THRESHOLD, 32'h0001_2345, 4'hF, 0, 0, write_response);
      axi_read_timed(ADDR_THRESHOLD, 0, data, read_response);
    join
    if (write_response != OKAY || read_response != OKAY || data != 32'h0001_2345) begin
      fail($sformatf("same-cycle write and read of THRESHOLD: responses %0d %0d, read %08h, expected the new 00012345",
                     write_response, read_response, data));
    end
    fork
      axi_write_timed(TABLE_BASE + 13'h20, 32'hCAFE_F00D, 4'hF, 0, 0, write_response);
      axi_read_timed(TABLE_BASE + 13'h20, 0, data, read_response);
    join
    if (write_response != OKAY || read_response != OKAY || data != 32'hCAFE_F00D) begin
      fail($sformatf("same-cycle write and read of a table word: responses %0d %0d, read %08h",
                     write_response, read_response, data));
    end

    // address before data and data before address
    axi_write_timed(ADDR_TIMING_PHASE, 32'h00AB_CDEF, 4'hF, 0, 5, response);
    if (response != OKAY) begin
      fail($sformatf("AW before W: response %0d", response));
    end
    reg_expect(ADDR_TIMING_PHASE, 32'h00AB_CDEF, 32'hFFFF_FFFF, "AW before W");
    axi_write_timed(ADDR_TIMING_PHASE, 32'h0012_3456, 4'hF, 6, 0, response);
    if (response != OKAY) begin
      fail($sformatf("W before AW: response %0d", response));
    end
    reg_expect(ADDR_TIMING_PHASE, 32'h0012_3456, 32'hFFFF_FFFF, "W before AW");
    axi_write_timed(TABLE_BASE + 13'h24, 32'h0BAD_BEEF, 4'hF, 3, 0, response);
    reg_expect(TABLE_BASE + 13'h24, 32'h0BAD_BEEF, 32'hFFFF_FFFF, "table word, W before AW");
    reg_write(ADDR_TIMING_PHASE, 32'h0);
    reg_write(ADDR_THRESHOLD, register_reset(4));

    // a write leaves every other register alone, whatever its channel order
    reg_write(ADDR_TIMING_STEP, 32'h0055_AA55);
    write_ordered(ADDR_THRESHOLD, 32'h0000_0777, 4, 0);
    write_ordered(ADDR_BURST_CHIPS, 32'h0000_0123, 0, 4);
    write_ordered(ADDR_LOOP_GAIN, 32'h0000_0305, 2, 0);
    write_ordered(ADDR_IRQ_ENABLE, 32'h0000_0000, 0, 2);
    check_configuration("after writes in either channel order");

    // window access while enabled
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    write_expect(TABLE_BASE + 13'h10, 32'h0, 4'hF, SLVERR, "table write while enabled");
    read_expect_response(TABLE_BASE + 13'h10, SLVERR, "table read while enabled");
    write_expect(TEMPLATE_BASE, 32'h0, 4'hF, SLVERR, "template write while enabled");
    wait_status(32'h1, 400, "enable with reset values");
    read_expect_response(TEMPLATE_BASE + 13'h404, SLVERR, "template read while running");
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h0, 100, "disable");
    reg_expect(TABLE_BASE + 13'h10, 32'h13FF_9BDF, 32'hFFFF_FFFF, "table word after refused writes");
    window_access_during_load();

    // a fabric reset in the middle of a window write
    window_write_under_aresetn();

    // lane selection and template phase
    lane_selection();

    // a burst from one strong sample, with the shortest peak spacing
    doppler_from_one_sample();

    // interrupt from one false alarm
    false_alarm_interrupt();
  endtask

  // Doppler word from two peak values and their spacing
  function automatic logic [31:0] doppler_word(input longint zr, input longint zi, input int spacing);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint step;
    longint angle;
    longint reciprocal;
    if (zr < 0) begin
      x = -zr;
      y = -zi;
      z = 64'sd1 << 23;
    end else begin
      x = zr;
      y = zi;
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      step = longint'($floor(16777216.0 * $atan(1.0 / real'(64'sd1 << i)) / (2.0 * 3.14159265358979323846) + 0.5));
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + step;
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - step;
      end
      x = next_x;
    end
    angle = z & 64'hFF_FFFF;
    if (angle >= (64'sd1 << 23)) begin
      angle = angle - (64'sd1 << 24);
    end
    reciprocal = ((64'sd1 << 24) + longint'(spacing) / 2) / longint'(spacing);
    return 32'((angle * reciprocal + (64'sd1 << 15)) >>> 16);
  endfunction

  // sign of template word 4c + p of a lane, as the lane's reference holds it
  function automatic longint template_sign(input int lane, input int chip, input int phase, input bit imaginary);
    logic [31:0] word;
    word = templates_written[lane * 256 + 4 * chip + phase];
    return (imaginary ? word[31] : word[15]) ? -1 : 1;
  endfunction

  // one sample of 7 + j7 after rounding crosses at tap 63 (n1) and again at
  // tap 1, 248 samples later, inside the window of GAP_CHIPS 0. The replay
  // then reads only zeros, so every chip is zero.
  task automatic doppler_from_one_sample();
    localparam int PHASE = 3;
    localparam int CHIPS = 8;
    longint first_re;
    longint first_im;
    longint second_re;
    longint second_im;
    logic [31:0] doppler;
    logic [31:0] bursts;
    logic [31:0] false_alarms;
    first_re = 7 * (template_sign(0, 63, PHASE, 0) + template_sign(0, 63, PHASE, 1));
    first_im = 7 * (template_sign(0, 63, PHASE, 0) - template_sign(0, 63, PHASE, 1));
    second_re = 7 * (template_sign(0, 1, PHASE, 0) + template_sign(0, 1, PHASE, 1));
    second_im = 7 * (template_sign(0, 1, PHASE, 0) - template_sign(0, 1, PHASE, 1));
    doppler = doppler_word(second_re * first_re + second_im * first_im,
                           second_im * first_re - second_re * first_im, 248);

    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h0, 100, "one strong sample");
    reg_write(ADDR_THRESHOLD, 32'd100);
    reg_write(ADDR_SYNC, 32'h0000_0110);
    reg_write(ADDR_TEMPLATE_PHASE, 32'(PHASE));
    reg_write(ADDR_BURST_CHIPS, 32'(CHIPS));
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_read(ADDR_BURST_COUNT, bursts);
    reg_read(ADDR_FALSE_ALARM_COUNT, false_alarms);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(32'h1, 400, "one strong sample");

    for (int index = 0; index < 720; index++) begin
      case_samples[index] = index == 300 ? {12'h7FF, 12'h7FF} : 24'h0;
    end
    for (int chip = 0; chip < CHIPS; chip++) begin
      case_expected[chip] = {1'b0, chip >= 4, chip == CHIPS - 1, chip == 0, doppler, 20'h0};
      expected_mask[chip] = {56{1'b1}};
    end
    case_name = "one strong sample";
    case_sample_count = 720;
    case_beat_count = CHIPS;
    start_traffic(0);
    wait_case_end("one strong sample");
    beat_mode = BEATS_NONE;
    reg_expect(ADDR_BURST_COUNT, bursts + 1, 32'hFFFF_FFFF, "one strong sample: BURST_COUNT");
    reg_expect(ADDR_FALSE_ALARM_COUNT, false_alarms, 32'hFFFF_FFFF, "one strong sample: FALSE_ALARM_COUNT");
    reg_expect(ADDR_LAST_DOPPLER, doppler, 32'hFFFF_FFFF, "one strong sample: LAST_DOPPLER");
    if (ddc_gain_hold) begin
      fail("one strong sample: ddc_gain_hold high after the burst");
    end
    note($sformatf("one strong sample: Doppler word %08h at spacing 248", doppler));
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic write_ordered(input logic [12:0] address, input logic [31:0] data, input int aw_delay,
                               input int w_delay);
    int response;
    axi_write_timed(address, data, 4'hF, aw_delay, w_delay, response);
    if (response != OKAY) begin
      fail($sformatf("write of %08h to %03h with AW after %0d and W after %0d cycles: response %0d",
                     data, address, aw_delay, w_delay, response));
    end
    update_shadow(address, data, 4'hF);
  endtask

  // lane k's template holds +1 at every chip of its target phase and
  // alternating signs at the other phases, so a long run of equal samples
  // crosses the threshold only in a lane that took its target phase
  task automatic write_test_templates();
    logic [15:0] value;
    reg_write(ADDR_CTRL, 32'h0);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        value = (entry % 4 == test_phase(lane) || (entry / 4) % 2 == 0) ? 16'd1000 : -16'sd1000;
        templates_written[lane * 256 + entry] = {value, value};
      end
      templates_written[lane * 256 + 4 * 63 + test_phase(lane)] = {16'd1000, -16'sd1000};
      for (int entry = 0; entry < 256; entry++) begin
        reg_write(TEMPLATE_BASE + 13'(lane * 13'h400 + 4 * entry), templates_written[lane * 256 + entry]);
      end
    end
    windows_known = 0;
  endtask

  function automatic int test_phase(input int lane);
    return (lane + 3) % 4;
  endfunction

  // TEMPLATE_PHASE with the lanes set in right on their test phase and the
  // others half a chip away from it
  function automatic logic [31:0] phase_word(input logic [31:0] right);
    logic [31:0] word;
    word = 32'h0;
    for (int lane = 0; lane < lanes; lane++) begin
      word = word | (32'(right[lane] ? test_phase(lane) : (test_phase(lane) + 2) % 4) << (2 * lane));
    end
    return word;
  endfunction

  task automatic lane_selection();
    int magnitude;
    logic [31:0] lane_bit;
    logic [23:0] samples [3];
    write_test_templates();

    // a lane crosses only when enabled and on its test phase
    for (int lane = 0; lane < lanes; lane++) begin
      lane_bit = 32'h1 << lane;
      lane_trial(phase_word(lane_bit), lane_bit, {12'h7FF, 12'h7FF}, 100000, 1);
      lane_trial(phase_word(lane_mask() & ~lane_bit), lane_bit, {12'h7FF, 12'h7FF}, 100000, 0);
      lane_trial(phase_word(lane_bit), lane_mask() & ~lane_bit, {12'h7FF, 12'h7FF}, 100000, 0);
    end

    // the threshold is inclusive and M is exact, rounding and saturation of
    // both signs included
    samples[0] = {12'hD00, 12'h500};
    samples[1] = {12'h7FF, 12'h7FF};
    samples[2] = {12'h801, 12'h801};
    for (int lane = 0; lane < lanes; lane++) begin
      lane_bit = 32'h1 << lane;
      foreach (samples[index]) begin
        magnitude = full_magnitude(lane, test_phase(lane), int'($signed(samples[index][11:0])),
                                   int'($signed(samples[index][23:12])));
        lane_trial(phase_word(lane_mask()), lane_bit, samples[index], magnitude, 1);
        lane_trial(phase_word(lane_mask()), lane_bit, samples[index], magnitude + 1, 0);
      end
    end
  endtask

  function automatic int round4(input int component);
    int rounded;
    rounded = (component + 128) >>> 8;
    return rounded > 7 ? 7 : (rounded < -7 ? -7 : rounded);
  endfunction

  // C of a lane with taps first to last on one sample value
  function automatic void tap_correlation(input int lane, input int phase, input int sample_i, input int sample_q,
                                          input int first, input int last, output longint real_part,
                                          output longint imag_part);
    real_part = 0;
    imag_part = 0;
    for (int chip = first; chip <= last; chip++) begin
      real_part += template_sign(lane, chip, phase, 0) * round4(sample_i) + template_sign(lane, chip, phase, 1) * round4(sample_q);
      imag_part += template_sign(lane, chip, phase, 0) * round4(sample_q) - template_sign(lane, chip, phase, 1) * round4(sample_i);
    end
  endfunction

  // M of a lane with every tap on one sample value
  function automatic int full_magnitude(input int lane, input int phase, input int sample_i, input int sample_q);
    longint real_part;
    longint imag_part;
    tap_correlation(lane, phase, sample_i, sample_q, 0, 63, real_part, imag_part);
    return int'(real_part * real_part + imag_part * imag_part);
  endfunction

  // a run of 300 equal samples, then zeros past the segment 2 window
  task automatic lane_trial(input logic [31:0] phases, input logic [31:0] enabled, input logic [23:0] sample,
                            input int threshold, input int expected);
    logic [31:0] false_alarms;
    logic [31:0] bursts;
    string what;
    what = $sformatf("TEMPLATE_PHASE %0h, LANE_ENABLE %0b, threshold %0d", phases, enabled, threshold);
    for (int index = 0; index < 720; index++) begin
      case_samples[index] = (index >= 10 && index < 310) ? sample : 24'h0;
    end
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(32'h0, 100, what);
    reg_write(ADDR_THRESHOLD, 32'(threshold));
    reg_write(ADDR_SYNC, 32'h0000_001F | (enabled << 8));
    reg_write(ADDR_TEMPLATE_PHASE, phases);
    reg_read(ADDR_FALSE_ALARM_COUNT, false_alarms);
    reg_read(ADDR_BURST_COUNT, bursts);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(32'h1, 400, what);
    beat_mode = BEATS_NONE;
    send_index = 0;
    send_count = 720;
    send_enable = 1;
    wait (send_index >= send_count);
    send_enable = 0;
    core_cycles(100);
    reg_expect(ADDR_FALSE_ALARM_COUNT, false_alarms + 32'(expected), 32'hFFFF_FFFF, {what, ": FALSE_ALARM_COUNT"});
    reg_expect(ADDR_BURST_COUNT, bursts, 32'hFFFF_FFFF, {what, ": BURST_COUNT"});
    if (ddc_gain_hold) begin
      fail({what, ": ddc_gain_hold high after the window closed"});
    end
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // an enable starts the sign reference load, which runs on after an
  // immediate disable, so the window accesses that follow must wait for it
  task automatic window_access_during_load();
    reg_write(TEMPLATE_BASE + 13'h28, 32'h1111_2222);
    reg_write(TEMPLATE_BASE + 13'h2C, 32'h5555_6666);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(TEMPLATE_BASE + 13'h28, 32'h3333_4444);
    core_cycles(200);
    reg_expect(TEMPLATE_BASE + 13'h28, 32'h3333_4444, 32'hFFFF_FFFF, "template word written just after a disable");
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(TEMPLATE_BASE + 13'h2C, 32'h5555_6666, 32'hFFFF_FFFF, "template word read just after a disable");
    wait_status(32'h0, 100, "disable after a short enable");
  endtask

  task automatic window_write_under_aresetn();
    int response;
    logic [31:0] data;
    reg_write(TABLE_BASE + 13'h30, 32'h1111_1111);
    fork
      axi_write_timed(TABLE_BASE + 13'h30, 32'h2222_2222, 4'hF, 0, 0, response);
      begin
        @(negedge aclk);
        @(negedge aclk);
        #(period_axi / 4.0);
        aresetn = 1'b0;
      end
    join
    if (response != NO_RESPONSE) begin
      note($sformatf("window write finished with response %0d before aresetn acted", response));
    end
    aclk_cycles(4);
    @(negedge aclk);
    aresetn = 1'b1;
    aclk_cycles(3);
    reg_read(TABLE_BASE + 13'h30, data);
    if (data != 32'h1111_1111 && data != 32'h2222_2222) begin
      fail($sformatf("window word %08h after aresetn in a write, neither the old nor the new value", data));
    end
  endtask

  // one strong sample gives a crossing with no second segment
  task automatic false_alarm_interrupt();
    logic [31:0] false_alarms;
    logic [31:0] bursts;
    reg_read(ADDR_FALSE_ALARM_COUNT, false_alarms);
    reg_read(ADDR_BURST_COUNT, bursts);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_THRESHOLD, 32'd100);
    reg_write(ADDR_SYNC, (register_reset(5) & ~32'hF) | 32'hF);
    reg_write(ADDR_CTRL, CTRL_ENABLE);
    wait_status(32'h1, 400, "enable for a false alarm");
    for (int index = 0; index < 400; index++) begin
      case_samples[index] = index == 10 ? {12'h7FF, 12'h7FF} : 24'h0;
    end
    case_name = "single crossing";
    beat_mode = BEATS_NONE;
    send_index = 0;
    send_count = 400;
    send_enable = 1;
    wait (send_index >= send_count);
    send_enable = 0;
    core_cycles(100);
    reg_expect(ADDR_FALSE_ALARM_COUNT, false_alarms + 1, 32'hFFFF_FFFF, "one crossing without a second segment");
    reg_expect(ADDR_IRQ_STATUS, IRQ_FALSE_ALARM, 32'hFFFF_FFFF, "IRQ_STATUS after a false alarm");
    aclk_cycles(3);
    if (irq) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    reg_write(ADDR_IRQ_ENABLE, IRQ_FALSE_ALARM);
    aclk_cycles(3);
    if (!irq) begin
      fail("irq low with FALSE_ALARM set and enabled");
    end
    reg_write(ADDR_IRQ_ENABLE, IRQ_BURST_DONE | IRQ_OVERFLOW | IRQ_ABORT);
    aclk_cycles(3);
    if (irq) begin
      fail("irq high with only other bits enabled");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    write_expect(ADDR_IRQ_STATUS, IRQ_FALSE_ALARM, 4'h0, OKAY, "IRQ_STATUS write without strobes");
    write_expect(ADDR_IRQ_STATUS, ~IRQ_FALSE_ALARM, 4'hF, OKAY, "IRQ_STATUS write of other bits");
    reg_expect(ADDR_IRQ_STATUS, IRQ_FALSE_ALARM, 32'hFFFF_FFFF, "IRQ_STATUS after writes of zero");
    aclk_cycles(3);
    if (!irq) begin
      fail("irq low before the clear");
    end
    write_expect(ADDR_IRQ_STATUS, IRQ_FALSE_ALARM, 4'h1, OKAY, "IRQ_STATUS clear");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the clear");
    aclk_cycles(3);
    if (irq) begin
      fail("irq high after the clear");
    end
    reg_expect(ADDR_BURST_COUNT, bursts, 32'hFFFF_FFFF, "BURST_COUNT after a false alarm");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "narrowband": run_narrowband();
      "backpressure": run_backpressure();
      "gaps": run_gaps();
      "timing": run_timing();
      "noise": run_noise();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "mode_switch": run_mode_switch();
      "axi": run_axi();
      "overflow": run_overflow();
      "spacing": run_spacing();
      "early_burst": run_early_burst();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic power_on_reset();
    logic [31:0] params;
    rst_n = 1'b0;
    aresetn = 1'b0;
    aclk_cycles(12);
    rst_n = 1'b1;
    aresetn = 1'b1;
    aclk_cycles(12);
    wait_core_ready(20, "power-on reset");

    // the lane count sets the register reset values and the windows
    reg_read(ADDR_PARAMS, params);
    lanes = int'(params[1:0]);
    if (params[31:2] != 30'h0 || lanes == 0) begin
      abandon($sformatf("PARAMS reads %08h, expected 1 to 3 lanes", params));
    end
    note($sformatf("%0d lanes", lanes));
    reset_shadow();
    watch_enable = 1;
    clock_watch = 1;
  endtask

  initial begin
    clk_wb = 1'b0;
    clk_nb = 1'b0;
    aclk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    ddc_i = 12'h0;
    ddc_q = 12'h0;
    ddc_valid = 1'b0;
    rx_ready = 1'b0;
    s_axi_awaddr = 13'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 13'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    failures = 0;
    printed = 0;
    lanes = 0;
    test_name = "workload";
    cases_root = "tests/cases";
    seed = 1;
    period_wb = 12.195;
    period_nb = 20.345;
    period_axi = 24.39;
    period_scan = 50.0;
    aclk_stretch = 0.0;
    watchdog_us = 1500;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_wb));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    dump_beats = $test$plusargs("dump_beats");
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 32'h0) begin
      random_state = 32'h1;
    end

    case_name = "";
    case_sample_count = 0;
    case_beat_count = 0;
    case_write_count = 0;
    case_narrowband = 0;
    burst_chips_override = -1;
    windows_known = 0;
    core_cycle = 0;
    core_edge_time = 0.0;
    core_period_seen = 0.0;
    send_enable = 0;
    send_index = 0;
    send_count = 0;
    pause_left = 0;
    gap_rate = 0;
    gap_previous = 0;
    junk_valid = 0;
    ready_mode = READY_HIGH;
    ready_rate = 256;
    stall_left = 0;
    watch_enable = 0;
    reset_window = 0;
    beat_mode = BEATS_NONE;
    expect_index = 0;
    expect_count = 0;
    error_end_allowed = 0;
    resume_after_error = 0;
    resume_floor = 0;
    bursts_taken = 0;
    beat_mismatches = 0;
    stall_index = 0;
    burst_beats = 0;
    burst_first_cycle = 0;
    burst_last_index = 0;
    span_cycles = 0;
    span_chips = 0;
    hold_valid = 0;
    hold_beat = 56'h0;
    valid_cycles_in_reset = 0;
    gain_hold_in_reset = 0;
    base_bursts = 32'h0;
    base_false_alarms = 32'h0;
    base_overflows = 32'h0;
    base_aborts = 32'h0;
    axi_quiet_check = 0;
    scan_rise_time = 0.0;
    scan_output_changes = 0;
    clock_watch = 0;
    clock_rise_time = 0.0;
    clock_fall_time = 0.0;
    wb_period_time = 0.0;
    nb_period_time = 0.0;
    clock_window(0.0, 0.0);
    reset_shadow();

    fork
      run_clock_wb();
      run_clock_nb();
      run_aclk();
      run_scan_clock();
      core_engine();
      clock_monitor();
      axi_monitor();
      scan_edge_monitor();
      watchdog();
    join_none

    power_on_reset();

    // a comma-separated list runs its tests in order, without a reset between them
    test_start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        run_test(test_name.substr(test_start, index - 1));
        test_start = index + 1;
      end
    end

    finish_run();
  end

endmodule
