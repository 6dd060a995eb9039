module npu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  npu_sync u_sync (
    .clk(clk),
    .d(rst_async_n),
    .q(rst_n)
  );

endmodule
