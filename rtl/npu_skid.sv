module npu_skid #(
  parameter int WIDTH = 131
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid_next;

  wire take = in_valid && in_ready;
  wire out_free = !out_valid || out_ready;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !out_ready;
    end else begin
      skid_valid_next = take && !out_free;
    end
  end

  // output entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || take;
    end
  end

  // the output word resets too, so that sideband carried in it is never
  // unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (take) begin
        out_data <= in_data;
      end
    end
  end

  // second entry, filled while the output stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !out_free) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !skid_valid_next;
    end
  end

endmodule
