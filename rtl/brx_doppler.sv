module brx_doppler (
  input  logic        clk,
  input  logic        rst_n,

  // a new start abandons the estimate in progress
  input  logic        start,
  input  logic [10:0] c1_re,
  input  logic [10:0] c1_im,
  input  logic [10:0] c2_re,
  input  logic [10:0] c2_im,
  input  logic [8:0]  spacing,

  // high while doppler holds the estimate of the latest start
  output logic        doppler_valid,
  output logic [31:0] doppler
);

  // count 4 to 14 product steps, 15 pre-rotation, 16 to 31 cordic
  // iterations, so count[3:0] is the iteration, 32 to 48 scaling steps
  logic       active;
  logic [5:0] count;
  logic       product_step;
  logic       product_last;
  logic       pre_rotation;
  logic       iterating;
  logic [3:0] iteration;
  logic       scaling_step;
  logic       scaling_round;
  logic       scaling_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      doppler_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      count <= 6'd4;
      doppler_valid <= 1'b0;
    end else if (active) begin
      count <= count + 6'd1;
      if (scaling_last) begin
        active <= 1'b0;
        doppler_valid <= 1'b1;
      end
    end
  end

  assign product_step = active && count <= 6'd14;
  assign product_last = count == 6'd14;
  assign pre_rotation = active && count == 6'd15;
  assign iterating = active && count[5:4] == 2'b01;
  assign iteration = count[3:0];
  assign scaling_step = active && count[5];
  assign scaling_round = count == 6'd47;
  assign scaling_last = count == 6'd48;

  // operands, with c1 and the reciprocal used one bit per step from the lowest
  logic [10:0] c2_re_held;
  logic [10:0] c2_im_held;
  logic [10:0] c1_re_bits;
  logic [10:0] c1_im_bits;
  logic [16:0] reciprocal;
  logic [16:0] reciprocal_bits;

  // round(2^24 / s), computed offline
  always_comb begin
    case (spacing)
      9'd248: reciprocal = 17'd67650;
      9'd249: reciprocal = 17'd67378;
      9'd250: reciprocal = 17'd67109;
      9'd251: reciprocal = 17'd66841;
      9'd252: reciprocal = 17'd66576;
      9'd253: reciprocal = 17'd66313;
      9'd254: reciprocal = 17'd66052;
      9'd255: reciprocal = 17'd65793;
      9'd256: reciprocal = 17'd65536;
      9'd257: reciprocal = 17'd65281;
      9'd258: reciprocal = 17'd65028;
      9'd259: reciprocal = 17'd64777;
      9'd260: reciprocal = 17'd64528;
      9'd261: reciprocal = 17'd64281;
      9'd262: reciprocal = 17'd64035;
      9'd263: reciprocal = 17'd63792;
      9'd264: reciprocal = 17'd63550;
      9'd265: reciprocal = 17'd63310;
      9'd266: reciprocal = 17'd63072;
      9'd267: reciprocal = 17'd62836;
      9'd268: reciprocal = 17'd62602;
      9'd269: reciprocal = 17'd62369;
      9'd270: reciprocal = 17'd62138;
      9'd271: reciprocal = 17'd61909;
      9'd272: reciprocal = 17'd61681;
      9'd273: reciprocal = 17'd61455;
      9'd274: reciprocal = 17'd61231;
      9'd275: reciprocal = 17'd61008;
      9'd276: reciprocal = 17'd60787;
      9'd277: reciprocal = 17'd60568;
      9'd278: reciprocal = 17'd60350;
      9'd279: reciprocal = 17'd60133;
      9'd280: reciprocal = 17'd59919;
      9'd281: reciprocal = 17'd59705;
      9'd282: reciprocal = 17'd59494;
      9'd283: reciprocal = 17'd59283;
      9'd284: reciprocal = 17'd59075;
      9'd285: reciprocal = 17'd58867;
      9'd286: reciprocal = 17'd58662;
      9'd287: reciprocal = 17'd58457;
      9'd288: reciprocal = 17'd58254;
      9'd289: reciprocal = 17'd58053;
      9'd290: reciprocal = 17'd57852;
      9'd291: reciprocal = 17'd57654;
      9'd292: reciprocal = 17'd57456;
      9'd293: reciprocal = 17'd57260;
      9'd294: reciprocal = 17'd57065;
      9'd295: reciprocal = 17'd56872;
      9'd296: reciprocal = 17'd56680;
      9'd297: reciprocal = 17'd56489;
      9'd298: reciprocal = 17'd56299;
      9'd299: reciprocal = 17'd56111;
      9'd300: reciprocal = 17'd55924;
      9'd301: reciprocal = 17'd55738;
      9'd302: reciprocal = 17'd55554;
      9'd303: reciprocal = 17'd55370;
      9'd304: reciprocal = 17'd55188;
      9'd305: reciprocal = 17'd55007;
      9'd306: reciprocal = 17'd54828;
      9'd307: reciprocal = 17'd54649;
      9'd308: reciprocal = 17'd54471;
      9'd309: reciprocal = 17'd54295;
      9'd310: reciprocal = 17'd54120;
      9'd311: reciprocal = 17'd53946;
      9'd312: reciprocal = 17'd53773;
      9'd313: reciprocal = 17'd53601;
      9'd314: reciprocal = 17'd53431;
      9'd315: reciprocal = 17'd53261;
      9'd316: reciprocal = 17'd53092;
      9'd317: reciprocal = 17'd52925;
      9'd318: reciprocal = 17'd52759;
      9'd319: reciprocal = 17'd52593;
      9'd320: reciprocal = 17'd52429;
      9'd321: reciprocal = 17'd52265;
      9'd322: reciprocal = 17'd52103;
      9'd323: reciprocal = 17'd51942;
      9'd324: reciprocal = 17'd51782;
      default: reciprocal = 17'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      c2_re_held <= c2_re;
      c2_im_held <= c2_im;
      c1_re_bits <= c1_re;
      c1_im_bits <= c1_im;
      reciprocal_bits <= reciprocal;
    end else begin
      if (product_step) begin
        c1_re_bits <= {1'b0, c1_re_bits[10:1]};
        c1_im_bits <= {1'b0, c1_im_bits[10:1]};
      end
      if (scaling_step) begin
        reciprocal_bits <= {1'b0, reciprocal_bits[16:1]};
      end
    end
  end

  // z = c2 conj(c1) by shift and add, the sign bit of c1 weighing -2^10
  logic signed [12:0] re_term;
  logic signed [12:0] im_term;
  logic signed [12:0] re_partial;
  logic signed [12:0] im_partial;
  logic signed [12:0] re_sum;
  logic signed [12:0] im_sum;
  logic        [10:0] re_low;
  logic        [10:0] im_low;
  logic               c1_re_bit;
  logic               c1_im_bit;

  assign c1_re_bit = c1_re_bits[0];
  assign c1_im_bit = c1_im_bits[0];

  always_comb begin
    re_term = '0;
    im_term = '0;
    if (c1_re_bit) begin
      re_term = re_term + 13'($signed(c2_re_held));
      im_term = im_term + 13'($signed(c2_im_held));
    end
    if (c1_im_bit) begin
      re_term = re_term + 13'($signed(c2_im_held));
      im_term = im_term - 13'($signed(c2_re_held));
    end
    re_sum = product_last ? re_partial - re_term : re_partial + re_term;
    im_sum = product_last ? im_partial - im_term : im_partial + im_term;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      re_partial <= '0;
      im_partial <= '0;
    end else if (product_step) begin
      re_partial <= re_sum >>> 1;
      im_partial <= im_sum >>> 1;
      re_low <= {re_sum[0], re_low[10:1]};
      im_low <= {im_sum[0], im_low[10:1]};
    end
  end

  // z modulo 2^22
  logic [21:0] z_re;
  logic [21:0] z_im;

  assign z_re = {re_partial[10:0], re_low};
  assign z_im = {im_partial[10:0], im_low};

  // cordic in vectoring mode, angle in units of 2^-24 turn
  logic signed [24:0] x;
  logic signed [24:0] y;
  logic        [23:0] z;
  logic signed [24:0] x_shifted;
  logic signed [24:0] y_shifted;
  logic        [3:0]  next_iteration;
  logic        [23:0] atan_next;
  logic        [23:0] atan_step;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign next_iteration = iteration + 4'd1;

  // round(2^24 atan(2^-i) / (2 pi)), half away from zero, read a cycle ahead
  always_comb begin
    case (next_iteration)
      4'd0: atan_next = 24'd2097152;
      4'd1: atan_next = 24'd1238021;
      4'd2: atan_next = 24'd654136;
      4'd3: atan_next = 24'd332050;
      4'd4: atan_next = 24'd166669;
      4'd5: atan_next = 24'd83416;
      4'd6: atan_next = 24'd41718;
      4'd7: atan_next = 24'd20860;
      4'd8: atan_next = 24'd10430;
      4'd9: atan_next = 24'd5215;
      4'd10: atan_next = 24'd2608;
      4'd11: atan_next = 24'd1304;
      4'd12: atan_next = 24'd652;
      4'd13: atan_next = 24'd326;
      4'd14: atan_next = 24'd163;
      4'd15: atan_next = 24'd81;
    endcase
  end

  always_ff @(posedge clk) begin
    atan_step <= atan_next;
  end

  // quadrant pre-rotation, then one iteration per cycle
  always_ff @(posedge clk) begin
    if (pre_rotation) begin
      if (z_re[21]) begin
        x <= -{{3{z_re[21]}}, z_re};
        y <= -{{3{z_im[21]}}, z_im};
        z <= 24'h800000;
      end else begin
        x <= {{3{z_re[21]}}, z_re};
        y <= {{3{z_im[21]}}, z_im};
        z <= 24'h000000;
      end
    end else if (iterating) begin
      if (!y[24]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + atan_step;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - atan_step;
      end
    end
  end

  // scaling by shift and add: sixteen halving steps, the rounding 2^15 as the
  // carry of the last of them, then the top reciprocal bit at full weight
  logic signed [24:0] angle;
  logic signed [24:0] scale_partial;
  logic signed [24:0] scale_sum;

  assign angle = {z[23], z};
  assign scale_sum = scale_partial + (reciprocal_bits[0] ? angle : 25'sd0) + (scaling_round ? 25'sd1 : 25'sd0);

  always_ff @(posedge clk) begin
    if (start) begin
      scale_partial <= '0;
    end else if (scaling_step) begin
      scale_partial <= scale_sum >>> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (scaling_step && scaling_last) begin
      doppler <= {{7{scale_sum[24]}}, scale_sum};
    end
  end

endmodule
