module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  // port 1 is not modelled
  /* verilator lint_off UNUSEDSIGNAL */
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  /* verilator lint_on UNUSEDSIGNAL */
  output     [31:0] dout1
);

  reg [31:0] memory [0:511];
  reg        select;
  reg        write;
  reg [3:0]  mask;
  reg [8:0]  address;
  reg [31:0] data;
  integer    i;

  // port 0 inputs are registered on the rising edge
  always @(posedge clk0) begin
    select <= !csb0;
    write <= !web0;
    mask <= wmask0;
    address <= addr0;
    data <= din0;
  end

  // the array is written and read on the falling edge
  always @(negedge clk0) begin
    if (select && write) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (mask[i]) memory[address][8*i +: 8] <= data[8*i +: 8];
      end
    end
    if (select && !write) begin
      dout0 <= memory[address];
    end
  end

  assign dout1 = 32'd0;

endmodule
