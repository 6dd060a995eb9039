module npu_tile (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         tin_valid,
  output logic         tin_ready,
  input  logic [127:0] tin_data,
  input  logic         tin_frame,
  input  logic         tin_line,
  input  logic         tin_last,

  output logic         tout_valid,
  input  logic         tout_ready,
  output logic [127:0] tout_data,
  output logic         tout_frame,
  output logic         tout_line,
  output logic         tout_last,

  input  logic         cfg_valid,
  input  logic [1:0]   cfg_target,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         sts_idle,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_q;
  logic         stream_rst_n;

  logic         in_valid;
  logic         in_pop;
  logic [130:0] in_word;
  logic         slot_go;

  logic         out_push;
  logic         out_frame;
  logic         out_line;
  logic         out_last;
  logic         out_free;
  logic [130:0] out_word;
  logic [127:0] out_data;

  logic         cfg_accept;
  logic         relu_en;
  logic [8:0]   skip_offset;
  logic [2:0]   skip_shift;
  logic         conv1_write;
  logic         conv2_write;
  logic [9:0]   bus_addr;
  logic [31:0]  bus_data;

  logic         busy;
  logic         slot_start;
  logic         c1_row_rd;
  logic         c1_row_sel;
  logic [7:0]   c1_row_addr;
  logic         c1_tap_zero;
  logic         c2_row_rd;
  logic         c2_row_sel;
  logic [7:0]   c2_row_addr;
  logic         c2_tap_zero;
  logic         skip_cross;
  logic [1:0]   skip_part;
  logic         skip_write;
  logic         skip_read;

  logic         east_ce;
  logic         east_we;
  logic [7:0]   east_addr;
  logic         east_part_write;
  logic         east_part_read;
  logic         east_part_bank;
  logic [1:0]   east_part_index;
  logic [31:0]  east_part_data;

  logic [127:0] pixel;
  logic [127:0] conv1_newest;
  logic         conv1_close;
  logic [383:0] conv1_hold;
  logic [127:0] conv1_scale;
  logic [79:0]  conv1_shift;
  logic         conv2_closing;
  logic         conv2_close;
  logic [191:0] conv2_acc;
  logic [383:0] conv2_hold;
  logic [127:0] conv2_scale;
  logic [79:0]  conv2_shift;
  logic [127:0] conv2_mult;
  logic         handoff_shift;
  logic         handoff_we;
  logic [3:0]   handoff_index;
  logic [7:0]   handoff_byte;
  logic [127:0] skip_pixel;

  // reset input register
  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // the stream stages stop taking transfers at the first reset edge
  assign stream_rst_n = rst_n && rst_q;

  // input stage
  npu_skid #(
    .WIDTH(131)
  ) u_in (
    .clk(core_clk),
    .rst_n(stream_rst_n),
    .in_valid(tin_valid),
    .in_ready(tin_ready),
    .in_data({tin_last, tin_line, tin_frame, tin_data}),
    .out_valid(in_valid),
    .out_ready(in_pop),
    .out_data(in_word)
  );

  // configuration port
  npu_tile_cfg u_cfg (
    .clk(core_clk),
    .rst_n(rst_q),
    .cfg_valid(cfg_valid),
    .cfg_target(cfg_target),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .idle(sts_idle),
    .accept(cfg_accept),
    .relu_en(relu_en),
    .skip_offset(skip_offset),
    .skip_shift(skip_shift),
    .conv1_write(conv1_write),
    .conv2_write(conv2_write),
    .bus_addr(bus_addr),
    .bus_data(bus_data)
  );

  // slot sequencer
  npu_tile_seq u_seq (
    .clk(core_clk),
    .rst_n(rst_q),
    .in_valid(in_valid),
    .in_frame(in_word[128]),
    .in_line(in_word[129]),
    .in_last(in_word[130]),
    .in_pop(in_pop),
    .slot_go(slot_go),
    .out_valid(tout_valid),
    .out_free(out_free),
    .out_push(out_push),
    .out_frame(out_frame),
    .out_line(out_line),
    .out_last(out_last),
    .cfg_accept(cfg_accept),
    .sts_idle(sts_idle),
    .busy(busy),
    .slot_start(slot_start),
    .c1_row_rd(c1_row_rd),
    .c1_row_sel(c1_row_sel),
    .c1_row_addr(c1_row_addr),
    .c1_tap_zero(c1_tap_zero),
    .c2_row_rd(c2_row_rd),
    .c2_row_sel(c2_row_sel),
    .c2_row_addr(c2_row_addr),
    .c2_tap_zero(c2_tap_zero),
    .skip_cross(skip_cross),
    .skip_part(skip_part),
    .skip_write(skip_write),
    .skip_read(skip_read)
  );

  // a flush slot shifts a zero pixel into conv1
  assign pixel = in_valid ? in_word[127:0] : 128'd0;

  npu_conv #(
    .HAS_MULT(1'b0)
  ) u_conv1 (
    .clk(core_clk),
    .rst_n(rst_q),
    .busy(busy),
    .scan_en(scan_en),
    .slot_start(slot_start),
    .row_rd(c1_row_rd),
    .row_sel(c1_row_sel),
    .row_addr(c1_row_addr),
    .tap_zero(c1_tap_zero),
    .delay_shift(slot_go),
    .newest_load(slot_go),
    .newest_all(1'b1),
    .newest_index(4'd0),
    .newest_in(pixel),
    .newest(conv1_newest),
    .cfg_write(conv1_write),
    .cfg_addr(bus_addr),
    .cfg_data(bus_data),
    .closing(),
    .close(conv1_close),
    .acc_lanes(),
    .hold_out(conv1_hold),
    .scale_out(conv1_scale),
    .shift_out(conv1_shift),
    .mult_out()
  );

  // conv1 result to conv2, one channel a cycle
  npu_handoff u_handoff (
    .clk(core_clk),
    .rst_n(rst_q),
    .busy(busy),
    .scan_en(scan_en),
    .close(conv1_close),
    .hold(conv1_hold),
    .scale(conv1_scale),
    .shift(conv1_shift),
    .relu_en(relu_en),
    .shift_out(handoff_shift),
    .byte_we(handoff_we),
    .byte_index(handoff_index),
    .byte_out(handoff_byte)
  );

  npu_conv #(
    .HAS_MULT(1'b1)
  ) u_conv2 (
    .clk(core_clk),
    .rst_n(rst_q),
    .busy(busy),
    .scan_en(scan_en),
    .slot_start(slot_start),
    .row_rd(c2_row_rd),
    .row_sel(c2_row_sel),
    .row_addr(c2_row_addr),
    .tap_zero(c2_tap_zero),
    .delay_shift(handoff_shift),
    .newest_load(handoff_we),
    .newest_all(1'b0),
    .newest_index(handoff_index),
    .newest_in({16{handoff_byte}}),
    .newest(),
    .cfg_write(conv2_write),
    .cfg_addr(bus_addr),
    .cfg_data(bus_data),
    .closing(conv2_closing),
    .close(conv2_close),
    .acc_lanes(conv2_acc),
    .hold_out(conv2_hold),
    .scale_out(conv2_scale),
    .shift_out(conv2_shift),
    .mult_out(conv2_mult)
  );

  // skip path, bank 0 and the pointers west of the gap, bank 1 east of it
  npu_skip_fifo u_skip (
    .clk(core_clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .send(skip_cross),
    .send_part(skip_part),
    .write(skip_write),
    .read(skip_read),
    .pixel(conv1_newest),
    .offset(skip_offset),
    .east_ce(east_ce),
    .east_we(east_we),
    .east_addr(east_addr),
    .east_part_write(east_part_write),
    .east_part_read(east_part_read),
    .east_part_bank(east_part_bank),
    .east_part_index(east_part_index),
    .east_part_data(east_part_data)
  );

  npu_skip_bank u_skip_east (
    .clk(core_clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .ce(east_ce),
    .we(east_we),
    .addr(east_addr),
    .part_write(east_part_write),
    .part_read(east_part_read),
    .part_bank(east_part_bank),
    .part_index(east_part_index),
    .part_data(east_part_data),
    .skip(skip_pixel)
  );

  npu_skip_add u_skip_add (
    .clk(core_clk),
    .rst_n(rst_q),
    .busy(busy),
    .scan_en(scan_en),
    .closing(conv2_closing),
    .close(conv2_close),
    .acc_lanes(conv2_acc),
    .hold(conv2_hold),
    .scale(conv2_scale),
    .shift(conv2_shift),
    .mult(conv2_mult),
    .skip_shift(skip_shift),
    .skip(skip_pixel),
    .out_data(out_data)
  );

  // output stage
  npu_skid #(
    .WIDTH(131)
  ) u_out (
    .clk(core_clk),
    .rst_n(stream_rst_n),
    .in_valid(out_push),
    .in_ready(out_free),
    .in_data({out_last, out_line, out_frame, out_data}),
    .out_valid(tout_valid),
    .out_ready(tout_ready),
    .out_data(out_word)
  );

  assign tout_data = out_word[127:0];
  assign tout_frame = out_word[128];
  assign tout_line = out_word[129];
  assign tout_last = out_word[130];

  // scan chains are inserted after synthesis
  assign scan_out = 8'd0;

endmodule
