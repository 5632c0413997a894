module brx_clock_mux_inverter (
  input  logic a,
  output logic y
);

  sky130_fd_sc_hd__clkinv_2 u_cell (
    .A(a),
    .Y(y)
  );

endmodule
