module npu_tile_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_target,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        idle,
  output logic        accept,
  output logic        relu_en,
  output logic [8:0]  skip_offset,
  output logic [2:0]  skip_shift,
  output logic        conv1_write,
  output logic        conv2_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_data
);

  logic        valid_q;
  logic [1:0]  target_q;
  logic [9:0]  addr_q;
  logic [31:0] data_q;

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

  // bus words to the weight stores; each convolution assembles its own 128-bit words
  assign conv1_write = accept && (target_q == 2'd1);
  assign conv2_write = accept && (target_q == 2'd2);
  assign bus_addr = addr_q;
  assign bus_data = data_q;

endmodule
