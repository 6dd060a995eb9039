module npu_skip_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic         part_write,
  input  logic         part_read,
  input  logic         part_bank,
  input  logic [1:0]   part_index,
  input  logic [31:0]  part_data,
  output logic [127:0] skip
);

  logic         read_q;
  logic         data_clk;
  logic [127:0] wdata;
  logic [127:0] bank1_data;
  logic [127:0] bank1_q;

  // write word, assembled beside the bank
  for (genvar p = 0; p < 4; p++) begin : g_write
    logic        part_clk;
    logic [31:0] part_q;

    npu_clock_gate u_gate (
      .clk(clk),
      .enable((part_write && (part_index == 2'(p))) || !rst_n),
      .test_enable(scan_en),
      .gclk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_q <= part_data;
    end

    assign wdata[32*p +: 32] = part_q;
  end

  npu_sram_256x128 u_bank1 (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(bank1_data)
  );

  // read data registered beside the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce && !we;
    end
  end

  npu_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_q || !rst_n),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank1_q <= bank1_data;
  end

  // skip pixel to the skip add, from this bank or 32 bits a cycle from bank 0
  for (genvar p = 0; p < 4; p++) begin : g_skip
    logic        part_clk;
    logic [31:0] part_q;

    npu_clock_gate u_gate (
      .clk(clk),
      .enable((part_read && (part_index == 2'(p))) || !rst_n),
      .test_enable(scan_en),
      .gclk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_q <= part_bank ? bank1_q[32*p +: 32] : part_data;
    end

    assign skip[32*p +: 32] = part_q;
  end

endmodule
