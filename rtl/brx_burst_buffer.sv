module brx_burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,
  input  logic        running,

  // every accepted sample
  input  logic        write_valid,
  input  logic [23:0] write_data,
  // address of the last sample written at the SRAMs
  output logic        written,
  output logic [10:0] last_written,

  // replay
  input  logic        read_start,
  input  logic [10:0] read_start_addr,
  input  logic        read_enable,
  input  logic        read_stop,
  output logic        read_valid,
  output logic [11:0] read_i,
  output logic [11:0] read_q,
  output logic        overflow
);

  // write address, restarting with every run
  logic [10:0] write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_count <= '0;
    else if (!running)
      write_count <= '0;
    else if (write_valid)
      write_count <= write_count + 11'd1;
  end

  // one register stage carries the writes across the die
  logic        write_pending;
  logic [10:0] write_addr;
  logic [23:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= write_valid;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_addr <= write_count;
      write_word <= write_data;
    end
  end

  // replay pointer
  logic        replay;
  logic [10:0] read_addr;
  logic [10:0] age;
  logic        too_old;
  logic        collision;
  logic        read_issue;

  assign age = write_addr - read_addr;
  assign too_old = replay && write_pending && age >= 11'd2040;
  assign collision = write_pending && write_addr[1:0] == read_addr[1:0];
  assign read_issue = replay && read_enable && !too_old && read_addr != last_written && !collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= too_old;
      if (read_start)
        replay <= 1'b1;
      else if (read_stop || too_old)
        replay <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_addr <= '0;
    else if (read_start)
      read_addr <= read_start_addr;
    else if (read_issue)
      read_addr <= read_addr + 11'd1;
  end

  // last sample handed to the SRAMs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      last_written <= '1;
    end else begin
      written <= write_pending;
      if (write_pending)
        last_written <= write_addr;
    end
  end

  // bank pins: the write has priority, a read on the same bank waits a cycle
  logic [3:0]  bank_select;
  logic [3:0]  bank_write;
  logic [8:0]  bank_addr [4];
  logic [23:0] bank_wdata;
  logic [31:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    if (!sram_rst_n) begin
      bank_select <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_select[b] <= (write_pending && write_addr[1:0] == 2'(b)) || (read_issue && read_addr[1:0] == 2'(b));
        bank_write[b] <= write_pending && write_addr[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending)
      bank_wdata <= write_word;
    for (int b = 0; b < 4; b++) begin
      if (write_pending && write_addr[1:0] == 2'(b))
        bank_addr[b] <= write_addr[10:2];
      else if (read_issue && read_addr[1:0] == 2'(b))
        bank_addr[b] <= read_addr[10:2];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    brx_sram_512x32 u_bank (
      .clk   (clk),
      .select(bank_select[b]),
      .write (bank_write[b]),
      .mask  (4'hf),
      .addr  (bank_addr[b]),
      .wdata ({8'h00, bank_wdata}),
      .rdata (bank_rdata[b])
    );
  end

  // read data two edges after the pins, then one register stage
  logic [2:0] read_at;
  logic [1:0] read_bank [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_at <= '0;
    else if (read_start)
      read_at <= '0;
    else
      read_at <= {read_at[1:0], read_issue};
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= read_addr[1:0];
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_at[2] && !read_start;
  end

  always_ff @(posedge clk) begin
    if (read_at[2]) begin
      read_i <= bank_rdata[read_bank[2]][11:0];
      read_q <= bank_rdata[read_bank[2]][23:12];
    end
  end

endmodule
