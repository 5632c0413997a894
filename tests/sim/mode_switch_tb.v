`timescale 1ns/1ps
module mode_switch_tb;
  // Inputs reach the pins 2 ns after the bench's clock edge. With an
  // annotated root the block's flops clock later than the bench, and would
  // otherwise take the new values in the same edge.
`define BRX_INPUT_DELAY 2
`include "brx_bench.vh"

  real nb_period = 20.345;
  real limit_pulse = 6.0;
  real limit_cycles = 8.0;

  initial run_clock_wb;
  initial run_aclk;

  // clk_nb stands low while nb_running is clear
  reg nb_running = 1;
  initial begin
    #3.3;
    forever #(nb_half) clk_nb = nb_running && !clk_nb;
  end

  // probes: the root cell output and the select at the synchronizer input
`ifdef NETLIST
  wire clk_core = dut.u_clock_mux_u_core_mux_u_cell.Y;
  wire root_input = dut.u_clock_mux_u_core_mux_u_cell.A0;
  wire select_at_mux = dut.u_clock_mux_u_select_sync_stage1_reg.D;
  wire gate_wb_clock = dut.u_clock_mux_u_gate_wb_u_cell.CLK;
  wire gate_wb_enable = dut.u_clock_mux_u_gate_wb_u_cell.GATE;
  wire gate_nb_clock = dut.u_clock_mux_u_gate_nb_u_cell.CLK;
  wire gate_nb_enable = dut.u_clock_mux_u_gate_nb_u_cell.GATE;
`else
  wire clk_core = dut.clk_core;
  wire root_input = dut.\u_clock_mux.functional_n ;
  wire select_at_mux = dut.select_narrowband;
  wire gate_wb_clock = dut.\u_clock_mux.u_gate_wb.u_cell .CLK;
  wire gate_wb_enable = dut.\u_clock_mux.u_gate_wb.u_cell .GATE;
  wire gate_nb_clock = dut.\u_clock_mux.u_gate_nb.u_cell .CLK;
  wire gate_nb_enable = dut.\u_clock_mux.u_gate_nb.u_cell .GATE;
`endif

