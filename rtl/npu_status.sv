module npu_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  input  logic         bus_valid,
  input  logic [3:0]   bus_select,
  input  logic [9:0]   bus_addr,
  input  logic [9:0]   bus_data,

  input  logic         chain_valid,
  output logic         chain_ready,
  input  logic [130:0] chain_data,

  output logic         fout_valid,
  input  logic         fout_ready,
  output logic [127:0] fout_data,
  output logic         fout_frame,
  output logic         fout_line,
  output logic         fout_packet,

  output logic         status_sent
);

  localparam logic [3:0] SELECT_TRUNK = 4'd8;
  localparam logic [3:0] SELECT_RECORD = 4'd9;
  localparam logic [9:0] WIDTH_INDEX = 10'd0;
  localparam logic [9:0] HEIGHT_INDEX = 10'd1;

  logic [7:0]   width;
  logic [9:0]   height;
  logic [31:0]  frame_number;
  logic [7:0]   queue_flags [0:3];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic         queue_valid;
  logic         status_due;
  logic [127:0] status_word;
  logic         stage_valid;
  logic         stage_ready;
  logic [130:0] stage_data;
  logic         port_rst_n;
  logic         output_rst_n;

  wire record_write = bus_valid && bus_select == SELECT_RECORD;
  wire take_pixel = chain_valid && chain_ready;
  wire take_status = status_due && queue_valid && stage_ready;

  // geometry copy for the status word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 8'd240;
    end else if (bus_valid && bus_select == SELECT_TRUNK && bus_addr == WIDTH_INDEX) begin
      width <= bus_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      height <= 10'd256;
    end else if (bus_valid && bus_select == SELECT_TRUNK && bus_addr == HEIGHT_INDEX) begin
      height <= bus_data[9:0];
    end
  end

  // flags of up to four frames, in frame order
  always_ff @(posedge clk) begin
    if (record_write) begin
      queue_flags[queue_write[1:0]] <= bus_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
    end else if (record_write) begin
      queue_write <= queue_write + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 3'd0;
    end else if (take_status) begin
      queue_read <= queue_read + 3'd1;
    end
  end

  assign queue_valid = queue_write != queue_read;

  // assertions wait for the first reset, because a simulation may start
  // from any state; synthesis drops this flag with the assertions
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // the sequencer opens no fifth frame, so the queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n && assert_armed && record_write) begin
      queue_bound : assert (queue_write - queue_read != 3'd4);
    end
  end

  // status word after the last pixel of each frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_due <= 1'b0;
    end else if (take_status) begin
      status_due <= 1'b0;
    end else if (take_pixel && chain_data[130]) begin
      status_due <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= 32'd0;
    end else if (take_status) begin
      frame_number <= frame_number + 32'd1;
    end
  end

  assign status_word[31:0] = frame_number;
  assign status_word[47:32] = {8'd0, queue_flags[queue_read[1:0]]};
  assign status_word[63:48] = {8'd0, width};
  assign status_word[79:64] = {6'd0, height};
  assign status_word[127:80] = 48'd0;

  assign chain_ready = stage_ready && !status_due;
  assign stage_valid = status_due ? queue_valid : chain_valid;
  assign stage_data = status_due ? {3'b100, status_word} : {1'b0, chain_data[129:0]};

  // The output stage also takes the raw core reset through a synchronizer of
  // its own in the east strip, so that fout_valid falls within three cycles
  // without a one-cycle path from the west strip's synchronizer.
  npu_reset_sync u_port_reset (
    .clk(clk),
    .rst_async_n(rst_async_n),
    .rst_n(port_rst_n)
  );

  assign output_rst_n = rst_n && port_rst_n;

  npu_skid #(
    .WIDTH(131)
  ) u_output (
    .clk(clk),
    .rst_n(output_rst_n),
    .in_valid(stage_valid),
    .in_ready(stage_ready),
    .in_data(stage_data),
    .out_valid(fout_valid),
    .out_ready(fout_ready),
    .out_data({fout_packet, fout_line, fout_frame, fout_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sent <= 1'b0;
    end else begin
      status_sent <= fout_valid && fout_ready && fout_packet;
    end
  end

endmodule
