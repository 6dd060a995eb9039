module npu_requant (
  input  logic        clk,
  input  logic [23:0] value,
  input  logic [7:0]  scale,
  input  logic [4:0]  shift,
  input  logic        relu,
  output logic [7:0]  result
);

  logic signed [23:0] value_q;
  logic [7:0]         scale_q;
  logic [4:0]         shift_q;
  logic               relu_q;
  logic signed [33:0] value_wide;
  logic signed [33:0] scale_wide;
  logic signed [33:0] rounding;
  logic signed [33:0] product_q;
  logic [4:0]         product_shift_q;
  logic               product_relu_q;
  logic signed [33:0] shifted;
  logic [7:0]         saturated;

  // stage 1
  always_ff @(posedge clk) begin
    value_q <= value;
    scale_q <= scale;
    shift_q <= shift;
    relu_q <= relu;
  end

  // scale and round
  assign value_wide = 34'(value_q);
  assign scale_wide = $signed({26'd0, scale_q});
  assign rounding = (shift_q == 5'd0) ? 34'sd0 : (34'sd1 <<< (shift_q - 5'd1));

  always_ff @(posedge clk) begin
    product_q <= value_wide * scale_wide + rounding;
    product_shift_q <= shift_q;
    product_relu_q <= relu_q;
  end

  // shift and saturate, registered outside
  assign shifted = product_q >>> product_shift_q;

  always_comb begin
    if (shifted > 34'sd127) begin
      saturated = 8'h7f;
    end else if (shifted < -34'sd128) begin
      saturated = 8'h80;
    end else begin
      saturated = shifted[7:0];
    end
  end

  assign result = (product_relu_q && saturated[7]) ? 8'h00 : saturated;

endmodule
