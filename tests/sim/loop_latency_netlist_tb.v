`timescale 1ns/100fs
module loop_latency_netlist_tb;
  localparam LEAD = 4;
  localparam STROBE = 8;
  localparam WATCH = 64;
  real period = 12.195;

`include "brx_bench.vh"

  // clk_nb runs four cycles while both instances are in reset, so that the
  // narrowband gate enable takes the reset at a falling edge, and then stays
  // low, so that both see the same clock edges from reset on and the mux
  // never leaves clk_wb. The 100 fs step keeps the half periods exact, so
  // that LEAD cycles of delay land on the same edge.
  initial run_clock_wb;
  initial run_aclk;
  initial begin
    #3.3;
    repeat (4) begin
      #(nb_half) clk_nb = 1;
      #(nb_half) clk_nb = 0;
    end
  end

  // The perturbed instance takes the same stimulus LEAD clk_wb cycles later,
  // so the reference shows each strobe LEAD cycles ahead. LEAD is even, so
  // aclk keeps its phase to the shifted stimulus.
  reg late_rst_n = 0;
  reg late_aresetn = 0;
  reg [11:0] late_ddc_i = 0;
  reg [11:0] late_ddc_q = 0;
  reg late_ddc_valid = 0;
  reg [12:0] late_awaddr = 0;
  reg late_awvalid = 0;
  reg [31:0] late_wdata = 0;
  reg late_wvalid = 0;
  reg [12:0] late_araddr = 0;
  reg late_arvalid = 0;
  always @(rst_n) late_rst_n <= #(LEAD * period) rst_n;
  always @(aresetn) late_aresetn <= #(LEAD * period) aresetn;
  always @(ddc_i) late_ddc_i <= #(LEAD * period) ddc_i;
  always @(ddc_q) late_ddc_q <= #(LEAD * period) ddc_q;
  always @(ddc_valid) late_ddc_valid <= #(LEAD * period) ddc_valid;
  always @(awaddr) late_awaddr <= #(LEAD * period) awaddr;
  always @(awvalid) late_awvalid <= #(LEAD * period) awvalid;
  always @(wdata) late_wdata <= #(LEAD * period) wdata;
  always @(wvalid) late_wvalid <= #(LEAD * period) wvalid;
  always @(araddr) late_araddr <= #(LEAD * period) araddr;
  always @(arvalid) late_arvalid <= #(LEAD * period) arvalid;

  brx perturbed (
    .clk_wb(clk_wb), .clk_nb(clk_nb), .aclk(aclk), .rst_n(late_rst_n), .aresetn(late_aresetn), .clk_core_out(),
    .ddc_i(late_ddc_i), .ddc_q(late_ddc_q), .ddc_valid(late_ddc_valid),
    .s_axi_awaddr(late_awaddr), .s_axi_awvalid(late_awvalid), .s_axi_awready(),
    .s_axi_wdata(late_wdata), .s_axi_wvalid(late_wvalid), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(),
    .s_axi_araddr(late_araddr), .s_axi_arvalid(late_arvalid), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(),
    .scan_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(),
    .ddc_gain_hold(), .rx_i(), .rx_q(), .rx_valid(), .rx_ready(1'b1),
    .rx_first(), .rx_last(), .rx_sync(), .rx_error(), .rx_doppler(),
    .s_axi_wstrb(4'hf), .s_axi_bready(1'b1), .s_axi_rready(1'b1), .irq()
  );

  // probes: flops named after the timing loop registers, with dut as the
  // reference. The interpolator output is the chip register (chip_i,
  // chip_q), the step register is step_size and the nco state phase.
  wire reference_clk = dut.\u_clock_mux.u_core_mux.u_cell .Y;
  wire reference_chip = dut.chip_valid_reg.Q;
  wire reference_step = dut.mixed_valid_reg.Q;
  wire [23:0] reference_step_size = {
    dut.\u_timing_loop.step_size[23]_reg .Q, dut.\u_timing_loop.step_size[22]_reg .Q,
    dut.\u_timing_loop.step_size[21]_reg .Q, dut.\u_timing_loop.step_size[20]_reg .Q,
    dut.\u_timing_loop.step_size[19]_reg .Q, dut.\u_timing_loop.step_size[18]_reg .Q,
    dut.\u_timing_loop.step_size[17]_reg .Q, dut.\u_timing_loop.step_size[16]_reg .Q,
    dut.\u_timing_loop.step_size[15]_reg .Q, dut.\u_timing_loop.step_size[14]_reg .Q,
    dut.\u_timing_loop.step_size[13]_reg .Q, dut.\u_timing_loop.step_size[12]_reg .Q,
    dut.\u_timing_loop.step_size[11]_reg .Q, dut.\u_timing_loop.step_size[10]_reg .Q,
    dut.\u_timing_loop.step_size[9]_reg .Q, dut.\u_timing_loop.step_size[8]_reg .Q,
    dut.\u_timing_loop.step_size[7]_reg .Q, dut.\u_timing_loop.step_size[6]_reg .Q,
    dut.\u_timing_loop.step_size[5]_reg .Q, dut.\u_timing_loop.step_size[4]_reg .Q,
    dut.\u_timing_loop.step_size[3]_reg .Q, dut.\u_timing_loop.step_size[2]_reg .Q,
    dut.\u_timing_loop.step_size[1]_reg .Q, dut.\u_timing_loop.step_size[0]_reg .Q
  };
  wire [23:0] reference_phase = {
    dut.\u_timing_loop.phase[23]_reg .Q, dut.\u_timing_loop.phase[22]_reg .Q,
    dut.\u_timing_loop.phase[21]_reg .Q, dut.\u_timing_loop.phase[20]_reg .Q,
    dut.\u_timing_loop.phase[19]_reg .Q, dut.\u_timing_loop.phase[18]_reg .Q,
    dut.\u_timing_loop.phase[17]_reg .Q, dut.\u_timing_loop.phase[16]_reg .Q,
    dut.\u_timing_loop.phase[15]_reg .Q, dut.\u_timing_loop.phase[14]_reg .Q,
    dut.\u_timing_loop.phase[13]_reg .Q, dut.\u_timing_loop.phase[12]_reg .Q,
    dut.\u_timing_loop.phase[11]_reg .Q, dut.\u_timing_loop.phase[10]_reg .Q,
    dut.\u_timing_loop.phase[9]_reg .Q, dut.\u_timing_loop.phase[8]_reg .Q,
    dut.\u_timing_loop.phase[7]_reg .Q, dut.\u_timing_loop.phase[6]_reg .Q,
    dut.\u_timing_loop.phase[5]_reg .Q, dut.\u_timing_loop.phase[4]_reg .Q,
    dut.\u_timing_loop.phase[3]_reg .Q, dut.\u_timing_loop.phase[2]_reg .Q,
    dut.\u_timing_loop.phase[1]_reg .Q, dut.\u_timing_loop.phase[0]_reg .Q
  };
  wire perturbed_clk = perturbed.\u_clock_mux.u_core_mux.u_cell .Y;
  wire perturbed_chip = perturbed.chip_valid_reg.Q;
  wire perturbed_step = perturbed.mixed_valid_reg.Q;
  wire [23:0] perturbed_step_size = {
    perturbed.\u_timing_loop.step_size[23]_reg .Q, perturbed.\u_timing_loop.step_size[22]_reg .Q,
    perturbed.\u_timing_loop.step_size[21]_reg .Q, perturbed.\u_timing_loop.step_size[20]_reg .Q,
    perturbed.\u_timing_loop.step_size[19]_reg .Q, perturbed.\u_timing_loop.step_size[18]_reg .Q,
    perturbed.\u_timing_loop.step_size[17]_reg .Q, perturbed.\u_timing_loop.step_size[16]_reg .Q,
    perturbed.\u_timing_loop.step_size[15]_reg .Q, perturbed.\u_timing_loop.step_size[14]_reg .Q,
    perturbed.\u_timing_loop.step_size[13]_reg .Q, perturbed.\u_timing_loop.step_size[12]_reg .Q,
    perturbed.\u_timing_loop.step_size[11]_reg .Q, perturbed.\u_timing_loop.step_size[10]_reg .Q,
    perturbed.\u_timing_loop.step_size[9]_reg .Q, perturbed.\u_timing_loop.step_size[8]_reg .Q,
    perturbed.\u_timing_loop.step_size[7]_reg .Q, perturbed.\u_timing_loop.step_size[6]_reg .Q,
    perturbed.\u_timing_loop.step_size[5]_reg .Q, perturbed.\u_timing_loop.step_size[4]_reg .Q,
    perturbed.\u_timing_loop.step_size[3]_reg .Q, perturbed.\u_timing_loop.step_size[2]_reg .Q,
    perturbed.\u_timing_loop.step_size[1]_reg .Q, perturbed.\u_timing_loop.step_size[0]_reg .Q
  };
  wire [23:0] perturbed_phase = {
    perturbed.\u_timing_loop.phase[23]_reg .Q, perturbed.\u_timing_loop.phase[22]_reg .Q,
    perturbed.\u_timing_loop.phase[21]_reg .Q, perturbed.\u_timing_loop.phase[20]_reg .Q,
    perturbed.\u_timing_loop.phase[19]_reg .Q, perturbed.\u_timing_loop.phase[18]_reg .Q,
    perturbed.\u_timing_loop.phase[17]_reg .Q, perturbed.\u_timing_loop.phase[16]_reg .Q,
    perturbed.\u_timing_loop.phase[15]_reg .Q, perturbed.\u_timing_loop.phase[14]_reg .Q,
    perturbed.\u_timing_loop.phase[13]_reg .Q, perturbed.\u_timing_loop.phase[12]_reg .Q,
    perturbed.\u_timing_loop.phase[11]_reg .Q, perturbed.\u_timing_loop.phase[10]_reg .Q,
    perturbed.\u_timing_loop.phase[9]_reg .Q, perturbed.\u_timing_loop.phase[8]_reg .Q,
    perturbed.\u_timing_loop.phase[7]_reg .Q, perturbed.\u_timing_loop.phase[6]_reg .Q,
    perturbed.\u_timing_loop.phase[5]_reg .Q, perturbed.\u_timing_loop.phase[4]_reg .Q,
    perturbed.\u_timing_loop.phase[3]_reg .Q, perturbed.\u_timing_loop.phase[2]_reg .Q,
    perturbed.\u_timing_loop.phase[1]_reg .Q, perturbed.\u_timing_loop.phase[0]_reg .Q
  };

  integer errors = 0;

  task finish_with(input string verdict);
    begin
      $display("TARGET %0s", verdict);
      $finish;
    end
  endtask

  // Both instances run on the same clock edges, so cycle t of the perturbed
  // instance matches cycle t - LEAD of the reference.
  integer cycle = 0;
  always @(posedge perturbed_clk) cycle = cycle + 1;

  reg [8*16-1:0] target;
  reg [8*24-1:0] figure;
  integer limit = 9;
  integer perturb_cycle = -1;
  integer strobe_cycle = -1;
  integer reference_chips = 0;
  integer changed = -1;
  reg [23:0] step_history [0:LEAD];
  reg [23:0] phase_history [0:LEAD];
  reg [23:0] earlier_step;
  reg [23:0] earlier_phase;
  reg forced = 0;

  // everything happens at the falling edge: compare, then perturb
  always @(negedge perturbed_clk) begin
    step_history[cycle % (LEAD + 1)] = reference_step_size;
    phase_history[cycle % (LEAD + 1)] = reference_phase;
    earlier_step = step_history[(cycle + 1) % (LEAD + 1)];
    earlier_phase = phase_history[(cycle + 1) % (LEAD + 1)];

    // first difference after the perturbation
    if (perturb_cycle >= 0 && cycle > perturb_cycle && changed < 0) begin
      if (target == "nco" && perturbed_phase !== earlier_phase)
        changed = cycle;
      if (target != "nco" && perturbed_step_size !== earlier_step)
        changed = cycle;
    end
    if (late_rst_n && (perturb_cycle < 0 || cycle <= perturb_cycle) &&
        (perturbed_phase !== earlier_phase || perturbed_step_size !== earlier_step)) begin
      errors = errors + 1;
      if (errors < 5) $display("error: instances differ in cycle %0d before the perturbation", cycle);
    end

    // the nco step register keeps its other value for one edge
    if (forced && target == "nco") begin
      release perturbed.\u_timing_loop.step_size[12]_reg .Q;
      forced = 0;
    end

    // strobe STROBE of the reference gives the perturbed on-time value LEAD cycles later
    if (reference_chip) begin
      reference_chips = reference_chips + 1;
      if (reference_chips == STROBE) strobe_cycle = cycle + LEAD;
    end
    if (perturb_cycle < 0 && strobe_cycle >= 0) begin
      if (target == "early") perturb_cycle = strobe_cycle - 1;
      if (target == "on_time") perturb_cycle = strobe_cycle;
      if (target == "late") perturb_cycle = strobe_cycle + 1;
      if (target == "nco" && cycle >= strobe_cycle && perturbed_step) perturb_cycle = cycle;
    end

    if (cycle == perturb_cycle && target == "nco") begin
      if (perturbed.\u_timing_loop.step_size[12]_reg .Q)
        force perturbed.\u_timing_loop.step_size[12]_reg .Q = 1'b0;
      else
        force perturbed.\u_timing_loop.step_size[12]_reg .Q = 1'b1;
      forced = 1;
    end
    if (cycle == perturb_cycle && target != "nco") begin
      if (perturbed.\chip_i[8]_reg .Q)
        force perturbed.\chip_i[8]_reg .Q = 1'b0;
      else
        force perturbed.\chip_i[8]_reg .Q = 1'b1;
      if (perturbed.\chip_q[8]_reg .Q)
        force perturbed.\chip_q[8]_reg .Q = 1'b0;
      else
        force perturbed.\chip_q[8]_reg .Q = 1'b1;
      forced = 1;
    end
  end

  // the interpolator output keeps its other value until the next edge reloads it
  always @(posedge perturbed_clk) begin
    if (forced && target != "nco") begin
      #0.05;
      release perturbed.\chip_i[8]_reg .Q;
      release perturbed.\chip_q[8]_reg .Q;
      forced = 0;
    end
  end

  reg ok;

  initial begin
    if (!$value$plusargs("target=%s", target)) begin
      $display("error: no +target=nco|early|on_time|late");
      finish_with("FAIL");
    end
    if (target != "nco" && target != "early" && target != "on_time" && target != "late") begin
      $display("error: unknown target %0s", target);
      finish_with("FAIL");
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("error: no +case=DIRECTORY");
      finish_with("FAIL");
    end
    if ($value$plusargs("limit=%d", limit) && target == "late") $display("limit %0d cycles", limit);
    if (target == "nco")
      figure = "nco_update_cycles";
    else
      $sformat(figure, "loop_%0s_cycles", target);
    load_case(ok);
    if (!ok) finish_with("FAIL");
    start_case(ok);
    if (!ok) finish_with("FAIL");

    @(posedge reference_clk);
    sending <= 1;
    wait ((perturb_cycle >= 0 && cycle > perturb_cycle + WATCH) || sent >= sample_count);
    repeat (LEAD) @(posedge perturbed_clk);

    errors = errors + refused;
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
      finish_with("PASS");
    else
      finish_with("FAIL");
  end
endmodule