`ifdef SDF
  string sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("error: no +sdf=FILE");
      $display("MODESWITCH FAIL");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end
`endif

  // root delay, which shows whether the annotation took
  real input_change = 0;
  real root_rise = 0;
  real root_fall = 0;
  always @(root_input) input_change = $realtime;
  always @(clk_core) begin
    if (clk_core === 1'b1) root_rise = $realtime - input_change;
    if (clk_core === 1'b0) root_fall = $realtime - input_change;
  end

  // traffic on the forwarded clock, as the down-converter sees it, unless
  // the case's samples are sent
  integer seed = 7;
  always @(posedge clk_core_out) begin
    if (!sending) begin
      ddc_valid <= 1'b1;
      ddc_i <= $random(seed);
      ddc_q <= $random(seed);
    end
  end

  // phase widths at the mux output and at the port
  reg measuring = 0;
  mode_switch_phases root_phases (.clock(clk_core), .measuring(measuring));
  mode_switch_phases port_phases (.clock(clk_core_out), .measuring(measuring));

  // gate enables, judged only while their clock runs
  mode_switch_enable wb_enable_edges (.clock(gate_wb_clock), .enable(gate_wb_enable), .judging(measuring));
  mode_switch_enable nb_enable_edges (.clock(gate_nb_clock), .enable(gate_nb_enable),
                                      .judging(measuring && nb_running));

  // port delay, which shows whether the path to the port was annotated
  real root_edge = 0;
  real port_rise = 0;
  real port_fall = 0;
  always @(clk_core) root_edge = $realtime;
  always @(clk_core_out) begin
    if (clk_core_out === 1'b1) port_rise = $realtime - root_edge;
    if (clk_core_out === 1'b0) port_fall = $realtime - root_edge;
  end

  // reset hand-over: rst_n falling to the first core edge of clk_wb
  real reset_time = 0;
  reg reset_switching = 0;
  real reset_cycles = 0;
  real worst_reset_cycles = 0;
  integer resets = 0;
  integer polls;
  reg [31:0] id;

  // switch time: select change at the mux to the first core edge of the new source
  real select_time = 0;
  reg target_nb = 0;
  real switch_cycles = 0;
  real worst_cycles = 0;
  reg switching = 0;
  reg resetting = 0;
  always @(select_at_mux) begin
    select_time = $realtime;
    target_nb = select_at_mux;
    switching = measuring && !resetting;
  end
  // a core edge belongs to the source that rose within the insertion delay before it
  real wb_rise = -100;
  real nb_rise = -100;
  real core_edge = 0;
  real since_wb = 0;
  real since_nb = 0;
  always @(posedge clk_wb) wb_rise = $realtime;
  always @(posedge clk_nb) nb_rise = $realtime;
  always @(posedge clk_core) begin
    core_edge = $realtime;
    #0.001;
    since_wb = core_edge - wb_rise;
    since_nb = core_edge - nb_rise;
    if (switching) begin
      if ((target_nb && since_nb >= 0 && since_nb <= 4.0 && !(since_wb >= 0 && since_wb <= 4.0)) ||
          (!target_nb && since_wb >= 0 && since_wb <= 4.0 && !(since_nb >= 0 && since_nb <= 4.0))) begin
        switch_cycles = (core_edge - select_time) / nb_period;
        if (switch_cycles > worst_cycles) worst_cycles = switch_cycles;
        $display("switch to %0s after %0.2f cycles of clk_nb", target_nb ? "narrowband" : "wideband", switch_cycles);
        switching = 0;
      end
    end
    if (reset_switching && since_wb >= 0 && since_wb <= 4.0 && !(since_nb >= 0 && since_nb <= 4.0)) begin
      reset_cycles = (core_edge - reset_time) / nb_period;
      if (nb_running && reset_cycles > worst_reset_cycles) worst_reset_cycles = reset_cycles;
      $display("clk_wb at the mux %0.2f cycles of clk_nb after rst_n fell", reset_cycles);
      reset_switching = 0;
    end
  end

  integer errors = 0;
  reg ok;

  task write_ctrl(input [31:0] data);
    begin
      @(posedge aclk);
      axi_write(13'h008, data);
      while (responses < writes_issued) @(posedge aclk);
    end
  endtask

  task expect_running(input narrowband);
    begin
      wait_running(narrowband, ok);
      if (!ok) errors = errors + 1;
    end
  endtask

  // rst_n falls ahead ns before a rising edge of clk_nb at its pin, and is
  // held for 400 ns, long enough for the hand-over with clk_nb stopped
  task reset_at(input real ahead);
    begin
      resetting = 1;
      if (nb_running) begin
        @(posedge clk_nb);
        #(nb_period - ahead);
      end
      reset_time = $realtime;
      reset_switching = 1;
      rst_n = 0;
      #400;
      if (reset_switching) begin
        $display("error: no clk_wb edge at the mux 400 ns after rst_n fell");
        errors = errors + 1;
        reset_switching = 0;
      end
      rst_n = 1;
      resets = resets + 1;
      id = 0;
      polls = 0;
      while (id != 32'h4B425258 && polls < 100) begin
        axi_read(13'h000, id);
        polls = polls + 1;
      end
      if (id != 32'h4B425258) begin
        $display("error: ID reads %h after rst_n", id);
        errors = errors + 1;
      end
      resetting = 0;
    end
  endtask

  task reset_in_narrowband(input real ahead);
    begin
      write_ctrl(32'h3);
      expect_running(1);
      #500;
      reset_at(ahead);
    end
  endtask

  // no edge at the mux output for 500 ns
  integer edges_before;

  task expect_stopped;
    begin
      edges_before = root_phases.edges;
      #500;
      if (root_phases.edges != edges_before) begin
        $display("error: clk_core runs with clk_nb stopped");
        errors = errors + 1;
      end
    end
  endtask

  // windows of the narrowband case, without which the core runs on unknown
  // sign references and its status is unknown
  integer index;

  task write_windows;
    begin
      @(posedge aclk);
      for (index = 0; index < 256; index = index + 1)
        axi_write(13'h400 + 4 * index, table_words[index]);
      for (index = 0; index < CASE_LANES * 256; index = index + 1)
        axi_write(13'h800 + 4 * index, template_words[index]);
      while (responses < writes_issued) @(posedge aclk);
    end
  endtask

  // the narrowband case, with a burst replayed when rst_n falls
  task reset_in_burst(input real ahead);
    begin
      write_ctrl(32'h0);
      status = 32'h1;
      polls = 0;
      while (status[0] !== 1'b0 && polls < 100) begin
        axi_read(13'h00c, status);
        polls = polls + 1;
      end
      @(posedge aclk);
      for (index = 0; index < write_count; index = index + 1)
        axi_write(writes[index][44:32], writes[index][31:0]);
      while (responses < writes_issued) @(posedge aclk);
      expect_running(1);
      sent = 0;
      sending = 1;
      wait (rx_valid === 1'b1);
      repeat (40) @(posedge clk_core_out);
      if (ddc_gain_hold !== 1'b1) begin
        $display("error: no burst replayed when rst_n falls");
        errors = errors + 1;
      end
      reset_at(ahead);
      sending = 0;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("error: no +case=DIRECTORY");
      $display("MODESWITCH FAIL");
      $finish;
    end
    load_case(ok);
    if (!ok) begin
      $display("MODESWITCH FAIL");
      $finish;
    end
    #200;
    rst_n = 1;
    aresetn = 1;
    #1000;
    write_windows;
    write_ctrl(32'h1);
    expect_running(0);
    measuring = 1;
    #3000;
    write_ctrl(32'h3);
    expect_running(1);
    #3000;
    write_ctrl(32'h1);
    expect_running(0);
    #3000;
    write_ctrl(32'h3);
    #3000;
    write_ctrl(32'h1);
    #3000;

    // rst_n in narrowband, first within the gate latch's setup window before
    // a rising edge of clk_nb while a burst is replayed, then at other phases
    reset_in_burst(0.25);
    reset_in_narrowband(0.25);
    reset_in_narrowband(2.0);
    reset_in_narrowband(5.0);
    reset_in_narrowband(9.9);
    reset_in_narrowband(10.4);
    reset_in_narrowband(15.0);
    reset_in_narrowband(20.0);

    // a switch to a stopped clk_nb stops clk_core until rst_n
    nb_running = 0;
    #100;
    write_ctrl(32'h3);
    expect_stopped;
    reset_at(0.0);

    // clk_nb stops while it drives clk_core, its gate enabled; its enable
    // takes rst_n only at a falling edge, so clk_nb runs again for the reset
    nb_running = 1;
    #500;
    write_ctrl(32'h3);
    expect_running(1);
    #500;
    nb_running = 0;
    expect_stopped;
    nb_running = 1;
    reset_at(0.0);
    #1000;
    $display("mux output: shortest high %0.3f ns, low %0.3f ns, %0d edges", root_phases.min_high,
             root_phases.min_low, root_phases.edges);
    $display("clk_core_out: shortest high %0.3f ns, low %0.3f ns, %0d edges", port_phases.min_high,
             port_phases.min_low, port_phases.edges);
    $display("FIGURE min_high_ns %0.3f", root_phases.min_high);
    $display("FIGURE min_low_ns %0.3f", root_phases.min_low);
    $display("FIGURE port_min_high_ns %0.3f", port_phases.min_high);
    $display("FIGURE port_min_low_ns %0.3f", port_phases.min_low);
    $display("FIGURE switch_cycles %0.2f", worst_cycles);
    $display("FIGURE root_rise_ns %0.3f", root_rise);
    $display("FIGURE root_fall_ns %0.3f", root_fall);
    $display("FIGURE port_rise_ns %0.3f", port_rise);
    $display("FIGURE port_fall_ns %0.3f", port_fall);
    $display("FIGURE reset_switch_cycles %0.2f", worst_reset_cycles);
    $display("FIGURE wb_enable_delay_ns %0.3f", wb_enable_edges.longest);
    $display("FIGURE nb_enable_delay_ns %0.3f", nb_enable_edges.longest);
    $display("gate enables: %0d changes of clk_wb's, %0d of clk_nb's, %0d and %0d away from a falling edge",
             wb_enable_edges.changes, nb_enable_edges.changes, wb_enable_edges.late, nb_enable_edges.late);
    if (resets != 10 || worst_reset_cycles <= 0 || worst_reset_cycles > limit_cycles) begin
      $display("error: %0d resets, hand-over to clk_wb within %0.2f cycles of clk_nb", resets, worst_reset_cycles);
      errors = errors + 1;
    end
    if (refused != 0)
      errors = errors + 1;
    if (wb_enable_edges.changes == 0 || nb_enable_edges.changes == 0 ||
        wb_enable_edges.late != 0 || nb_enable_edges.late != 0)
      errors = errors + 1;
    if (port_phases.edges + 1 < root_phases.edges || root_phases.edges == 0) begin
      $display("error: %0d edges at clk_core_out for %0d at the mux output", port_phases.edges, root_phases.edges);
      errors = errors + 1;
    end
`ifdef SDF
    if (root_rise <= 0 || root_fall <= 0) begin
      $display("error: root delay not annotated");
      errors = errors + 1;
    end
    if (port_rise <= 0 || port_fall <= 0) begin
      $display("error: delay from the root to clk_core_out not annotated");
      errors = errors + 1;
    end
`endif
    if (root_phases.min_high >= limit_pulse && root_phases.min_low >= limit_pulse &&
        port_phases.min_high >= limit_pulse && port_phases.min_low >= limit_pulse &&
        worst_cycles > 0 && worst_cycles <= limit_cycles && errors == 0)
      $display("MODESWITCH PASS");
    else
      $display("MODESWITCH FAIL");
    $finish;
  end
endmodule

// shortest high and low phase of a clock, and its rising edges, while measuring
module mode_switch_phases (
  input clock,
  input measuring
);
  real last_rise = 0;
  real last_fall = 0;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  integer edges = 0;
  always @(clock) begin
    if (clock === 1'b1) begin
      if (measuring && last_fall > 0 && $realtime - last_fall < min_low) min_low = $realtime - last_fall;
      if (measuring) edges = edges + 1;
      last_rise = $realtime;
    end
    if (clock === 1'b0) begin
      if (measuring && last_rise > 0 && $realtime - last_rise < min_high) min_high = $realtime - last_rise;
      last_fall = $realtime;
    end
  end
endmodule

// A gate enable may change only while its clock is low, within delay_limit
// of the falling edge. The limit covers the enable flop's clock-to-output
// delay at ss and its clock skew to the gate in a netlist, and leaves more
// than 4 ns to the next rising edge, so a change that the gate's latch could
// catch as it closes always fails.
module mode_switch_enable (
  input clock,
  input enable,
  input judging
);
  real delay_limit = 2.0;
  real last_fall = -1.0e9;
  real longest = 0;
  integer changes = 0;
  integer late = 0;
  always @(clock) if (clock === 1'b0) last_fall = $realtime;
  always @(enable) begin
    if (judging) begin
      changes = changes + 1;
      if (clock !== 1'b0 || $realtime - last_fall > delay_limit || (enable !== 1'b0 && enable !== 1'b1)) begin
        late = late + 1;
        if (late <= 5)
          $display("error: %m to %b at %0.3f ns, clock %b, %0.3f ns after its falling edge", enable, $realtime,
                   clock, $realtime - last_fall);
      end else if ($realtime - last_fall > longest) begin
        longest = $realtime - last_fall;
      end
    end
  end
endmodule
