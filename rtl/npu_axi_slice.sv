module npu_axi_slice #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid_next;
  logic             ready_reg;

  wire accept = in_valid && in_ready;
  wire advance = !out_valid || out_ready;

  always_comb begin
    if (spare_valid) begin
      spare_valid_next = !out_ready;
    end else begin
      spare_valid_next = accept && !advance;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || accept;
    end
  end

  // payload registers load without regard to valid, which keeps one mux level per bit
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare register, follows the input while empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // ready from a register, so the south input never reaches the north output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= !spare_valid_next;
    end
  end

  // the register alone would still be high at the edge that clears the
  // slice and take a beat there, so the active reset holds ready low
  assign in_ready = ready_reg && rst_n;

endmodule
