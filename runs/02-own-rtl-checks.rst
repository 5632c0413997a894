Run 02: reset and mode-switch checks on the RTL
===============================================

Runs: ``scripts/reset_x_check.sh`` and ``scripts/mode_switch_check.sh`` on
the RTL of the integration commit, converted to plain Verilog by Yosys and
simulated in Icarus with the kit's functional cell models and the project's
SRAM models. Zero delay: the duty distortion of the root is not measured
here and waits for the routed netlist with SDF.

.. table:: Results

   ===================================  ==========  ======
   Figure                               Result      Limit
   ===================================  ==========  ======
   control outputs unknown after reset  0 of 650    0
   shortest clk_core high phase         6.098 ns    6.0 ns
   shortest clk_core low phase          6.098 ns    6.0 ns
   longest switch, clk_nb cycles        5.41        8
   ===================================  ==========  ======

Both checks were seen to fail on a bad input. With rst_n and aresetn held
unknown (``+no_reset``) the reset check reports 650 unknown samples of 650.
With a copy of the clock mux whose enables follow the select directly,
without the claim handshake, the mode-switch check measures a 0.217 ns low
phase and fails.
