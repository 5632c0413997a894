module brx_clock_mux_nor (
  input  logic a,
  input  logic b,
  output logic y
);

  sky130_fd_sc_hd__nor2_2 u_cell (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
