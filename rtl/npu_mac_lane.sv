module npu_mac_lane (
  input  logic        clk,
  input  logic        weight_en,
  input  logic [7:0]  weight_in,
  input  logic [7:0]  activation,
  input  logic        product_en,
  input  logic        acc_en,
  input  logic        acc_first,
  input  logic [23:0] bias,
  output logic [23:0] acc
);

  logic signed [7:0]  weight_q;
  logic signed [15:0] product_q;
  logic [23:0]        addend;
  logic [23:0]        product_wide;

  // weight byte from the macro
  always_ff @(posedge clk) begin
    if (weight_en) begin
      weight_q <= weight_in;
    end
  end

  always_ff @(posedge clk) begin
    if (product_en) begin
      product_q <= weight_q * $signed(activation);
    end
  end

  // accumulate loop; the bias replaces the sum at a slot's first product
  assign addend = acc_first ? bias : acc;
  assign product_wide = {{8{product_q[15]}}, product_q};

  always_ff @(posedge clk) begin
    if (acc_en) begin
      acc <= addend + product_wide;
    end
  end

endmodule
