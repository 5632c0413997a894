module brx_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_rst_n,
  input  logic         scan_en,

  // sign reference load at run start
  input  logic         load,
  input  logic [1:0]   phase,
  output logic         loaded,

  input  logic [511:0] taps,
  input  logic         taps_valid,

  output logic         result_valid,
  output logic [20:0]  magnitude,
  output logic [10:0]  corr_re,
  output logic [10:0]  corr_im,

  // memory window, only while the core is idle
  input  logic         win_req,
  input  logic         win_write,
  input  logic [7:0]   win_addr,
  input  logic [31:0]  win_wdata,
  input  logic [3:0]   win_wmask,
  output logic         win_ack,
  output logic [31:0]  win_rdata
);

  // load sequence
  logic       loading;
  logic       issuing;
  logic [5:0] issue_chip;
  logic [1:0] load_phase;
  logic [5:0] capture_count;
  logic       capture;

  // access tags: on the pins, issued at the macro, data returned
  logic       load_on_pins;
  logic       load_issued;
  logic       load_returned;
  logic       window_on_pins;
  logic       window_issued;
  logic       window_returned;
  logic       window_accept;
  logic       window_pending;

  // template sram port
  logic        sram_select;
  logic        sram_write;
  logic [3:0]  sram_mask;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  // sign reference, bit c set for a negative sign
  logic        sign_clk;
  logic [63:0] sign_a;
  logic [63:0] sign_b;
  logic [7:0]  negative_re;
  logic [7:0]  negative_im;

  // a window access waits for the load, and one access is in flight at a time
  assign window_accept = (win_req || window_pending) && !load && !loading && !window_on_pins && !window_issued && !window_returned;

  // the request is a single pulse, so hold it while a load runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
    end else if (window_accept) begin
      window_pending <= 1'b0;
    end else if (win_req) begin
      window_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      issuing <= 1'b0;
      issue_chip <= '0;
      load_phase <= '0;
      capture_count <= '0;
      loaded <= 1'b0;
    end else if (load) begin
      loading <= 1'b1;
      issuing <= 1'b1;
      issue_chip <= '0;
      load_phase <= phase;
      capture_count <= '0;
      loaded <= 1'b0;
    end else begin
      if (issuing) begin
        issue_chip <= issue_chip + 6'd1;
      end
      if (issuing && issue_chip == 6'd63) begin
        issuing <= 1'b0;
      end
      if (capture) begin
        capture_count <= capture_count + 6'd1;
      end
      if (capture && capture_count == 6'd63) begin
        loading <= 1'b0;
        loaded <= 1'b1;
      end
    end
  end

  // a new load drops the reads of the one before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_on_pins <= 1'b0;
      load_issued <= 1'b0;
      load_returned <= 1'b0;
      window_on_pins <= 1'b0;
      window_issued <= 1'b0;
      window_returned <= 1'b0;
    end else begin
      load_on_pins <= issuing && !load;
      load_issued <= load_on_pins && !load;
      load_returned <= load_issued && !load;
      window_on_pins <= window_accept;
      window_issued <= window_on_pins;
      window_returned <= window_issued;
    end
  end

  assign capture = load_returned && !load;
  assign win_ack = window_returned;
  assign win_rdata = sram_rdata;

  // sram pins
  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      sram_select <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_select <= issuing || window_accept;
      sram_write <= window_accept && win_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= issuing ? {issue_chip, load_phase} : win_addr;
    sram_wdata <= win_wdata;
    sram_mask <= win_wmask;
  end

  brx_sram_256x32 u_template (
    .clk    (clk),
    .select (sram_select),
    .write  (sram_write),
    .mask   (sram_mask),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // sign capture, chip 0 first
  brx_clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    sign_a <= {sram_rdata[15], sign_a[63:1]};
    sign_b <= {sram_rdata[31], sign_b[63:1]};
  end

  // the products are kept in ones' complement, so each negation leaves a +1
  // that is counted here and added once at the end of the tree
  always_ff @(posedge clk) begin
    if (load) begin
      negative_re <= '0;
      negative_im <= '0;
    end else if (capture) begin
      negative_re <= negative_re + 8'(sram_rdata[15]) + 8'(sram_rdata[31]);
      negative_im <= negative_im + 8'(sram_rdata[15]) + 8'(!sram_rdata[31]);
    end
  end

  // tap products
  logic [3:0] product_re_a [64];
  logic [3:0] product_re_b [64];
  logic [3:0] product_im_a [64];
  logic [3:0] product_im_b [64];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      product_re_a[c] <= taps[8*c +: 4] ^ {4{sign_a[c]}};
      product_re_b[c] <= taps[8*c+4 +: 4] ^ {4{sign_b[c]}};
      product_im_a[c] <= taps[8*c+4 +: 4] ^ {4{sign_a[c]}};
      product_im_b[c] <= taps[8*c +: 4] ^ {4{!sign_b[c]}};
    end
  end

  // tree levels 1 to 3
  logic signed [4:0] re_level1 [64];
  logic signed [5:0] re_level2 [32];
  logic signed [6:0] re_level3 [16];
  logic signed [4:0] im_level1 [64];
  logic signed [5:0] im_level2 [32];
  logic signed [6:0] im_level3 [16];
  logic signed [6:0] re_stage1 [16];
  logic signed [6:0] im_stage1 [16];

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      re_level1[k] = $signed(product_re_a[k]) + $signed(product_re_b[k]);
      im_level1[k] = $signed(product_im_a[k]) + $signed(product_im_b[k]);
    end
    for (int k = 0; k < 32; k++) begin
      re_level2[k] = re_level1[2*k] + re_level1[2*k+1];
      im_level2[k] = im_level1[2*k] + im_level1[2*k+1];
    end
    for (int k = 0; k < 16; k++) begin
      re_level3[k] = re_level2[2*k] + re_level2[2*k+1];
      im_level3[k] = im_level2[2*k] + im_level2[2*k+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      re_stage1[k] <= re_level3[k];
      im_stage1[k] <= im_level3[k];
    end
  end

  // tree levels 4 to 6
  logic signed [7:0] re_level4 [8];
  logic signed [8:0] re_level5 [4];
  logic signed [9:0] re_level6 [2];
  logic signed [7:0] im_level4 [8];
  logic signed [8:0] im_level5 [4];
  logic signed [9:0] im_level6 [2];
  logic signed [9:0] re_stage2 [2];
  logic signed [9:0] im_stage2 [2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      re_level4[k] = re_stage1[2*k] + re_stage1[2*k+1];
      im_level4[k] = im_stage1[2*k] + im_stage1[2*k+1];
    end
    for (int k = 0; k < 4; k++) begin
      re_level5[k] = re_level4[2*k] + re_level4[2*k+1];
      im_level5[k] = im_level4[2*k] + im_level4[2*k+1];
    end
    for (int k = 0; k < 2; k++) begin
      re_level6[k] = re_level5[2*k] + re_level5[2*k+1];
      im_level6[k] = im_level5[2*k] + im_level5[2*k+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      re_stage2[k] <= re_level6[k];
      im_stage2[k] <= im_level6[k];
    end
  end

  // last level and correction, exact in 11 bits
  logic signed [10:0] re_stage3;
  logic signed [10:0] im_stage3;

  always_ff @(posedge clk) begin
    re_stage3 <= re_stage2[0] + re_stage2[1] + $signed({3'b000, negative_re});
    im_stage3 <= im_stage2[0] + im_stage2[1] + $signed({3'b000, negative_im});
  end

  // squares: x = 32 high + low, x^2 = 1024 high^2 + 64 high low + low^2
  logic signed [5:0]  re_high;
  logic signed [5:0]  im_high;
  logic signed [5:0]  re_low;
  logic signed [5:0]  im_low;
  logic signed [10:0] re_high_square;
  logic signed [10:0] re_cross;
  logic signed [9:0]  re_low_square;
  logic signed [10:0] im_high_square;
  logic signed [10:0] im_cross;
  logic signed [9:0]  im_low_square;
  logic        [10:0] re_stage4;
  logic        [10:0] im_stage4;

  assign re_high = re_stage3[10:5];
  assign im_high = im_stage3[10:5];
  assign re_low = $signed({1'b0, re_stage3[4:0]});
  assign im_low = $signed({1'b0, im_stage3[4:0]});

  // the squares are stored modulo 2^11 and 2^10 and read as unsigned
  always_ff @(posedge clk) begin
    re_high_square <= re_high * re_high;
    re_cross <= re_high * re_low;
    re_low_square <= re_low * re_low;
    im_high_square <= im_high * im_high;
    im_cross <= im_high * im_low;
    im_low_square <= im_low * im_low;
    re_stage4 <= re_stage3;
    im_stage4 <= im_stage3;
  end

  // pair sums
  logic [10:0] high_sum;
  logic [11:0] cross_sum;
  logic [10:0] low_sum;
  logic [10:0] re_stage5;
  logic [10:0] im_stage5;

  always_ff @(posedge clk) begin
    high_sum <= re_high_square + im_high_square;
    cross_sum <= {re_cross[10], re_cross} + {im_cross[10], im_cross};
    low_sum <= {1'b0, re_low_square} + {1'b0, im_low_square};
    re_stage5 <= re_stage4;
    im_stage5 <= im_stage4;
  end

  // magnitude modulo 2^21, exact since it is below 2^21
  always_ff @(posedge clk) begin
    magnitude <= {high_sum, 10'b0} + {{3{cross_sum[11]}}, cross_sum, 6'b0} + {10'b0, low_sum};
    corr_re <= re_stage5;
    corr_im <= im_stage5;
  end

  // valid through products, three tree stages, squares, pair sums, sum
  logic [6:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:0], taps_valid};
    end
  end

  assign result_valid = valid_pipe[6];

endmodule
