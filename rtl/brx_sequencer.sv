module brx_sequencer #(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // configuration, static while enabled
  input  logic             enable,
  input  logic             select_narrowband,
  input  logic             active_narrowband,
  input  logic [15:0]      burst_chips,
  input  logic [3:0]       gap_chips,

  // run control
  output logic             running,
  output logic             lane_load,
  input  logic [LANES-1:0] lane_loaded,
  output logic             busy,

  // from acquisition
  input  logic             pair_valid,
  // the replay needs neither the lane nor the upper bits of n1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       pair_lane,
  input  logic [15:0]      pair_n1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             doppler_valid,
  input  logic [31:0]      doppler,

  // burst buffer
  input  logic             written,
  input  logic [10:0]      last_written,
  output logic             read_start,
  output logic [10:0]      read_start_addr,
  output logic             read_enable,
  output logic             read_stop,
  input  logic             overflow,

  // replay start for mixer and timing loop
  output logic             replay_start,
  output logic [31:0]      replay_doppler,

  // output queue
  input  logic             chip_valid,
  input  logic [9:0]       chip_i,
  input  logic [9:0]       chip_q,
  output logic             beat_push,
  output logic [9:0]       beat_i,
  output logic [9:0]       beat_q,
  output logic             beat_first,
  output logic             beat_last,
  output logic             beat_sync,
  output logic             beat_error,
  output logic [31:0]      beat_doppler,
  input  logic [4:0]       queue_free,

  // events for the registers
  output logic             event_burst_done,
  output logic             event_overflow,
  output logic             event_abort,
  output logic [31:0]      last_doppler
);

  // a read enabled in one cycle can first lower the free count 14 cycles
  // later (buffer 4, mixer 7, timing loop 1, beat register 1, queue 1), so
  // every enable of the last 13 cycles and the current one holds an entry
  localparam int FLIGHT = 13;

  // run control
  typedef enum logic [1:0] {
    STOPPED,
    LOADING,
    RUNNING
  } run_state_t;

  run_state_t run_state;
  logic       settled;
  logic [1:0] load_wait;
  logic       buffer_error;
  logic       stop;

  assign settled = enable && select_narrowband == active_narrowband;
  assign stop = running && (!settled || buffer_error);

  // the lanes clear their loaded flags within two cycles of the load pulse,
  // so the flags are read only after that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= STOPPED;
      running <= 1'b0;
      lane_load <= 1'b0;
      load_wait <= '0;
    end else begin
      lane_load <= 1'b0;
      case (run_state)
        STOPPED: begin
          if (settled) begin
            run_state <= LOADING;
            lane_load <= 1'b1;
            load_wait <= '0;
          end
        end
        LOADING: begin
          if (!settled)
            run_state <= STOPPED;
          else if (load_wait != 2'd3)
            load_wait <= load_wait + 2'd1;
          else if (&lane_loaded) begin
            run_state <= RUNNING;
            running <= 1'b1;
          end
        end
        default: begin
          if (stop) begin
            run_state <= STOPPED;
            running <= 1'b0;
          end
        end
      endcase
    end
  end

  // pair waiting for its doppler word
  logic        pair_waiting;
  logic [10:0] pair_start;
  logic        push;

  assign push = pair_waiting && doppler_valid && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_waiting <= 1'b0;
    else if (stop || !running)
      pair_waiting <= 1'b0;
    else if (pair_valid)
      pair_waiting <= 1'b1;
    else if (doppler_valid)
      pair_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pair_valid)
      pair_start <= pair_n1[10:0] - 11'd268;
  end

  // descriptor queue, entry 0 at the head
  logic [1:0]  queued;
  logic [10:0] queued_start [2];
  logic [31:0] queued_doppler [2];
  logic [1:0]  expired;
  logic [1:0]  expired_now;
  logic        pop;
  logic        dropped;

  for (genvar j = 0; j < 2; j++) begin : gen_age
    logic [10:0] age;

    assign age = last_written - queued_start[j];
    assign expired_now[j] = expired[j] || (written && age >= 11'd2040);
  end

  assign dropped = push && queued[1] && !pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      expired <= '0;
    end else if (stop) begin
      queued <= '0;
      expired <= '0;
    end else if (pop) begin
      queued <= {queued[1] && push, queued[1] || push};
      expired <= {1'b0, queued[1] && expired_now[1]};
    end else begin
      if (push && !queued[0])
        queued[0] <= 1'b1;
      else if (push)
        queued[1] <= 1'b1;
      expired <= queued & expired_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queued_start[0] <= queued[1] ? queued_start[1] : pair_start;
      queued_doppler[0] <= queued[1] ? queued_doppler[1] : doppler;
      queued_start[1] <= pair_start;
      queued_doppler[1] <= doppler;
    end else if (push && !queued[0]) begin
      queued_start[0] <= pair_start;
      queued_doppler[0] <= doppler;
    end else if (push && !queued[1]) begin
      queued_start[1] <= pair_start;
      queued_doppler[1] <= doppler;
    end
  end

  // replay
  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    CLOSING
  } replay_state_t;

  replay_state_t replay_state;
  logic          ready;
  logic          launch;
  logic          expire;
  logic          collect;
  logic          finish;
  logic          room;
  logic [15:0]   chip_count;
  logic [15:0]   last_chip;
  logic [FLIGHT-1:0] flight;
  logic [4:0]    in_flight;

  assign room = queue_free > 5'(beat_push);
  assign ready = replay_state == IDLE && running && !stop && !beat_push && queued[0];
  assign expire = ready && expired_now[0] && room;
  assign launch = ready && !expired_now[0];
  assign pop = expire || launch;
  assign collect = replay_state == ACTIVE && !replay_start && chip_valid && !overflow && !stop;
  assign finish = collect && chip_count == last_chip;
  assign buffer_error = replay_state == ACTIVE && overflow;

  always_comb begin
    in_flight = 5'(read_enable);
    for (int j = 0; j < FLIGHT; j++)
      in_flight = in_flight + 5'(flight[j]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_state <= IDLE;
      replay_start <= 1'b0;
      read_start <= 1'b0;
      read_stop <= 1'b0;
      read_enable <= 1'b0;
      flight <= '0;
    end else begin
      replay_start <= launch;
      read_start <= launch;
      read_stop <= 1'b0;
      flight <= launch ? '0 : {flight[FLIGHT-2:0], read_enable};
      read_enable <= replay_state == ACTIVE && !finish && !stop && !overflow && queue_free > in_flight;
      case (replay_state)
        IDLE: begin
          if (launch)
            replay_state <= ACTIVE;
        end
        ACTIVE: begin
          if (overflow || stop) begin
            replay_state <= CLOSING;
            read_stop <= 1'b1;
          end else if (finish) begin
            replay_state <= IDLE;
            read_stop <= 1'b1;
          end
        end
        default: begin
          if (room)
            replay_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_start_addr <= queued_start[0];
      replay_doppler <= queued_doppler[0];
      last_chip <= (burst_chips == 16'd0) ? 16'd0 : burst_chips - 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chip_count <= '0;
    else if (launch)
      chip_count <= '0;
    else if (collect)
      chip_count <= chip_count + 16'd1;
  end

  // burst flags, with the sync segments four chips into the burst
  logic sync_segment;

  assign sync_segment = (chip_count >= 16'd4 && chip_count < 16'd68) || (chip_count >= 16'd68 + 16'(gap_chips) && chip_count < 16'd132 + 16'(gap_chips));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_push <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_sync <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_push <= collect || expire || (replay_state == CLOSING && room);
      if (collect) begin
        beat_first <= chip_count == 16'd0;
        beat_last <= finish;
        beat_sync <= sync_segment;
        beat_error <= 1'b0;
      end else begin
        beat_first <= expire || chip_count == 16'd0;
        beat_last <= 1'b1;
        beat_sync <= 1'b0;
        beat_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (collect) begin
      beat_i <= chip_i;
      beat_q <= chip_q;
    end else begin
      beat_i <= '0;
      beat_q <= '0;
    end
    beat_doppler <= expire ? queued_doppler[0] : replay_doppler;
  end

  // events
  // Overflow events leave at most one in 16 cycles, because the registers count them through
  // a toggle synchronized into aclk, which must settle between two flips.
  logic [3:0] overflow_backlog;
  logic [4:0] overflow_total;
  logic [3:0] overflow_spacing;
  logic       overflow_release;

  assign overflow_total = 5'(overflow_backlog) + 5'(dropped) + 5'(expire) + 5'(buffer_error);
  assign overflow_release = overflow_total != 5'd0 && overflow_spacing == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_backlog <= '0;
      overflow_spacing <= '0;
      event_overflow <= 1'b0;
      event_burst_done <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      event_overflow <= overflow_release;
      if (overflow_release) begin
        overflow_backlog <= (overflow_total > 5'd16) ? 4'd15 : 4'(overflow_total - 5'd1);
        overflow_spacing <= 4'd15;
      end else begin
        overflow_backlog <= (overflow_total > 5'd15) ? 4'd15 : 4'(overflow_total);
        overflow_spacing <= overflow_spacing - 4'(overflow_spacing != 4'd0);
      end
      event_burst_done <= finish;
      event_abort <= replay_state == ACTIVE && !overflow && stop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_doppler <= '0;
    else if (finish)
      last_doppler <= replay_doppler;
  end

  assign busy = pair_waiting || queued[0] || replay_state != IDLE;

endmodule
