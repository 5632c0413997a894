module brx_peak #(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  running,

  input  logic [20:0]           threshold,
  input  logic [3:0]            gap_chips,
  input  logic [2:0]            ratio,
  input  logic [LANES-1:0]      lane_enable,

  // lane results, all lanes aligned
  input  logic                  result_valid,
  input  logic [LANES*21-1:0]   magnitude,
  input  logic [LANES*11-1:0]   corr_re,
  input  logic [LANES*11-1:0]   corr_im,

  // doppler estimator start on every new segment 2 maximum
  output logic                  doppler_start,
  output logic [10:0]           c1_re,
  output logic [10:0]           c1_im,
  output logic [10:0]           c2_re,
  output logic [10:0]           c2_im,
  output logic [8:0]            spacing,

  // accepted pair at window close
  output logic                  pair_valid,
  output logic [1:0]            pair_lane,
  output logic [15:0]           pair_n1,

  output logic                  false_alarm,
  output logic                  holding
);

  // held segment 1 peak, age = n - n1 of the sample in the update stage
  logic        held;
  logic [20:0] held_magnitude;
  logic [1:0]  held_lane;
  logic [21:0] held_corr;
  logic [8:0]  age;

  // segment 2 maximum
  logic        s2_valid;
  logic [20:0] s2_magnitude;
  logic        s2_ratio_ok;

  // alternate peak inside the window
  logic        alt_valid;
  logic [20:0] alt_magnitude;
  logic [1:0]  alt_lane;
  logic [21:0] alt_corr;
  logic [8:0]  alt_age;

  logic [15:0] index;

  // window bounds in samples after n1
  logic [8:0] window_open;
  logic [8:0] window_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 9'd248;
      window_close <= 9'd264;
    end else begin
      window_open <= 9'd248 + {3'b000, gap_chips, 2'b00};
      window_close <= 9'd264 + {3'b000, gap_chips, 2'b00};
    end
  end

  // qualify, compare the lanes pairwise
  logic [20:0]      lane_magnitude [LANES];
  logic [21:0]      lane_corr [LANES];
  logic [LANES-1:0] qualified;
  logic [LANES-1:0] wins;
  logic             lane_not_below [LANES][LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_magnitude[l] = magnitude[21*l +: 21];
      lane_corr[l] = {corr_im[11*l +: 11], corr_re[11*l +: 11]};
      qualified[l] = lane_enable[l] && lane_magnitude[l] >= threshold;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_not_below[k][l] = 1'b0;
        if (k < l) begin
          lane_not_below[k][l] = lane_magnitude[k] >= lane_magnitude[l];
        end
      end
    end
  end

  // best lane: largest magnitude, lowest lane on a tie
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wins[l] = qualified[l];
      for (int k = 0; k < LANES; k++) begin
        if (k < l && qualified[k] && lane_not_below[k][l]) begin
          wins[l] = 1'b0;
        end
        if (k > l && qualified[k] && !lane_not_below[l][k]) begin
          wins[l] = 1'b0;
        end
      end
    end
  end

  logic [20:0] best_magnitude;
  logic [1:0]  best_lane;
  logic [21:0] best_corr;

  always_comb begin
    best_magnitude = '0;
    best_lane = '0;
    best_corr = '0;
    for (int l = 0; l < LANES; l++) begin
      if (wins[l]) begin
        best_magnitude = lane_magnitude[l];
        best_lane = 2'(l);
        best_corr = lane_corr[l];
      end
    end
  end

  // result of the held lane and its magnitude ratio; the held lane and
  // magnitude never change within 248 samples of a window sample, so this
  // stage may read them one or two samples ahead of the update stage
  logic        same_qualified;
  logic [20:0] same_magnitude;
  logic [21:0] same_corr;
  logic [27:0] held_scaled;
  logic [27:0] same_scaled;
  logic        same_ratio_ok;

  always_comb begin
    same_qualified = 1'b0;
    same_magnitude = '0;
    same_corr = '0;
    for (int l = 0; l < LANES; l++) begin
      if (held_lane == 2'(l)) begin
        same_qualified = qualified[l];
        same_magnitude = lane_magnitude[l];
        same_corr = lane_corr[l];
      end
    end
  end

  assign held_scaled = {7'b0, held_magnitude} << ratio;
  assign same_scaled = {7'b0, same_magnitude} << ratio;
  assign same_ratio_ok = {7'b0, held_magnitude} <= same_scaled && {7'b0, same_magnitude} <= held_scaled;

  // compare stage
  logic        stage_valid;
  logic        stage_best_found;
  logic [20:0] stage_best_magnitude;
  logic [1:0]  stage_best_lane;
  logic [21:0] stage_best_corr;
  logic        stage_same_qualified;
  logic [20:0] stage_same_magnitude;
  logic [21:0] stage_same_corr;
  logic        stage_ratio_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= result_valid && running;
    end
  end

  always_ff @(posedge clk) begin
    stage_best_found <= |qualified;
    stage_best_magnitude <= best_magnitude;
    stage_best_lane <= best_lane;
    stage_best_corr <= best_corr;
    stage_same_qualified <= same_qualified;
    stage_same_magnitude <= same_magnitude;
    stage_same_corr <= same_corr;
    stage_ratio_ok <= same_ratio_ok;
  end

  // search decisions
  logic in_window;
  logic window_last;
  logic take;
  logic s2_new;
  logic alt_new;
  logic pair_ok;
  logic accept;
  logic reject;
  logic promote;

  always_comb begin
    in_window = held && age >= window_open;
    window_last = held && age >= window_close;
    take = stage_best_found && (!held || (!in_window && stage_best_magnitude > held_magnitude));
    s2_new = in_window && stage_same_qualified && (!s2_valid || stage_same_magnitude > s2_magnitude);
    alt_new = in_window && stage_best_found && (!alt_valid || stage_best_magnitude > alt_magnitude);
    pair_ok = s2_new ? stage_ratio_ok : s2_valid && s2_ratio_ok;
    accept = window_last && pair_ok;
    reject = window_last && !pair_ok;
    promote = reject && (alt_new || alt_valid);
  end

  // update stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      held <= 1'b0;
      s2_valid <= 1'b0;
      alt_valid <= 1'b0;
    end else if (!running) begin
      index <= '0;
      held <= 1'b0;
      s2_valid <= 1'b0;
      alt_valid <= 1'b0;
    end else if (stage_valid) begin
      index <= index + 16'd1;
      if (take || promote) begin
        held <= 1'b1;
      end else if (window_last) begin
        held <= 1'b0;
      end
      if (take || window_last) begin
        s2_valid <= 1'b0;
        alt_valid <= 1'b0;
      end else begin
        if (s2_new) begin
          s2_valid <= 1'b1;
        end
        if (alt_new) begin
          alt_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && stage_valid) begin
      if (take) begin
        held_magnitude <= stage_best_magnitude;
        held_lane <= stage_best_lane;
        held_corr <= stage_best_corr;
        age <= 9'd1;
      end else if (promote && alt_new) begin
        held_magnitude <= stage_best_magnitude;
        held_lane <= stage_best_lane;
        held_corr <= stage_best_corr;
        age <= 9'd1;
      end else if (promote) begin
        held_magnitude <= alt_magnitude;
        held_lane <= alt_lane;
        held_corr <= alt_corr;
        age <= alt_age + 9'd1;
      end else begin
        age <= age + 9'd1;
      end
      if (s2_new) begin
        s2_magnitude <= stage_same_magnitude;
        s2_ratio_ok <= stage_ratio_ok;
      end
      if (alt_new) begin
        alt_magnitude <= stage_best_magnitude;
        alt_lane <= stage_best_lane;
        alt_corr <= stage_best_corr;
        alt_age <= 9'd1;
      end else begin
        alt_age <= alt_age + 9'd1;
      end
    end
  end

  assign holding = held;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler_start <= 1'b0;
      pair_valid <= 1'b0;
      false_alarm <= 1'b0;
    end else begin
      doppler_start <= running && stage_valid && s2_new;
      pair_valid <= running && stage_valid && accept;
      false_alarm <= running && stage_valid && reject;
    end
  end

  always_ff @(posedge clk) begin
    if (running && stage_valid && s2_new) begin
      c1_re <= held_corr[10:0];
      c1_im <= held_corr[21:11];
      c2_re <= stage_same_corr[10:0];
      c2_im <= stage_same_corr[21:11];
      spacing <= age;
    end
    if (running && stage_valid && accept) begin
      pair_lane <= held_lane;
      pair_n1 <= index - {7'b0, age};
    end
  end

endmodule
