module brx_clock_mux_select (
  input  logic a0,
  input  logic a1,
  input  logic select,
  output logic y
);

  // inverting: y = ~(select ? a1 : a0)
  sky130_fd_sc_hd__mux2i_4 u_cell (
    .A0(a0),
    .A1(a1),
    .S(select),
    .Y(y)
  );

endmodule
