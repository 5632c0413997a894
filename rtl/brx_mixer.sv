module brx_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,

  input  logic        start,
  input  logic [31:0] doppler,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q,

  // memory window, only while the core is idle
  input  logic        win_req,
  input  logic        win_write,
  input  logic [7:0]  win_addr,
  input  logic [31:0] win_wdata,
  input  logic [3:0]  win_wmask,
  output logic        win_ack,
  output logic [31:0] win_rdata
);

  // phase accumulator
  logic [31:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else if (start)
      phase <= '0;
    else if (in_valid)
      phase <= phase + doppler;
  end

  // window access: the request is a pulse and its fields hold until the
  // answer, so it waits here for a cycle without a sample
  logic       window_pending;
  logic       window_grant;
  logic [2:0] window_at;

  assign window_grant = window_pending && !in_valid;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      window_pending <= 1'b0;
      window_at <= '0;
      win_ack <= 1'b0;
    end else begin
      window_at <= {window_at[1:0], window_grant};
      win_ack <= window_at[2];
      if (win_req)
        window_pending <= 1'b1;
      else if (window_grant)
        window_pending <= 1'b0;
    end
  end

  // table pins
  logic        table_select;
  logic        table_write;
  logic [3:0]  table_mask;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      table_select <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_select <= in_valid || window_grant;
      table_write <= window_grant && win_write;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      table_addr <= phase[29:22];
    else if (window_grant) begin
      table_addr <= win_addr;
      table_wdata <= win_wdata;
      table_mask <= win_wmask;
    end
  end

  brx_sram_256x32 u_table (
    .clk   (clk),
    .select(table_select),
    .write (table_write),
    .mask  (table_mask),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // window read data, held until the next window read
  logic [1:0] table_write_at;

  always_ff @(posedge clk) begin
    if (!sram_rst_n)
      table_write_at <= '0;
    else
      table_write_at <= {table_write_at[0], table_write};
  end

  always_ff @(posedge clk) begin
    if (window_at[2] && !table_write_at[1])
      win_rdata <= table_rdata;
  end

  // sample pipeline: table read, rotation, products, sums
  logic [5:0] valid_at;
  logic signed [11:0] sample_i [4];
  logic signed [11:0] sample_q [4];
  logic [1:0] quadrant [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_at <= '0;
    else if (start)
      valid_at <= '0;
    else
      valid_at <= {valid_at[4:0], in_valid};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_at[5] && !start;
  end

  always_ff @(posedge clk) begin
    sample_i[0] <= in_i;
    sample_q[0] <= in_q;
    quadrant[0] <= phase[31:30];
    for (int j = 1; j < 4; j++) begin
      sample_i[j] <= sample_i[j-1];
      sample_q[j] <= sample_q[j-1];
    end
    for (int j = 1; j < 3; j++)
      quadrant[j] <= quadrant[j-1];
  end

  // quadrant rotation of the table word
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;

  assign table_cos = table_rdata[15:0];
  assign table_sin = table_rdata[31:16];

  always_ff @(posedge clk) begin
    case (quadrant[2])
      2'd0: begin
        cosine <= 17'(table_cos);
        sine <= 17'(table_sin);
      end
      2'd1: begin
        cosine <= -17'(table_sin);
        sine <= 17'(table_cos);
      end
      2'd2: begin
        cosine <= -17'(table_cos);
        sine <= -17'(table_sin);
      end
      default: begin
        cosine <= 17'(table_sin);
        sine <= -17'(table_cos);
      end
    endcase
  end

  // partial products on six-bit halves of the sample
  logic signed [22:0] re_cos [2];
  logic signed [22:0] im_sin [2];
  logic signed [22:0] im_cos [2];
  logic signed [22:0] re_sin [2];

  always_ff @(posedge clk) begin
    re_cos[1] <= $signed(sample_i[3][11:6]) * cosine;
    re_cos[0] <= $signed({1'b0, sample_i[3][5:0]}) * cosine;
    im_sin[1] <= $signed(sample_q[3][11:6]) * sine;
    im_sin[0] <= $signed({1'b0, sample_q[3][5:0]}) * sine;
    im_cos[1] <= $signed(sample_q[3][11:6]) * cosine;
    im_cos[0] <= $signed({1'b0, sample_q[3][5:0]}) * cosine;
    re_sin[1] <= $signed(sample_i[3][11:6]) * sine;
    re_sin[0] <= $signed({1'b0, sample_i[3][5:0]}) * sine;
  end

  // each sum stays within 2^27 + 2^14, so the result is within 4,096 and
  // the 14-bit saturation never acts
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  always_ff @(posedge clk) begin
    sum_re <= (29'(re_cos[1]) <<< 6) + 29'(re_cos[0]) + (29'(im_sin[1]) <<< 6) + 29'(im_sin[0]) + 29'sd16384;
    sum_im <= (29'(im_cos[1]) <<< 6) + 29'(im_cos[0]) - (29'(re_sin[1]) <<< 6) - 29'(re_sin[0]) + 29'sd16384;
  end

  always_ff @(posedge clk) begin
    out_i <= 14'(sum_re >>> 15);
    out_q <= 14'(sum_im >>> 15);
  end

endmodule
