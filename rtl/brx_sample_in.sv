module brx_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        hold_request,

  input  logic [11:0] ddc_i,
  input  logic [11:0] ddc_q,
  input  logic        ddc_valid,
  output logic        ddc_gain_hold,

  // accepted sample, full resolution and rounded
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [3:0]  round_i,
  output logic [3:0]  round_q
);

  // pin registers, nothing decoded ahead of them
  logic [11:0] pin_i;
  logic [11:0] pin_q;
  logic        pin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ddc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_i <= ddc_i;
    pin_q <= ddc_q;
  end

  // rounding to 4 bits from bits 11:7, +8 and -8 saturate to +7 and -7
  function automatic logic [3:0] round_to_4(input logic [4:0] top);
    logic [4:0] rounded;
    rounded = {top[4], top[4:1]} + {4'b0000, top[0]};
    if (rounded == 5'b01000) begin
      return 4'b0111;
    end
    if (rounded == 5'b11000) begin
      return 4'b1001;
    end
    return rounded[3:0];
  endfunction

  // accepted sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      ddc_gain_hold <= 1'b0;
    end else begin
      sample_valid <= pin_valid && running;
      ddc_gain_hold <= hold_request;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= pin_i;
    sample_q <= pin_q;
    round_i <= round_to_4(pin_i[11:7]);
    round_q <= round_to_4(pin_q[11:7]);
  end

endmodule
