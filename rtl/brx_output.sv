module brx_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_push,
  input  logic [9:0]  beat_i,
  input  logic [9:0]  beat_q,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_sync,
  input  logic        beat_error,
  input  logic [31:0] beat_doppler,
  output logic [4:0]  queue_free,

  output logic [9:0]  rx_i,
  output logic [9:0]  rx_q,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic        rx_first,
  output logic        rx_last,
  output logic        rx_sync,
  output logic        rx_error,
  output logic [31:0] rx_doppler
);

  // each entry holds its burst's doppler word, so that every burst the queue
  // and the port register can hold (up to 17 one-beat bursts) leaves with its own
  localparam int DEPTH = 16;

  typedef struct packed {
    logic [9:0] i;
    logic [9:0] q;
    logic       first;
    logic       last;
    logic       sync;
    logic       error;
    logic [31:0] doppler;
  } beat_t;

  beat_t       entries [DEPTH];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  count;

  beat_t incoming;
  beat_t head;
  logic  load;
  logic  bypass;
  logic  store;
  logic  take;

  assign incoming = {beat_i, beat_q, beat_first, beat_last, beat_sync, beat_error, beat_doppler};
  assign head = entries[read_index];
  assign load = !rx_valid || rx_ready;
  assign take = load && count != 5'd0;
  assign bypass = load && count == 5'd0 && beat_push;
  assign store = beat_push && !bypass;

  // queue
  always_ff @(posedge clk) begin
    if (store)
      entries[write_index] <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      queue_free <= 5'(DEPTH);
    end else begin
      if (store)
        write_index <= write_index + 4'd1;
      if (take)
        read_index <= read_index + 4'd1;
      if (store && !take) begin
        count <= count + 5'd1;
        queue_free <= queue_free - 5'd1;
      end else if (take && !store) begin
        count <= count - 5'd1;
        queue_free <= queue_free + 5'd1;
      end
    end
  end

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_sync <= 1'b0;
      rx_error <= 1'b0;
    end else if (load) begin
      rx_valid <= take || bypass;
      if (take) begin
        rx_first <= head.first;
        rx_last <= head.last;
        rx_sync <= head.sync;
        rx_error <= head.error;
      end else if (bypass) begin
        rx_first <= beat_first;
        rx_last <= beat_last;
        rx_sync <= beat_sync;
        rx_error <= beat_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      rx_i <= head.i;
      rx_q <= head.q;
      rx_doppler <= head.doppler;
    end else if (bypass) begin
      rx_i <= beat_i;
      rx_q <= beat_q;
      rx_doppler <= beat_doppler;
    end
  end

endmodule
