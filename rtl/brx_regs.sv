module brx_regs #(
  parameter int LANES = 1
) (
  // aclk side
  input  logic                aclk,
  input  logic                aclk_rst_n,
  input  logic                aclk_areset_n,

  // address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]         s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]         s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic                irq,

  // to the clock mux, in aclk
  output logic                select_narrowband,

  // clk_core side
  input  logic                clk,
  // also read as the core-ready flag, through a synchronizer into aclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic                core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                core_sram_rst_n,
  input  logic                core_areset_n,

  // configuration in clk_core, held while enabled
  output logic                core_enable,
  output logic                core_select_narrowband,
  output logic [20:0]         threshold,
  output logic [3:0]          gap_chips,
  output logic [2:0]          ratio,
  output logic [LANES-1:0]    lane_enable,
  output logic [2*LANES-1:0]  template_phase,
  output logic [15:0]         burst_chips,
  output logic [23:0]         nominal_step,
  output logic [23:0]         initial_phase,
  output logic [3:0]          kp,
  output logic [3:0]          ki,

  // status and events in clk_core
  input  logic                running,
  input  logic                active_narrowband,
  input  logic                event_burst_done,
  input  logic                event_overflow,
  input  logic                event_false_alarm,
  input  logic                event_abort,
  input  logic [31:0]         last_doppler,

  // memory window: select 0 is the nco table, 1 + k is lane k
  output logic                win_req,
  output logic [1:0]          win_select,
  output logic                win_write,
  output logic [7:0]          win_addr,
  output logic [31:0]         win_wdata,
  output logic [3:0]          win_wmask,
  input  logic                win_ack,
  input  logic [31:0]         win_rdata
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [2:0] LANE_MASK = 3'((1 << LANES) - 1);

  // register word addresses
  localparam logic [7:0] ID = 8'd0;
  localparam logic [7:0] PARAMS = 8'd1;
  localparam logic [7:0] CTRL = 8'd2;
  localparam logic [7:0] STATUS = 8'd3;
  localparam logic [7:0] THRESHOLD = 8'd4;
  localparam logic [7:0] SYNC = 8'd5;
  localparam logic [7:0] TEMPLATE_PHASE = 8'd6;
  localparam logic [7:0] BURST_CHIPS = 8'd7;
  localparam logic [7:0] TIMING_STEP = 8'd8;
  localparam logic [7:0] TIMING_PHASE = 8'd9;
  localparam logic [7:0] LOOP_GAIN = 8'd10;
  localparam logic [7:0] IRQ_STATUS = 8'd11;
  localparam logic [7:0] IRQ_ENABLE = 8'd12;
  localparam logic [7:0] BURST_COUNT = 8'd13;
  localparam logic [7:0] FALSE_ALARM_COUNT = 8'd14;
  localparam logic [7:0] OVERFLOW_COUNT = 8'd15;
  localparam logic [7:0] ABORT_COUNT = 8'd16;
  localparam logic [7:0] LAST_DOPPLER = 8'd17;

  localparam logic [31:0] IDENTIFIER = 32'h4B42_5258;

  typedef enum logic [1:0] {
    IDLE,
    WINDOW_ISSUE,
    WINDOW_WAIT,
    ENABLE_WAIT
  } state_t;

  // aclk: channels and engine
  logic        channel_up;
  logic        areset_delayed_n;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [12:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [12:2] read_address;
  logic        bvalid;
  logic        rvalid;
  state_t      state;
  state_t      state_next;
  logic        operation_write;
  logic        start_write;
  logic        start_read;
  logic        write_finish;
  logic        read_finish;
  logic [1:0]  response;
  logic [31:0] response_data;
  logic        register_write;
  logic        window_issue;

  // aclk: decode
  logic        write_region_registers;
  logic        write_region_window;
  logic [1:0]  write_window_select;
  logic        write_writable;
  logic        write_enable_change;
  logic        read_region_registers;
  logic        read_region_window;
  logic [1:0]  read_window_select;
  logic        read_readable;
  logic [31:0] read_value;
  logic        window_blocked;
  logic [23:0] write_mask;
  logic [23:0] write_bits;

  // aclk: registers
  logic                ctrl_enable;
  logic [20:0]         threshold_register;
  logic [3:0]          gap_register;
  logic [2:0]          ratio_register;
  logic [2:0]          lane_enable_register;
  logic [2*LANES-1:0]  phase_register;
  logic [15:0]         burst_chips_register;
  logic [23:0]         step_register;
  logic [23:0]         timing_phase_register;
  logic [3:0]          kp_register;
  logic [3:0]          ki_register;
  logic [3:0]          irq_status;
  logic [3:0]          irq_enable;
  logic [31:0]         burst_count;
  logic [31:0]         false_alarm_count;
  logic [31:0]         overflow_count;
  logic [31:0]         abort_count;
  logic [31:0]         doppler_register;

  // aclk: crossings in
  logic        core_ready;
  logic        access_ready;
  logic        enable_taken;
  logic        running_seen;
  logic        active_seen;
  logic [3:0]  event_seen;
  logic [3:0]  event_previous;
  logic [3:0]  event_edge;
  logic        window_ack_tag;
  logic        window_idle;

  // aclk: window request
  logic        window_req_tag;
  logic [1:0]  hold_select;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_wmask;

  // clk_core
  logic [3:0]  event_toggle;
  logic [31:0] doppler_capture;
  logic        core_req_tag;
  logic        core_served_tag;
  logic        core_busy;
  logic        core_refused;
  logic [31:0] core_rdata;
  logic        core_window_pending;
  logic        core_window_blocked;
  logic        core_window_answer;

  // channel reset: ready and valid are low from the second edge after
  // aresetn falls until the third edge after it rises
  always_ff @(posedge aclk) begin
    areset_delayed_n <= aclk_areset_n;
  end

  assign channel_up = aclk_areset_n && areset_delayed_n;

  assign s_axi_awready = channel_up && !aw_held;
  assign s_axi_wready = channel_up && !w_held;
  assign s_axi_arready = channel_up && !ar_held;
  assign s_axi_bvalid = channel_up && bvalid;
  assign s_axi_rvalid = channel_up && rvalid;

  // channel capture
  always_ff @(posedge aclk) begin
    if (!aclk_areset_n) begin
      aw_held <= 1'b0;
    end else if (write_finish) begin
      aw_held <= 1'b0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      aw_held <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_areset_n) begin
      w_held <= 1'b0;
    end else if (write_finish) begin
      w_held <= 1'b0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      w_held <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_areset_n) begin
      ar_held <= 1'b0;
    end else if (read_finish) begin
      ar_held <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      ar_held <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[12:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr[12:2];
    end
  end

  // address decode
  assign write_region_registers = write_address[12:10] == 3'd0;
  assign write_region_window = write_address[12:10] >= 3'd1 && write_address[12:10] <= 3'(1 + LANES);
  assign write_window_select = 2'(write_address[12:10] - 3'd1);
  assign read_region_registers = read_address[12:10] == 3'd0;
  assign read_region_window = read_address[12:10] >= 3'd1 && read_address[12:10] <= 3'(1 + LANES);
  assign read_window_select = 2'(read_address[12:10] - 3'd1);

  always_comb begin
    case (write_address[9:2])
      CTRL, THRESHOLD, SYNC, TEMPLATE_PHASE, BURST_CHIPS, TIMING_STEP, TIMING_PHASE,
      LOOP_GAIN, IRQ_STATUS, IRQ_ENABLE: write_writable = write_region_registers;
      default: write_writable = 1'b0;
    endcase
  end

  assign read_readable = read_region_registers && read_address[9:2] <= LAST_DOPPLER;
  assign write_enable_change = write_address[9:2] == CTRL && write_strobe[0] && write_data[0] != ctrl_enable;
  assign window_blocked = ctrl_enable || running_seen;

  assign window_idle = window_ack_tag == window_req_tag;

  // the clear of the window request by rst_n must not look like an answer
  assign access_ready = core_ready && aclk_rst_n;

  always_comb begin
    case (read_address[9:2])
      ID: read_value = IDENTIFIER;
      PARAMS: read_value = 32'(LANES);
      CTRL: read_value = {30'd0, select_narrowband, ctrl_enable};
      STATUS: read_value = {30'd0, active_seen, running_seen};
      THRESHOLD: read_value = {11'd0, threshold_register};
      SYNC: read_value = {21'd0, lane_enable_register, 1'b0, ratio_register, gap_register};
      TEMPLATE_PHASE: read_value = 32'(phase_register);
      BURST_CHIPS: read_value = {16'd0, burst_chips_register};
      TIMING_STEP: read_value = {8'd0, step_register};
      TIMING_PHASE: read_value = {8'd0, timing_phase_register};
      LOOP_GAIN: read_value = {20'd0, ki_register, 4'd0, kp_register};
      IRQ_STATUS: read_value = {28'd0, irq_status};
      IRQ_ENABLE: read_value = {28'd0, irq_enable};
      BURST_COUNT: read_value = burst_count;
      FALSE_ALARM_COUNT: read_value = false_alarm_count;
      OVERFLOW_COUNT: read_value = overflow_count;
      ABORT_COUNT: read_value = abort_count;
      LAST_DOPPLER: read_value = doppler_register;
      default: read_value = 32'd0;
    endcase
  end

  // access engine: one access at a time, a complete write ahead of a read
  assign start_write = state == IDLE && aw_held && w_held && !bvalid;
  assign start_read = state == IDLE && ar_held && !rvalid;

  always_comb begin
    state_next = state;
    write_finish = 1'b0;
    read_finish = 1'b0;
    response = OKAY;
    response_data = 32'd0;
    register_write = 1'b0;
    window_issue = 1'b0;

    case (state)
      IDLE: begin
        if (start_write) begin
          if (!access_ready) begin
            write_finish = 1'b1;
            response = SLVERR;
          end else if (write_region_window && !window_blocked) begin
            state_next = WINDOW_ISSUE;
          end else if (write_writable) begin
            register_write = 1'b1;
            if (write_enable_change) begin
              state_next = ENABLE_WAIT;
            end else begin
              write_finish = 1'b1;
            end
          end else begin
            write_finish = 1'b1;
            response = SLVERR;
          end
        end else if (start_read) begin
          if (!access_ready) begin
            read_finish = 1'b1;
            response = SLVERR;
          end else if (read_region_window && !window_blocked) begin
            state_next = WINDOW_ISSUE;
          end else if (read_readable) begin
            read_finish = 1'b1;
            response_data = read_value;
          end else begin
            read_finish = 1'b1;
            response = SLVERR;
          end
        end
      end

      // a new request waits until the core has answered the previous one
      WINDOW_ISSUE: begin
        if (!access_ready) begin
          write_finish = operation_write;
          read_finish = !operation_write;
          response = SLVERR;
          state_next = IDLE;
        end else if (window_idle) begin
          window_issue = 1'b1;
          state_next = WINDOW_WAIT;
        end
      end

      WINDOW_WAIT: begin
        if (!access_ready || window_idle) begin
          write_finish = operation_write;
          read_finish = !operation_write;
          state_next = IDLE;
        end
        if (!access_ready || core_refused) begin
          response = SLVERR;
        end else if (!operation_write) begin
          response_data = core_rdata;
        end
      end

      // a change of enable completes once the core has taken it, so no later
      // write can reach the shadow registers while they still load
      ENABLE_WAIT: begin
        if (!access_ready || enable_taken == ctrl_enable) begin
          write_finish = 1'b1;
          state_next = IDLE;
        end
        if (!access_ready) begin
          response = SLVERR;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!aclk_areset_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (start_write || start_read) begin
      operation_write <= start_write;
    end
  end

  // responses
  always_ff @(posedge aclk) begin
    if (!aclk_areset_n) begin
      bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_finish) begin
      bvalid <= 1'b1;
      s_axi_bresp <= response;
    end else if (s_axi_bready) begin
      bvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_areset_n) begin
      rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else if (read_finish) begin
      rvalid <= 1'b1;
      s_axi_rresp <= response;
    end else if (s_axi_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_finish) begin
      s_axi_rdata <= response_data;
    end
  end

  // register writes
  assign write_mask = {{8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_bits = write_data[23:0] & write_mask;

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      ctrl_enable <= 1'b0;
      select_narrowband <= 1'b0;
      threshold_register <= 21'h01_0000;
      gap_register <= 4'd0;
      ratio_register <= 3'd1;
      lane_enable_register <= LANE_MASK;
      phase_register <= '0;
      burst_chips_register <= 16'd512;
      step_register <= 24'h40_0000;
      timing_phase_register <= 24'd0;
      kp_register <= 4'd6;
      ki_register <= 4'd2;
      irq_enable <= 4'd0;
    end else if (register_write) begin
      case (write_address[9:2])
        CTRL: begin
          ctrl_enable <= (ctrl_enable && !write_mask[0]) || write_bits[0];
          select_narrowband <= (select_narrowband && !write_mask[1]) || write_bits[1];
        end
        THRESHOLD: threshold_register <= (threshold_register & ~write_mask[20:0]) | write_bits[20:0];
        SYNC: begin
          gap_register <= (gap_register & ~write_mask[3:0]) | write_bits[3:0];
          ratio_register <= (ratio_register & ~write_mask[6:4]) | write_bits[6:4];
          lane_enable_register <= ((lane_enable_register & ~write_mask[10:8]) | write_bits[10:8]) & LANE_MASK;
        end
        TEMPLATE_PHASE: phase_register <= (phase_register & ~write_mask[2*LANES-1:0]) | write_bits[2*LANES-1:0];
        BURST_CHIPS: burst_chips_register <= (burst_chips_register & ~write_mask[15:0]) | write_bits[15:0];
        TIMING_STEP: step_register <= (step_register & ~write_mask[23:0]) | write_bits[23:0];
        TIMING_PHASE: timing_phase_register <= (timing_phase_register & ~write_mask[23:0]) | write_bits[23:0];
        LOOP_GAIN: begin
          kp_register <= (kp_register & ~write_mask[3:0]) | write_bits[3:0];
          ki_register <= (ki_register & ~write_mask[11:8]) | write_bits[11:8];
        end
        IRQ_ENABLE: irq_enable <= (irq_enable & ~write_mask[3:0]) | write_bits[3:0];
        default: begin
        end
      endcase
    end
  end

  // status and events from the core
  brx_sync #(.WIDTH(1)) u_ready_sync (
    .clk(aclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_ready)
  );

  brx_sync #(.WIDTH(1)) u_enable_taken_sync (
    .clk(aclk),
    .rst_n(1'b1),
    .d(core_enable),
    .q(enable_taken)
  );

  brx_sync #(.WIDTH(2)) u_status_sync (
    .clk(aclk),
    .rst_n(1'b1),
    .d({active_narrowband, running}),
    .q({active_seen, running_seen})
  );

  brx_sync #(.WIDTH(4)) u_event_sync (
    .clk(aclk),
    .rst_n(1'b1),
    .d(event_toggle),
    .q(event_seen)
  );

  // the previous value follows through reset, so a toggle cleared by rst_n
  // gives no event
  always_ff @(posedge aclk) begin
    event_previous <= event_seen;
  end

  assign event_edge = aclk_rst_n ? event_seen ^ event_previous : 4'd0;

  // a new event wins over a write-one-to-clear of the same bit
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      irq_status <= 4'd0;
    end else if (register_write && write_address[9:2] == IRQ_STATUS) begin
      irq_status <= (irq_status & ~write_bits[3:0]) | event_edge;
    end else begin
      irq_status <= irq_status | event_edge;
    end
  end

  assign irq = |(irq_status & irq_enable);

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      burst_count <= 32'd0;
      overflow_count <= 32'd0;
      false_alarm_count <= 32'd0;
      abort_count <= 32'd0;
    end else begin
      burst_count <= burst_count + 32'(event_edge[0]);
      overflow_count <= overflow_count + 32'(event_edge[1]);
      false_alarm_count <= false_alarm_count + 32'(event_edge[2]);
      abort_count <= abort_count + 32'(event_edge[3]);
    end
  end

  // the capture in clk_core holds for the next 16 cycles at least
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      doppler_register <= 32'd0;
    end else if (event_edge[0]) begin
      doppler_register <= doppler_capture;
    end
  end

  // window request: the held fields stay unchanged until the core has
  // answered, and neither reset touches them
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      window_req_tag <= 1'b0;
    end else if (window_issue) begin
      window_req_tag <= !window_req_tag;
    end
  end

  always_ff @(posedge aclk) begin
    if (window_issue) begin
      hold_write <= operation_write;
      if (operation_write) begin
        hold_select <= write_window_select;
        hold_addr <= write_address[9:2];
      end else begin
        hold_select <= read_window_select;
        hold_addr <= read_address[9:2];
      end
      hold_wdata <= write_data;
      hold_wmask <= write_strobe;
    end
  end

  brx_sync #(.WIDTH(1)) u_window_ack_sync (
    .clk(aclk),
    .rst_n(1'b1),
    .d(core_served_tag),
    .q(window_ack_tag)
  );

  // clk_core: configuration crossing
  brx_sync #(.WIDTH(1)) u_enable_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(ctrl_enable),
    .q(core_enable)
  );

  brx_sync #(.WIDTH(1)) u_select_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(select_narrowband),
    .q(core_select_narrowband)
  );

  // the shadows load only while the synchronized enable is low, and a
  // configuration write waits for a change of enable to reach the core
  always_ff @(posedge clk) begin
    if (!core_enable) begin
      threshold <= threshold_register;
      gap_chips <= gap_register;
      ratio <= ratio_register;
      lane_enable <= lane_enable_register[LANES-1:0];
      template_phase <= phase_register;
      burst_chips <= burst_chips_register;
      nominal_step <= step_register;
      initial_phase <= timing_phase_register;
      kp <= kp_register;
      ki <= ki_register;
    end
  end

  // clk_core: events become toggles; events are at least 16 cycles apart,
  // so each toggle settles in aclk before the next
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_toggle <= 4'd0;
    end else begin
      event_toggle <= event_toggle ^ {event_abort, event_false_alarm, event_overflow, event_burst_done};
    end
  end

  always_ff @(posedge clk) begin
    if (event_burst_done) begin
      doppler_capture <= last_doppler;
    end
  end

  // clk_core: window service
  brx_sync #(.WIDTH(1)) u_window_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(window_req_tag),
    .q(core_req_tag)
  );

  // rst_n abandons an access in service, since it also clears the memory's
  // pins. aresetn lets it complete and drops a request not yet issued, so no
  // access is performed twice or in part.
  assign core_window_pending = !core_busy && core_req_tag != core_served_tag;
  assign core_window_blocked = core_enable || running || !core_areset_n;
  assign core_window_answer = (core_window_pending && core_window_blocked) || (core_busy && win_ack);

  always_ff @(posedge clk) begin
    if (!core_sram_rst_n) begin
      win_req <= 1'b0;
      core_busy <= 1'b0;
    end else if (core_window_pending && !core_window_blocked) begin
      win_req <= 1'b1;
      core_busy <= 1'b1;
    end else begin
      win_req <= 1'b0;
      if (win_ack) begin
        core_busy <= 1'b0;
      end
    end
  end

  // a request that meets a running core is answered at once, with an error
  always_ff @(posedge clk) begin
    if (!core_sram_rst_n) begin
      core_served_tag <= 1'b0;
    end else if (core_window_answer) begin
      core_served_tag <= core_req_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (core_window_pending) begin
      core_refused <= core_window_blocked;
    end
    if (core_busy && win_ack) begin
      core_rdata <= win_rdata;
    end
  end

  assign win_select = hold_select;
  assign win_write = hold_write;
  assign win_addr = hold_addr;
  assign win_wdata = hold_wdata;
  assign win_wmask = hold_wmask;

endmodule
