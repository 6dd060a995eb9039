module npu_axi_data_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_strobe,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [63:0]  out_strobe,
  output logic         out_last
);

  logic [8:0] group_in_ready;
  logic [8:0] group_out_valid;

  // groups 0 to 8 stand over the west strip, the seven channels and the east
  // strip in order, each with its own copy of the handshake, so that its
  // enables stay local and only in_valid and out_ready cross the die
  // keep_hierarchy on each group, which yosys's flatten honours; in a flat netlist abc -dff merges the copies

  // lane 0
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[0]),
    .in_data({in_data[63:0], in_strobe[7:0]}),
    .out_valid(group_out_valid[0]),
    .out_ready(out_ready),
    .out_data({out_data[63:0], out_strobe[7:0]})
  );

  // lane 1
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[1]),
    .in_data({in_data[127:64], in_strobe[15:8]}),
    .out_valid(group_out_valid[1]),
    .out_ready(out_ready),
    .out_data({out_data[127:64], out_strobe[15:8]})
  );

  // lane 2
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[2]),
    .in_data({in_data[191:128], in_strobe[23:16]}),
    .out_valid(group_out_valid[2]),
    .out_ready(out_ready),
    .out_data({out_data[191:128], out_strobe[23:16]})
  );

  // lane 3
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[3]),
    .in_data({in_data[255:192], in_strobe[31:24]}),
    .out_valid(group_out_valid[3]),
    .out_ready(out_ready),
    .out_data({out_data[255:192], out_strobe[31:24]})
  );

  // wlast, centre
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(1)
  ) u_group_4 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[4]),
    .in_data(in_last),
    .out_valid(group_out_valid[4]),
    .out_ready(out_ready),
    .out_data(out_last)
  );

  // lane 4
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_5 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[5]),
    .in_data({in_data[319:256], in_strobe[39:32]}),
    .out_valid(group_out_valid[5]),
    .out_ready(out_ready),
    .out_data({out_data[319:256], out_strobe[39:32]})
  );

  // lane 5
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_6 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[6]),
    .in_data({in_data[383:320], in_strobe[47:40]}),
    .out_valid(group_out_valid[6]),
    .out_ready(out_ready),
    .out_data({out_data[383:320], out_strobe[47:40]})
  );

  // lane 6
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_7 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[7]),
    .in_data({in_data[447:384], in_strobe[55:48]}),
    .out_valid(group_out_valid[7]),
    .out_ready(out_ready),
    .out_data({out_data[447:384], out_strobe[55:48]})
  );

  // lane 7
  (* keep_hierarchy *)
  npu_axi_slice #(
    .WIDTH(72)
  ) u_group_8 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(group_in_ready[8]),
    .in_data({in_data[511:448], in_strobe[63:56]}),
    .out_valid(group_out_valid[8]),
    .out_ready(out_ready),
    .out_data({out_data[511:448], out_strobe[63:56]})
  );

  // handshake outputs from the centre group, beside their pins
  assign in_ready = group_in_ready[4];
  assign out_valid = group_out_valid[4];

  // assertions wait for the first reset, because a simulation may start
  // from any state; synthesis drops this flag with the assertions
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // groups in step
  always_ff @(posedge clk) begin
    if (rst_n && assert_armed) begin
      ready_in_step : assert (group_in_ready == {9{in_ready}});
      valid_in_step : assert (group_out_valid == {9{out_valid}});
    end
  end

endmodule
