module npu_mac_lane (
  input  logic        clk,
  input  logic        weight_clk,
  input  logic [7:0]  weight_in,
  input  logic [7:0]  activation_in,
  input  logic        acc_first,
  input  logic [23:0] bias,
  output logic [23:0] acc
);

  logic signed [7:0]  weight_q;
  logic signed [7:0]  activation_q;
  logic signed [15:0] product_q;
  logic [23:0]        addend;
  logic [23:0]        product_wide;

  // weight byte from the macro, clocked only in the cycle after a read
  always_ff @(posedge weight_clk) begin
    weight_q <= weight_in;
  end

  // activation byte, one copy a lane
  always_ff @(posedge clk) begin
    activation_q <= activation_in;
  end

  // product and sum run freely; only the bias load at a slot's first product and the
  // hold capture after its last one give them meaning
  always_ff @(posedge clk) begin
    product_q <= weight_q * activation_q;
  end

  // accumulate loop
  assign addend = acc_first ? bias : acc;
  assign product_wide = {{8{product_q[15]}}, product_q};

  always_ff @(posedge clk) begin
    acc <= addend + product_wide;
  end

endmodule
