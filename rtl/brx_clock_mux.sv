module brx_clock_mux (
  input  logic clk_wb,
  input  logic clk_nb,
  input  logic aclk,
  input  logic scan_clk,
  input  logic test_mode,
  // shift and capture differ only in the flops, so the clocking ignores scan_en
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  // both an asynchronous reset and the input of the synchronous clears
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic aresetn,

  // aclk register, synchronized here into clk_wb
  input  logic select_narrowband,

  output logic clk_core,
  output logic clk_core_out,
  output logic aclk_int,
  // source that drives clk_core, in clk_core
  output logic active_narrowband,

  // clk_core resets: asynchronous assert, and both edges synchronized
  output logic core_rst_n,
  output logic core_sram_rst_n,
  output logic core_areset_n,
  // aclk resets
  output logic aclk_rst_n,
  output logic aclk_areset_n
);

  logic wb_clear_sync_n;
  logic nb_reset_sync_n;
  logic wb_clear_n;
  logic nb_rst_n;

  logic select_wb;
  logic nb_enable_wb;
  logic wb_wanted;
  logic wb_claim;
  logic wb_enable;
  logic wb_claim_nb;
  logic nb_enable;

  logic gated_wb;
  logic gated_nb;
  logic functional_n;
  logic scan_core_n;
  logic aclk_n;
  logic scan_aclk_n;
  logic clk_core_out_n;

  logic core_reset_sync_n;
  logic core_sram_reset_sync_n;
  logic core_areset_sync_n;
  logic aclk_reset_sync_n;
  logic aclk_areset_sync_n;

  // source clock resets
  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_wb_reset (
    .clk(clk_wb),
    .rst_n(1'b1),
    .d(rst_n),
    .q(wb_clear_sync_n)
  );

  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_nb_reset (
    .clk(clk_nb),
    .rst_n(rst_n),
    .d(1'b1),
    .q(nb_reset_sync_n)
  );

  assign wb_clear_n = test_mode ? rst_n : wb_clear_sync_n;
  assign nb_rst_n = test_mode ? rst_n : nb_reset_sync_n;

  // Only the wideband side reads the select. It claims the clock, and the
  // narrowband side runs whenever it sees no claim. A claim is raised only
  // while the narrowband enable is seen high, clk_wb starts once that enable
  // is seen low, and the claim is dropped only after clk_wb has stopped, so
  // the two enables never overlap however fast the select changes.
  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_select_sync (
    .clk(clk_wb),
    .rst_n(1'b1),
    .d(select_narrowband),
    .q(select_wb)
  );

  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_nb_enable_sync (
    .clk(clk_wb),
    .rst_n(1'b1),
    .d(nb_enable),
    .q(nb_enable_wb)
  );

  // A reset stops clk_nb at its next falling edge and claims clk_wb two edges
  // later, when the synchronized narrowband enable can no longer hold a value
  // from before the reset. clk_core thus runs on clk_wb during reset, as the
  // synchronous clears and the SRAM pins need.
  assign wb_wanted = !select_wb || !wb_clear_n;

  always_ff @(negedge clk_wb) begin
    if (!wb_clear_n) begin
      wb_claim <= 1'b1;
    end else if (wb_wanted && nb_enable_wb) begin
      wb_claim <= 1'b1;
    end else if (!wb_wanted && !nb_enable_wb) begin
      wb_claim <= 1'b0;
    end
  end

  always_ff @(negedge clk_wb) begin
    wb_enable <= wb_wanted && wb_claim && !nb_enable_wb;
  end

  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_claim_sync (
    .clk(clk_nb),
    .rst_n(nb_rst_n),
    .d(wb_claim),
    .q(wb_claim_nb)
  );

  // The enable takes the reset at a falling edge like any other change, so that
  // the gate's latch never sees it move near a rising edge of clk_nb.
  always_ff @(negedge clk_nb) begin
    nb_enable <= nb_rst_n && !wb_claim_nb;
  end

  // source gates
  brx_clock_mux_gate u_gate_wb (
    .clk(clk_wb),
    .enable(wb_enable),
    .gated_clk(gated_wb)
  );

  brx_clock_mux_gate u_gate_nb (
    .clk(clk_nb),
    .enable(nb_enable),
    .gated_clk(gated_nb)
  );

  // core root: two inverting stages on every path
  brx_clock_mux_nor u_root_nor (
    .a(gated_wb),
    .b(gated_nb),
    .y(functional_n)
  );

  brx_clock_mux_inverter u_scan_inv (
    .a(scan_clk),
    .y(scan_core_n)
  );

  brx_clock_mux_select u_core_mux (
    .a0(functional_n),
    .a1(scan_core_n),
    .select(test_mode),
    .y(clk_core)
  );

  // forwarded core clock
  // Two equal inverters keep the rise and fall delays matched, so the port's duty cycle
  // follows clk_core.
  brx_clock_mux_inverter u_core_out_inv (
    .a(clk_core),
    .y(clk_core_out_n)
  );

  brx_clock_mux_inverter u_core_out_drv (
    .a(clk_core_out_n),
    .y(clk_core_out)
  );

  // aclk root
  brx_clock_mux_inverter u_aclk_inv (
    .a(aclk),
    .y(aclk_n)
  );

  brx_clock_mux_inverter u_aclk_scan_inv (
    .a(scan_clk),
    .y(scan_aclk_n)
  );

  brx_clock_mux_select u_aclk_mux (
    .a0(aclk_n),
    .a1(scan_aclk_n),
    .select(test_mode),
    .y(aclk_int)
  );

  // clk_core resets and clock status
  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_reset_sync_n)
  );

  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_sram_reset (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_sram_reset_sync_n)
  );

  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_areset (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(aresetn),
    .q(core_areset_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_reset_sync_n;
  assign core_sram_rst_n = test_mode ? rst_n : core_sram_reset_sync_n;
  assign core_areset_n = test_mode ? rst_n : core_areset_sync_n;

  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_active_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(nb_enable),
    .q(active_narrowband)
  );

  // aclk resets
  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_aclk_reset (
    .clk(aclk_int),
    .rst_n(1'b1),
    .d(rst_n),
    .q(aclk_reset_sync_n)
  );

  brx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_aclk_areset (
    .clk(aclk_int),
    .rst_n(1'b1),
    .d(aresetn),
    .q(aclk_areset_sync_n)
  );

  assign aclk_rst_n = test_mode ? rst_n : aclk_reset_sync_n;
  assign aclk_areset_n = test_mode ? rst_n : aclk_areset_sync_n;

endmodule
