`timescale 1ns/1ps
module loop_latency_tb;
  reg clk = 0;
  reg rst_n = 0;
  always #6.0975 clk = ~clk;

  localparam SAMPLES = 400;
  localparam START = 10;
  localparam LEAD = 4;
  localparam STROBE = 8;
  localparam WATCH = 64;

  // same random samples for every instance, small enough that the loop
  // filter never saturates, since a saturated control word hides any change
  reg [13:0] samples_i [0:SAMPLES-1];
  reg [13:0] samples_q [0:SAMPLES-1];
  integer seed = 11;
  integer index;
  initial begin
    for (index = 0; index < SAMPLES; index = index + 1) begin
      samples_i[index] = $random(seed) % 1024;
      samples_q[index] = $random(seed) % 1024;
    end
  end

  // the reference and the perturbed instance, and a scout that takes the
  // same samples LEAD cycles earlier to tell when the strobe will come
  reg start = 0;
  reg valid = 0;
  reg [13:0] in_i = 0;
  reg [13:0] in_q = 0;
  reg scout_start = 0;
  reg scout_valid = 0;
  reg [13:0] scout_i = 0;
  reg [13:0] scout_q = 0;
  wire reference_chip;
  wire perturbed_chip;
  wire scout_chip;
  wire [9:0] reference_i;
  wire [9:0] reference_q;
  wire [9:0] perturbed_i;
  wire [9:0] perturbed_q;
  wire [9:0] scout_chip_i;
  wire [9:0] scout_chip_q;

  brx_timing_loop reference (
    .clk(clk), .rst_n(rst_n), .start(start),
    .nominal_step(24'h400000), .initial_phase(24'h000000), .kp(4'd6), .ki(4'd2),
    .in_valid(valid), .in_i(in_i), .in_q(in_q),
    .chip_valid(reference_chip), .chip_i(reference_i), .chip_q(reference_q)
  );

  brx_timing_loop perturbed (
    .clk(clk), .rst_n(rst_n), .start(start),
    .nominal_step(24'h400000), .initial_phase(24'h000000), .kp(4'd6), .ki(4'd2),
    .in_valid(valid), .in_i(in_i), .in_q(in_q),
    .chip_valid(perturbed_chip), .chip_i(perturbed_i), .chip_q(perturbed_q)
  );

  brx_timing_loop scout (
    .clk(clk), .rst_n(rst_n), .start(scout_start),
    .nominal_step(24'h400000), .initial_phase(24'h000000), .kp(4'd6), .ki(4'd2),
    .in_valid(scout_valid), .in_i(scout_i), .in_q(scout_q),
    .chip_valid(scout_chip), .chip_i(scout_chip_i), .chip_q(scout_chip_q)
  );

  // cycle t runs from rising edge t to t + 1
  integer cycle = 0;
  always @(posedge clk) cycle = cycle + 1;

  // what to perturb, and in which cycle
  reg [8*16-1:0] target;
  integer limit = 9;
  integer errors = 0;
  integer perturb_cycle = -1;
  integer nco_cycle = START + 40;
  integer strobe_cycle = -1;
  integer scout_chips = 0;
  integer reference_chips = 0;
  integer changed = -1;
  reg restore = 0;
  reg [23:0] saved_step;
  reg [23:0] forced_step;
  reg [8*24-1:0] figure;

  // everything happens at the falling edge: compare, then drive
  always @(negedge clk) begin
    // the perturbed value lasts one cycle
    if (cycle == perturb_cycle + 1 && target != "nco" &&
        (perturbed.interpolated[0] != reference.interpolated[0] || perturbed.interpolated[1] != reference.interpolated[1])) begin
      errors = errors + 1;
      $display("error: interpolator output still perturbed in cycle %0d", cycle);
    end

    // first difference after the perturbation
    if (perturb_cycle >= 0 && cycle > perturb_cycle && changed < 0) begin
      if (target == "nco" && perturbed.phase != reference.phase)
        changed = cycle;
      if (target != "nco" && perturbed.step_size != reference.step_size)
        changed = cycle;
    end
    if ((perturb_cycle < 0 || cycle < perturb_cycle) &&
        (perturbed.phase != reference.phase || perturbed.step_size != reference.step_size)) begin
      errors = errors + 1;
      $display("error: instances differ in cycle %0d before the perturbation", cycle);
    end

    // the scout's strobe gives the reference's on-time value LEAD cycles later
    if (scout_chip) begin
      scout_chips = scout_chips + 1;
      if (scout_chips == STROBE) strobe_cycle = cycle + LEAD;
    end
    if (reference_chip) begin
      reference_chips = reference_chips + 1;
      if (reference_chips == STROBE && cycle != strobe_cycle) begin
        errors = errors + 1;
        $display("error: strobe in cycle %0d, the scout gave %0d", cycle, strobe_cycle);
      end
    end
    if (perturb_cycle < 0 && strobe_cycle >= 0) begin
      if (target == "early") perturb_cycle = strobe_cycle - 1;
      if (target == "on_time") perturb_cycle = strobe_cycle;
      if (target == "late") perturb_cycle = strobe_cycle + 1;
    end
    if (target == "nco") perturb_cycle = nco_cycle;

    // interpolator output: both parts for one cycle, the next edge reloads it
    if (cycle == perturb_cycle && target != "nco") begin
      perturbed.interpolated[0] = perturbed.interpolated[0] ^ 10'h100;
      perturbed.interpolated[1] = perturbed.interpolated[1] ^ 10'h100;
    end

    // step register: one edge with another value, then back
    if (restore) begin
      if (perturbed.step_size == forced_step) perturbed.step_size = saved_step;
      restore = 0;
    end
    if (cycle == perturb_cycle && target == "nco") begin
      saved_step = perturbed.step_size;
      forced_step = saved_step + 24'h001000;
      perturbed.step_size = forced_step;
      restore = 1;
    end

    // samples
    start = cycle == START - 1;
    valid = cycle >= START;
    in_i = valid ? samples_i[cycle - START] : 14'd0;
    in_q = valid ? samples_q[cycle - START] : 14'd0;
    scout_start = cycle == START - 1 - LEAD;
    scout_valid = cycle >= START - LEAD;
    scout_i = scout_valid ? samples_i[cycle - START + LEAD] : 14'd0;
    scout_q = scout_valid ? samples_q[cycle - START + LEAD] : 14'd0;
  end

  initial begin
    if (!$value$plusargs("target=%s", target)) begin
      $display("error: no +target=nco|early|on_time|late");
      $display("TARGET FAIL");
      $finish;
    end
    if ($value$plusargs("limit=%d", limit) && target == "late") $display("limit %0d cycles", limit);
    if (target != "nco" && target != "early" && target != "on_time" && target != "late") begin
      $display("error: unknown target %0s", target);
      $display("TARGET FAIL");
      $finish;
    end

    if (target == "nco")
      figure = "nco_update_cycles";
    else
      $sformat(figure, "loop_%0s_cycles", target);

    #30;
    rst_n = 1;
    wait (cycle >= START + 300);

    if (perturb_cycle < 0) begin
      errors = errors + 1;
      $display("error: no strobe %0d to perturb", STROBE);
    end
    if (changed >= 0 && changed - perturb_cycle <= WATCH) begin
      $display("perturbed %0s in cycle %0d, first difference in cycle %0d", target, perturb_cycle, changed);
      $display("FIGURE %0s %0d", figure, changed - perturb_cycle);
      if ((target == "nco" && changed - perturb_cycle > 1) ||
          (target == "late" && changed - perturb_cycle > limit)) begin
        errors = errors + 1;
        $display("error: %0s latency above its limit", target);
      end
    end else begin
      $display("perturbed %0s in cycle %0d, no difference within %0d cycles", target, perturb_cycle, WATCH);
      if (target == "nco" || target == "late") errors = errors + 1;
    end
    if (errors == 0)
      $display("TARGET PASS");
    else
      $display("TARGET FAIL");
    $finish;
  end
endmodule
