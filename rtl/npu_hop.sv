module npu_hop #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_in_n,
  output logic         rst_out_n,

  input  logic         bus_in_valid,
  input  logic [3:0]   bus_in_select,
  input  logic [1:0]   bus_in_target,
  input  logic [9:0]   bus_in_addr,
  input  logic [31:0]  bus_in_data,
  output logic         bus_out_valid,
  output logic [3:0]   bus_out_select,
  output logic [1:0]   bus_out_target,
  output logic [9:0]   bus_out_addr,
  output logic [31:0]  bus_out_data,
  output logic         tile_cfg_valid,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [130:0] up_data,
  output logic         tile_in_valid,
  input  logic         tile_in_ready,
  input  logic         tile_out_valid,
  output logic         tile_out_ready,
  input  logic [130:0] tile_out_data,
  output logic         down_valid,
  input  logic         down_ready,
  output logic [130:0] down_data,

  input  logic         tile_idle,
  input  logic         idle_in,
  output logic         idle_out,
  input  logic         sent_in,
  output logic         sent_out
);

  localparam logic [3:0] SELECT_ALL = 4'd15;
  localparam logic [3:0] SELECT_TRUNK = 4'd8;
  localparam logic [9:0] BYPASS_INDEX = 10'd2;

  logic         bypass;
  logic         slice_valid;
  logic         slice_ready;
  logic [130:0] slice_data;

  // reset stage
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  // configuration bus stage
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      bus_out_valid <= 1'b0;
    end else begin
      bus_out_valid <= bus_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_out_select <= bus_in_select;
    bus_out_target <= bus_in_target;
    bus_out_addr <= bus_in_addr;
    bus_out_data <= bus_in_data;
  end

  // tile select
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      tile_cfg_valid <= 1'b0;
    end else begin
      tile_cfg_valid <= bus_in_valid && (bus_in_select == INDEX[3:0] || bus_in_select == SELECT_ALL);
    end
  end

  // own bit of the trunk's BYPASS register
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      bypass <= 1'b1;
    end else if (bus_in_valid && bus_in_select == SELECT_TRUNK && bus_in_addr == BYPASS_INDEX) begin
      bypass <= bus_in_data[INDEX];
    end
  end

  // bypass multiplexer
  assign tile_in_valid = up_valid && !bypass;
  assign tile_out_ready = slice_ready && !bypass;
  assign up_ready = bypass ? slice_ready : tile_in_ready;
  assign slice_valid = bypass ? up_valid : tile_out_valid;
  assign slice_data = bypass ? up_data : tile_out_data;

  npu_skid #(
    .WIDTH(131)
  ) u_slice (
    .clk(clk),
    .rst_n(rst_out_n),
    .in_valid(slice_valid),
    .in_ready(slice_ready),
    .in_data(slice_data),
    .out_valid(down_valid),
    .out_ready(down_ready),
    .out_data(down_data)
  );

  // drain state towards the parser
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      idle_out <= 1'b0;
      sent_out <= 1'b0;
    end else begin
      idle_out <= tile_idle && idle_in;
      sent_out <= sent_in;
    end
  end

endmodule
