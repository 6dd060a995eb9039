module npu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // the kit's integrated clock gate, instantiated so that simulation and
  // timing see the same latch
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
