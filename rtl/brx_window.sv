module brx_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  input  logic         shift,
  input  logic [3:0]   in_i,
  input  logic [3:0]   in_q,

  // tap c holds sample n - 4(63 - c): {q[3:0], i[3:0]} at bits [8c+7:8c]
  output logic [511:0] taps,
  output logic         taps_valid
);

  // stage k holds the sample accepted k shifts ago
  logic       window_clk;
  logic [7:0] stage [253];

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift || clear),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // a shift in the clear cycle keeps its sample as the only nonzero one
  always_ff @(posedge window_clk) begin
    stage[0] <= shift ? {in_q, in_i} : 8'h00;
    for (int k = 1; k < 253; k++) begin
      stage[k] <= clear ? 8'h00 : stage[k-1];
    end
  end

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      taps[8*c +: 8] = stage[4*(63-c)];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= shift;
    end
  end

endmodule
