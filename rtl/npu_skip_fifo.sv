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
  output logic [127:0] skip
);

  logic         bank0_clk;
  logic         bank1_clk;
  logic [8:0]   write_ptr;
  logic [8:0]   read_ptr;
  logic [127:0] east_wdata;

  logic         bank0_ce_q;
  logic         bank1_ce_q;
  logic         bank0_we_q;
  logic         bank1_we_q;
  logic [7:0]   bank0_addr_q;
  logic [7:0]   bank1_addr_q;
  logic         op_rd_q;
  logic         op_bank_q;
  logic         capture_q;
  logic         capture_bank_q;
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;
  logic [127:0] bank0_q;
  logic [127:0] bank1_q;
  logic         xfer_q;
  logic         xfer_bank_q;
  logic [1:0]   xfer_part_q;
  logic [127:0] xfer_word;

  // write data to the east bank, 32 bits a cycle
  for (genvar p = 0; p < 4; p++) begin : g_send
    logic        send_clk;
    logic [31:0] part_q;

    npu_clock_gate u_gate (
      .clk(clk),
      .enable((send && (send_part == 2'(p))) || !rst_n),
      .test_enable(scan_en),
      .gclk(send_clk)
    );

    always_ff @(posedge send_clk) begin
      part_q <= pixel[32*p +: 32];
    end

    assign east_wdata[32*p +: 32] = part_q;
  end

  // one write and one read a slot
  assign read_ptr = write_ptr - offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
    end else if (read) begin
      write_ptr <= write_ptr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank0_ce_q <= 1'b0;
      bank1_ce_q <= 1'b0;
      bank0_we_q <= 1'b0;
      bank1_we_q <= 1'b0;
      op_rd_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      bank0_ce_q <= (write && !write_ptr[0]) || (read && !read_ptr[0]);
      bank1_ce_q <= (write && write_ptr[0]) || (read && read_ptr[0]);
      bank0_we_q <= write && !write_ptr[0];
      bank1_we_q <= write && write_ptr[0];
      op_rd_q <= read;
      capture_q <= op_rd_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank0_addr_q <= write_ptr[8:1];
      bank1_addr_q <= write_ptr[8:1];
    end else if (read) begin
      bank0_addr_q <= read_ptr[8:1];
      bank1_addr_q <= read_ptr[8:1];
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

  npu_sram_256x128 u_bank1 (
    .clk(clk),
    .ce(bank1_ce_q),
    .we(bank1_we_q),
    .addr(bank1_addr_q),
    .wdata(east_wdata),
    .rdata(bank1_data)
  );

  // read data registered beside each bank
  npu_clock_gate u_bank0_gate (
    .clk(clk),
    .enable((capture_q && !capture_bank_q) || !rst_n),
    .test_enable(scan_en),
    .gclk(bank0_clk)
  );

  npu_clock_gate u_bank1_gate (
    .clk(clk),
    .enable((capture_q && capture_bank_q) || !rst_n),
    .test_enable(scan_en),
    .gclk(bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0_q <= bank0_data;
  end

  always_ff @(posedge bank1_clk) begin
    bank1_q <= bank1_data;
  end

  // skip pixel to the skip add, 32 bits a cycle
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

  assign xfer_word = xfer_bank_q ? bank1_q : bank0_q;

  for (genvar p = 0; p < 4; p++) begin : g_xfer
    logic        xfer_clk;
    logic [31:0] part_q;

    npu_clock_gate u_gate (
      .clk(clk),
      .enable((xfer_q && (xfer_part_q == 2'(p))) || !rst_n),
      .test_enable(scan_en),
      .gclk(xfer_clk)
    );

    always_ff @(posedge xfer_clk) begin
      part_q <= xfer_word[32*p +: 32];
    end

    assign skip[32*p +: 32] = part_q;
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

endmodule
