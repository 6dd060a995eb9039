module npu_skip_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         send,
  input  logic [1:0]   send_part,
  input  logic         write,
  input  logic         read,
  input  logic [127:0] pixel,
  input  logic [8:0]   offset,

  output logic         east_ce,
  output logic         east_we,
  output logic [7:0]   east_addr,
  output logic         east_part_write,
  output logic         east_part_read,
  output logic         east_part_bank,
  output logic [1:0]   east_part_index,
  output logic [31:0]  east_part_data
);

  logic         bank0_clk;
  logic         cross_clk;
  logic [8:0]   write_ptr;
  logic [8:0]   read_ptr;

  logic         bank0_ce_q;
  logic         bank0_we_q;
  logic [7:0]   bank0_addr_q;
  logic         op_rd_q;
  logic         op_bank_q;
  logic         capture_q;
  logic         capture_bank_q;
  logic [127:0] bank0_data;
  logic [127:0] bank0_q;
  logic         xfer_q;
  logic         xfer_bank_q;
  logic [1:0]   xfer_part_q;

  // one write and one read a slot
  assign read_ptr = write_ptr - offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
    end else if (read) begin
      write_ptr <= write_ptr + 9'd1;
    end
  end

  // bank controls, bank 0 here and bank 1 across the gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank0_ce_q <= 1'b0;
      east_ce <= 1'b0;
      bank0_we_q <= 1'b0;
      east_we <= 1'b0;
      op_rd_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      bank0_ce_q <= (write && !write_ptr[0]) || (read && !read_ptr[0]);
      east_ce <= (write && write_ptr[0]) || (read && read_ptr[0]);
      bank0_we_q <= write && !write_ptr[0];
      east_we <= write && write_ptr[0];
      op_rd_q <= read;
      capture_q <= op_rd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank0_addr_q <= write_ptr[8:1];
      east_addr <= write_ptr[8:1];
    end else if (read) begin
      bank0_addr_q <= read_ptr[8:1];
      east_addr <= read_ptr[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      op_bank_q <= read_ptr[0];
    end
    capture_bank_q <= op_bank_q;
  end

  npu_sram_256x128 u_bank0 (
    .clk(clk),
    .ce(bank0_ce_q),
    .we(bank0_we_q),
    .addr(bank0_addr_q),
    .wdata(pixel),
    .rdata(bank0_data)
  );

  // read data registered beside the bank
  npu_clock_gate u_bank0_gate (
    .clk(clk),
    .enable((capture_q && !capture_bank_q) || !rst_n),
    .test_enable(scan_en),
    .gclk(bank0_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0_q <= bank0_data;
  end

  // skip pixel read, four parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_q <= 1'b0;
      xfer_part_q <= 2'd0;
    end else if (capture_q) begin
      xfer_q <= 1'b1;
      xfer_part_q <= 2'd0;
    end else if (xfer_q) begin
      xfer_q <= xfer_part_q != 2'd3;
      xfer_part_q <= xfer_part_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      xfer_bank_q <= capture_bank_q;
    end
  end

  // 32 bits a cycle across the gap: the east bank's write data, then the skip
  // pixel read from bank 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_part_write <= 1'b0;
      east_part_read <= 1'b0;
    end else begin
      east_part_write <= send;
      east_part_read <= xfer_q;
    end
  end

  always_ff @(posedge clk) begin
    east_part_index <= send ? send_part : xfer_part_q;
    east_part_bank <= xfer_bank_q;
  end

  npu_clock_gate u_cross_gate (
    .clk(clk),
    .enable(send || xfer_q || !rst_n),
    .test_enable(scan_en),
    .gclk(cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    east_part_data <= send ? pixel[32*send_part +: 32] : bank0_q[32*xfer_part_q +: 32];
  end

  // assertions wait for the first reset, because a simulation may start
  // from any state; synthesis drops this flag with the assertions
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !(read && write))
    else $error("skip fifo read and write requested in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !(send && xfer_q))
    else $error("skip fifo write and read parts meet at the gap");

endmodule
