module npu_conv_param #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             we,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] q
);

  logic write_clk;

  // clocked only by its own write strobe, and open during reset
  npu_clock_gate u_gate (
    .clk(clk),
    .enable(we || !rst_n),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= wdata;
    end
  end

endmodule
