module npu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // two-flop synchronizer; no reset, so both stages can be scan flops
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
