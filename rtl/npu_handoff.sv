module npu_handoff (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         busy,
  input  logic         scan_en,
  input  logic         close,
  input  logic [383:0] hold,
  input  logic [127:0] scale,
  input  logic [79:0]  shift,
  input  logic         relu_en,
  output logic         shift_out,
  output logic         byte_we,
  output logic [3:0]   byte_index,
  output logic [7:0]   byte_out
);

  logic       pipe_clk;
  logic       run_q;
  logic [3:0] channel_q;
  logic       mid_valid_q;
  logic [3:0] mid_channel_q;
  logic       out_valid_q;
  logic [3:0] out_channel_q;
  logic [7:0] result;

  npu_clock_gate u_gate (
    .clk(clk),
    .enable(busy || !rst_n),
    .test_enable(scan_en),
    .gclk(pipe_clk)
  );

  // conv2's delay line moves on while conv1's hold register fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_out <= 1'b0;
    end else begin
      shift_out <= close;
    end
  end

  // one channel a cycle from the hold register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      channel_q <= 4'd0;
    end else if (shift_out) begin
      run_q <= 1'b1;
      channel_q <= 4'd0;
    end else if (run_q) begin
      run_q <= channel_q != 4'd15;
      channel_q <= channel_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      byte_we <= 1'b0;
    end else begin
      mid_valid_q <= run_q;
      out_valid_q <= mid_valid_q;
      byte_we <= out_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mid_channel_q <= channel_q;
    out_channel_q <= mid_channel_q;
    byte_index <= out_channel_q;
  end

  npu_requant u_requant (
    .clk(pipe_clk),
    .value(hold[24*channel_q +: 24]),
    .scale(scale[8*channel_q +: 8]),
    .shift(shift[5*channel_q +: 5]),
    .relu(relu_en),
    .result(result)
  );

  // byte register on the conv1 side of the gap
  always_ff @(posedge pipe_clk) begin
    byte_out <= result;
  end

endmodule
