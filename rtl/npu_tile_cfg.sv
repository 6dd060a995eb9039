module npu_tile_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_target,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         idle,
  output logic         accept,
  output logic         relu_en,
  output logic [8:0]   skip_offset,
  output logic [2:0]   skip_shift,
  output logic         conv1_we,
  output logic         conv2_we,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data
);

  logic        valid_q;
  logic [1:0]  target_q;
  logic [9:0]  addr_q;
  logic [31:0] data_q;
  logic        store_write;
  logic [2:0]  part_we;
  logic [2:0]  part_clk;
  logic [31:0] part0_q;
  logic [31:0] part1_q;
  logic [31:0] part2_q;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    target_q <= cfg_target;
    addr_q <= cfg_addr;
    data_q <= cfg_data;
  end

  // a write is taken only while the tile is idle
  assign accept = valid_q && idle;

  // tile registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relu_en <= 1'b0;
    end else if (accept && (target_q == 2'd0) && (addr_q == 10'd0)) begin
      relu_en <= data_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_offset <= 9'd483;
      skip_shift <= 3'd0;
    end else if (accept && (target_q == 2'd0) && (addr_q == 10'd1)) begin
      skip_offset <= data_q[8:0];
      skip_shift <= data_q[18:16];
    end
  end

  // word assembly, parts 0 to 2
  assign store_write = accept && ((target_q == 2'd1) || (target_q == 2'd2));

  for (genvar p = 0; p < 3; p++) begin : g_part
    assign part_we[p] = store_write && (addr_q[1:0] == 2'(p));

    npu_clock_gate u_gate (
      .clk(clk),
      .enable(part_we[p] || !rst_n),
      .test_enable(scan_en),
      .gclk(part_clk[p])
    );
  end

  always_ff @(posedge part_clk[0]) begin
    part0_q <= data_q;
  end

  always_ff @(posedge part_clk[1]) begin
    part1_q <= data_q;
  end

  always_ff @(posedge part_clk[2]) begin
    part2_q <= data_q;
  end

  // part 3 writes the whole word
  assign conv1_we = store_write && (target_q == 2'd1) && (addr_q[1:0] == 2'd3);
  assign conv2_we = store_write && (target_q == 2'd2) && (addr_q[1:0] == 2'd3);
  assign word_addr = addr_q[9:2];
  assign word_data = {data_q, part2_q, part1_q, part0_q};

endmodule
