module npu_rowbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd,
  input  logic         wr,
  input  logic         sel,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic [1:0]   ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic         op_rd_q;
  logic         op_sel_q;
  logic         capture_q;
  logic         capture_sel_q;
  logic         data_clk;
  logic [127:0] row0_data;
  logic [127:0] row1_data;

  // macro controls, registered beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 2'b00;
      we_q <= 1'b0;
      op_rd_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      ce_q[0] <= (rd || wr) && !sel;
      ce_q[1] <= (rd || wr) && sel;
      we_q <= wr;
      op_rd_q <= rd;
      capture_q <= op_rd_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    op_sel_q <= sel;
    capture_sel_q <= op_sel_q;
  end

  npu_sram_256x128 u_row0 (
    .clk(clk),
    .ce(ce_q[0]),
    .we(we_q),
    .addr(addr_q),
    .wdata(wr_data),
    .rdata(row0_data)
  );

  npu_sram_256x128 u_row1 (
    .clk(clk),
    .ce(ce_q[1]),
    .we(we_q),
    .addr(addr_q),
    .wdata(wr_data),
    .rdata(row1_data)
  );

  // read data is taken only in the cycle after a read
  npu_clock_gate u_data_gate (
    .clk(clk),
    .enable(capture_q || !rst_n),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= capture_sel_q ? row1_data : row0_data;
  end

  // assertions wait for the first reset, because a simulation may start
  // from any state; synthesis drops this flag with the assertions
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // read and write share one address
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !(rd && wr))
    else $error("row buffer read and write requested in one cycle");

endmodule
