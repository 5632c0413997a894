module brx_timing_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] nominal_step,
  input  logic [23:0] initial_phase,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,

  // one step per sample
  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  output logic        chip_valid,
  output logic [9:0]  chip_i,
  output logic [9:0]  chip_q
);

  logic step;

  assign step = in_valid;

  function automatic logic signed [9:0] sat10(input logic signed [11:0] value);
    if (value > 12'sd511)
      return 10'sd511;
    else if (value < -12'sd512)
      return -10'sd512;
    else
      return value[9:0];
  endfunction

  function automatic logic signed [20:0] sat21(input logic signed [22:0] value);
    if (value > 23'sd1048575)
      return 21'sd1048575;
    else if (value < -23'sd1048576)
      return -21'sd1048576;
    else
      return value[20:0];
  endfunction

  function automatic logic signed [21:0] sat22(input logic signed [36:0] value);
    if (value > 37'sd2097151)
      return 22'sd2097151;
    else if (value < -37'sd2097152)
      return -22'sd2097152;
    else
      return value[21:0];
  endfunction

  function automatic logic signed [29:0] sat30(input logic signed [36:0] value);
    if (value > 37'sd536870911)
      return 30'sd536870911;
    else if (value < -37'sd536870912)
      return -30'sd536870912;
    else
      return value[29:0];
  endfunction

  // radix-4 booth row at bit 2k, width bits wide
  // the sign bit is inverted instead of extended and booth_bias makes up for
  // it, so the rows add without sign extension.
  function automatic logic [31:0] booth_row(input logic signed [18:0] value, input logic [2:0] bits, input logic negate, input int width, input int k);
    logic        negative;
    logic [31:0] multiple;
    negative = (bits[2] && !(bits[1] && bits[0])) ^ negate;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: multiple = 32'(value);
      3'b011, 3'b100: multiple = 32'(value) <<< 1;
      default: multiple = '0;
    endcase
    multiple = (multiple ^ {32{negative}}) & ((32'd1 << width) - 32'd1);
    multiple[width-1] = ~multiple[width-1];
    return (multiple << (2 * k)) + (32'(negative) << (2 * k));
  endfunction

  function automatic logic [31:0] booth_bias(input int width, input int rows);
    logic [31:0] bias;
    bias = '0;
    for (int k = 0; k < rows; k++)
      bias = bias - (32'd1 << (width - 1 + 2 * k));
    return bias;
  endfunction

  // horner step (addend + value mu) >>> 8, mu unsigned
  function automatic logic signed [17:0] horner(input logic [26:0] addend, input logic signed [17:0] value, input logic [7:0] mu, input int width);
    logic [10:0] digits;
    logic [26:0] rows [5];
    logic [26:0] sum;
    digits = {2'b00, mu, 1'b0};
    for (int k = 0; k < 5; k++)
      rows[k] = 27'(booth_row(19'(value), digits[2*k +: 3], 1'b0, width, k));
    sum = addend + rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + 27'(booth_bias(width, 5));
    return 18'($signed(sum) >>> 8);
  endfunction

  // addend plus or minus x y, the booth bias left to the addend
  function automatic logic [20:0] product10(input logic [20:0] addend, input logic signed [9:0] x, input logic signed [9:0] y, input logic negate);
    logic [10:0] digits;
    logic [20:0] rows [5];
    digits = {y, 1'b0};
    for (int k = 0; k < 5; k++)
      rows[k] = 21'(booth_row(19'(x), digits[2*k +: 3], negate, 11, k));
    return addend + rows[0] + rows[1] + rows[2] + rows[3] + rows[4];
  endfunction

  // timing nco
  logic [23:0] phase;
  logic [23:0] step_size;
  logic [24:0] difference;
  logic        strobe;
  logic        take;
  logic [7:0]  mu;

  assign difference = {1'b0, phase} - {1'b0, step_size};
  assign strobe = difference[24];
  assign mu = (phase[23:22] != 2'b00) ? 8'd255 : phase[21:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else if (start)
      phase <= initial_phase;
    else if (step)
      phase <= difference[23:0];
  end

  // strobe schedule
  // taken[j] marks the j-th step after a taken strobe. its early, on-time and
  // late values enter the taps in steps 2, 3 and 4, the chip leaves in step
  // 9, and the step size it gives is written in step 19, in force from 20.
  // the three values share the interpolator and the detector, so a strobe
  // less than three steps after a taken one is dropped: the nco wraps as
  // usual, but the strobe gives no chip and no update. only a step size above
  // a third of a turn does that, which 2^22 with v within 2^20 never reaches.
  logic [19:1] taken;

  assign take = strobe && !taken[1] && !taken[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      taken <= '0;
    else if (start)
      taken <= '0;
    else if (step)
      taken <= {taken[18:1], take};
  end

  // mu of the taken strobe, held until its early value enters
  logic [7:0] mu_strobe;

  always_ff @(posedge clk) begin
    if (step && take)
      mu_strobe <= mu;
  end

  // interpolator, one datapath each for i and q
  logic signed [9:0] interpolated [2];

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [13:0] sample;

    assign sample = (part == 0) ? $signed(in_i) : $signed(in_q);

    // sample history and its differences
    // with (a, b, c, d) the samples of the value entering the taps, older is
    // a - b, middle b - c, newer c - d and bend older - middle. a step later
    // the same value's differences have moved on by one place.
    logic signed [13:0] history [3];
    logic signed [14:0] newer;
    logic signed [14:0] middle;
    logic signed [14:0] older;
    logic signed [14:0] oldest;
    logic signed [15:0] curve;
    logic signed [15:0] bend;

    assign newer = 15'(history[1]) - 15'(history[0]);
    assign curve = 16'(middle) - 16'(newer);

    always_ff @(posedge clk) begin
      if (start) begin
        for (int j = 0; j < 3; j++)
          history[j] <= '0;
        middle <= '0;
        older <= '0;
        oldest <= '0;
        bend <= '0;
      end else if (step) begin
        history[0] <= sample;
        history[1] <= history[0];
        history[2] <= history[1];
        middle <= newer;
        older <= middle;
        oldest <= older;
        bend <= curve;
      end
    end

    // farrow taps, tap1 a step later from the moved differences
    logic signed [16:0] tap3;
    logic signed [17:0] tap2;
    logic signed [17:0] tap1;

    always_ff @(posedge clk) begin
      if (step) begin
        tap3 <= 17'(curve) - 17'(bend);
        tap2 <= 18'(bend) + (18'(bend) <<< 1);
        tap1 <= -18'(bend) - (18'(older) <<< 2) - (18'(oldest) <<< 1);
      end
    end

    // b for the last sum
    logic signed [13:0] centre [4];

    always_ff @(posedge clk) begin
      if (step) begin
        centre[0] <= history[2];
        for (int j = 1; j < 4; j++)
          centre[j] <= centre[j-1];
      end
    end

    // mu per multiplier, taken with the early value and held for the
    // on-time and late values
    logic [7:0] mu1;
    logic [7:0] mu2;
    logic [7:0] mu3;

    always_ff @(posedge clk) begin
      if (step && taken[2])
        mu1 <= mu_strobe;
      if (step && taken[3])
        mu2 <= mu1;
      if (step && taken[4])
        mu3 <= mu2;
    end

    // horner steps
    logic signed [17:0] u2;
    logic signed [17:0] u1;
    logic signed [17:0] u0;

    always_ff @(posedge clk) begin
      if (step) begin
        u2 <= horner(27'(tap2) << 8, 18'(tap3), mu1, 18);
        u1 <= horner(27'(tap1) << 8, u2, mu2, 19);
        u0 <= horner('0, u1, mu3, 19);
      end
    end

    // 1/6 scaling (times 10923), b and rounding to 10 bits in one sum
    // the 14-bit saturation ahead of the rounding never changes the 10-bit
    // result, so it is left out.
    logic signed [31:0] wide;
    logic signed [31:0] total;
    logic signed [11:0] scaled;
    logic signed [9:0]  rounded;

    assign wide = 32'(u0);
    assign total = (wide <<< 13) + (wide <<< 11) + (wide <<< 9) + (wide <<< 7) + (wide <<< 5) + (wide <<< 3) + (wide <<< 1) + wide + (32'(centre[3]) <<< 16) + (32'sd1 <<< 19) + (32'sd1 <<< 15);

    // the rounded value waits a step so that the late value reaches the
    // output register in step 10, nine steps ahead of the step size
    always_ff @(posedge clk) begin
      if (step) begin
        scaled <= 12'(total >>> 20);
        rounded <= sat10(scaled);
        interpolated[part] <= rounded;
      end
    end
  end

  // soft chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chip_valid <= 1'b0;
    else
      chip_valid <= step && taken[9] && !start;
  end

  assign chip_i = interpolated[0];
  assign chip_q = interpolated[1];

  // detector history
  // early and late values of the last two strobes: the oldest is the one of
  // the same kind two strobes back, and reads as zero until four have passed.
  logic              shift_earlier;
  logic signed [9:0] earlier_i [4];
  logic signed [9:0] earlier_q [4];
  logic [3:0]        earlier_valid;
  logic signed [9:0] past_i;
  logic signed [9:0] past_q;

  assign shift_earlier = taken[9] || taken[11];
  assign past_i = earlier_valid[3] ? earlier_i[3] : '0;
  assign past_q = earlier_valid[3] ? earlier_q[3] : '0;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < 4; j++) begin
        earlier_i[j] <= '0;
        earlier_q[j] <= '0;
      end
    end else if (step && shift_earlier) begin
      earlier_i[0] <= interpolated[0];
      earlier_q[0] <= interpolated[1];
      for (int j = 1; j < 4; j++) begin
        earlier_i[j] <= earlier_i[j-1];
        earlier_q[j] <= earlier_q[j-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      earlier_valid <= '0;
    else if (start)
      earlier_valid <= '0;
    else if (step && shift_earlier)
      earlier_valid <= {earlier_valid[2:0], 1'b1};
  end

  // conjugate product, early value in step 9 and late value in step 11
  // each part is two products, with the rounding and the booth bias folded
  // into the second.
  localparam logic [20:0] PRODUCT_OFFSET = 21'(2 * booth_bias(11, 5) + 256);

  logic [20:0] real_first;
  logic [20:0] real_second;
  logic [20:0] imag_first;
  logic [20:0] imag_second;

  always_ff @(posedge clk) begin
    if (step) begin
      real_first <= product10('0, interpolated[0], past_i, 1'b0);
      real_second <= product10(PRODUCT_OFFSET, interpolated[1], past_q, 1'b0);
      imag_first <= product10('0, interpolated[1], past_i, 1'b0);
      imag_second <= product10(PRODUCT_OFFSET, interpolated[0], past_q, 1'b1);
    end
  end

  // products of 10-bit values stay within 2^19, so the scaled values stay
  // within 1,024 and the 12-bit saturation never acts
  logic [20:0]        product_re;
  logic [20:0]        product_im;
  logic signed [11:0] scaled_re;
  logic signed [11:0] scaled_im;
  logic signed [11:0] plus;
  logic signed [11:0] minus;

  assign product_re = real_first + real_second;
  assign product_im = imag_first + imag_second;
  assign scaled_re = 12'(product_re >> 9);
  assign scaled_im = 12'(product_im >> 9);

  always_ff @(posedge clk) begin
    if (step) begin
      plus <= scaled_re + scaled_im;
      minus <= scaled_re - scaled_im;
    end
  end

  // cost re^2 - im^2 as (re + im)(re - im)
  // booth rows 0 to 2 and 3 to 5 are summed in one step and added in the
  // next, where the late cost also takes away the early one.
  localparam logic [21:0] COST_BIAS = 22'(booth_bias(13, 6));

  logic [12:0]        minus_digits;
  logic [21:0]        cost_rows [6];
  logic [18:0]        partial_low;
  logic [21:0]        partial_high;
  logic [21:0]        cost_now;
  logic signed [21:0] cost_early;
  logic signed [21:0] error;

  assign minus_digits = {minus, 1'b0};

  for (genvar k = 0; k < 6; k++) begin : gen_cost_row
    assign cost_rows[k] = 22'(booth_row(19'(plus), minus_digits[2*k +: 3], 1'b0, 13, k));
  end

  assign cost_now = 22'(partial_low) + partial_high;

  always_ff @(posedge clk) begin
    if (step) begin
      partial_low <= 19'(cost_rows[0] + cost_rows[1] + cost_rows[2]);
      partial_high <= cost_rows[3] + cost_rows[4] + cost_rows[5] + COST_BIAS;
    end
    if (step && taken[12])
      cost_early <= cost_now;
    if (step && taken[14])
      error <= cost_now - cost_early;
  end

  // loop filter, the integrator with eight fractional bits
  // one shifter serves both gains, KP in step 15 and KI in step 16.
  logic [3:0]         shift;
  logic signed [36:0] shifted;
  logic signed [21:0] proportional;
  logic signed [29:0] integral;
  logic signed [20:0] control;

  assign shift = taken[15] ? kp : ki;
  assign shifted = 37'(error) <<< shift;

  always_ff @(posedge clk) begin
    if (step && taken[15])
      proportional <= sat22(shifted);
    if (step && taken[17])
      control <= sat21(23'(proportional) + 23'(integral >>> 8));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      integral <= '0;
    else if (start)
      integral <= '0;
    else if (step && taken[16])
      integral <= sat30(37'(integral) + 37'(sat30(shifted)));
  end

  // step size, limited to 1 .. 2^24 - 1 so that the phase stays a 24-bit
  // fraction and the nco keeps strobing whatever TIMING_STEP and the gains
  logic signed [25:0] step_next;
  logic               step_zero;

  assign step_next = $signed({2'b00, nominal_step}) - 26'(control);
  assign step_zero = nominal_step == 24'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_size <= 24'd1;
    else if (start)
      step_size <= {nominal_step[23:1], nominal_step[0] || step_zero};
    else if (step && taken[19]) begin
      if (step_next < 26'sd1)
        step_size <= 24'd1;
      else if (step_next[25:24] != 2'b00)
        step_size <= '1;
      else
        step_size <= step_next[23:0];
    end
  end

endmodule
