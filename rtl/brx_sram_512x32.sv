module brx_sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  mask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic [31:0] unused_port1_rdata;
  logic        read_pending;

  // port 1 is tied inactive
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~select),
    .web0(~write),
    .wmask0(mask),
    .addr0(addr),
    .din0(wdata),
    .dout0(macro_rdata),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1('0),
    .dout1(unused_port1_rdata)
  );

  // the macro drives its output after the falling edge and leaves it unknown
  // between reads, so the capture flop loads only in the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= select && !write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
