module npu_trunk (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         fin_valid,
  output logic         fin_ready,
  input  logic [127:0] fin_data,
  input  logic         fin_frame,
  input  logic         fin_line,
  input  logic         fin_packet,

  output logic         fout_valid,
  input  logic         fout_ready,
  output logic [127:0] fout_data,
  output logic         fout_frame,
  output logic         fout_line,
  output logic         fout_packet,

  input  logic         axn_awvalid,
  output logic         axn_awready,
  input  logic [7:0]   axn_awid,
  input  logic [39:0]  axn_awaddr,
  input  logic [7:0]   axn_awlen,
  input  logic [2:0]   axn_awsize,
  input  logic [1:0]   axn_awburst,
  input  logic         axn_awlock,
  input  logic [3:0]   axn_awcache,
  input  logic [2:0]   axn_awprot,
  input  logic [3:0]   axn_awqos,
  input  logic [3:0]   axn_awregion,
  input  logic         axn_wvalid,
  output logic         axn_wready,
  input  logic [511:0] axn_wdata,
  input  logic [63:0]  axn_wstrb,
  input  logic         axn_wlast,

  output logic         axs_awvalid,
  input  logic         axs_awready,
  output logic [7:0]   axs_awid,
  output logic [39:0]  axs_awaddr,
  output logic [7:0]   axs_awlen,
  output logic [2:0]   axs_awsize,
  output logic [1:0]   axs_awburst,
  output logic         axs_awlock,
  output logic [3:0]   axs_awcache,
  output logic [2:0]   axs_awprot,
  output logic [3:0]   axs_awqos,
  output logic [3:0]   axs_awregion,
  output logic         axs_wvalid,
  input  logic         axs_wready,
  output logic [511:0] axs_wdata,
  output logic [63:0]  axs_wstrb,
  output logic         axs_wlast,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset_n;
  logic         fabric_reset_n;
  logic [8:0]   hop_reset_n;

  logic         pixel_valid;
  logic         pixel_take;
  logic [127:0] pixel_data;
  logic         pixel_frame;
  logic         pixel_line;
  logic         close_request;
  logic         event_dropped;
  logic         event_bad;
  logic         event_geometry;
  logic         width_write;
  logic         height_write;
  logic [9:0]   geometry_value;
  logic         frame_open;
  logic         padding;
  logic         drained;
  logic         record_valid;
  logic [7:0]   record_flags;

  logic [8:0]   bus_valid;
  logic [3:0]   bus_select [0:8];
  logic [1:0]   bus_target [0:8];
  logic [9:0]   bus_addr [0:8];
  logic [31:0]  bus_data [0:8];

  logic [8:0]   slice_valid;
  logic [8:0]   slice_ready;
  logic [130:0] slice_data [0:8];

  logic [7:0]   tile_cfg_valid;
  logic [7:0]   tile_in_valid;
  logic [7:0]   tile_in_ready;
  logic [7:0]   tile_out_valid;
  logic [7:0]   tile_out_ready;
  logic [130:0] tile_out_data [0:7];
  logic [7:0]   tile_idle;
  logic [8:0]   idle_chain;
  logic [8:0]   sent_chain;
  logic [7:0]   tile_scan [0:8];
  logic         s0_valid;
  logic         s0_ready;
  logic [130:0] s0_data;

  // resets
  npu_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  npu_reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_async_n(fabric_rst_n),
    .rst_n(fabric_reset_n)
  );

  assign hop_reset_n[0] = core_reset_n;

  // west strip
  npu_parser u_parser (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fin_valid(fin_valid),
    .fin_ready(fin_ready),
    .fin_data(fin_data),
    .fin_frame(fin_frame),
    .fin_line(fin_line),
    .fin_packet(fin_packet),
    .pixel_valid(pixel_valid),
    .pixel_take(pixel_take),
    .pixel_data(pixel_data),
    .pixel_frame(pixel_frame),
    .pixel_line(pixel_line),
    .close_request(close_request),
    .event_dropped(event_dropped),
    .event_bad(event_bad),
    .event_geometry(event_geometry),
    .width_write(width_write),
    .height_write(height_write),
    .geometry_value(geometry_value),
    .frame_open(frame_open),
    .padding(padding),
    .drained(drained),
    .record_valid(record_valid),
    .record_flags(record_flags),
    .bus_valid(bus_valid[0]),
    .bus_select(bus_select[0]),
    .bus_target(bus_target[0]),
    .bus_addr(bus_addr[0]),
    .bus_data(bus_data[0])
  );

  npu_frame_seq u_frame_seq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pixel_valid(pixel_valid),
    .pixel_take(pixel_take),
    .pixel_data(pixel_data),
    .pixel_frame(pixel_frame),
    .pixel_line(pixel_line),
    .close_request(close_request),
    .event_dropped(event_dropped),
    .event_bad(event_bad),
    .event_geometry(event_geometry),
    .width_write(width_write),
    .height_write(height_write),
    .geometry_value(geometry_value),
    .frame_open(frame_open),
    .padding(padding),
    .drained(drained),
    .status_sent(sent_chain[0]),
    .chain_idle(idle_chain[0]),
    .record_valid(record_valid),
    .record_flags(record_flags),
    .s0_valid(s0_valid),
    .s0_ready(s0_ready),
    .s0_data(s0_data)
  );

  npu_skid #(
    .WIDTH(131)
  ) u_slice_0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(s0_valid),
    .in_ready(s0_ready),
    .in_data(s0_data),
    .out_valid(slice_valid[0]),
    .out_ready(slice_ready[0]),
    .out_data(slice_data[0])
  );

  // scan links from tile to tile, with both ends stitched in the netlist
  assign tile_scan[0] = 8'd0;
  // hop 0
  npu_hop #(
    .INDEX(0)
  ) u_hop_0 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[0]),
    .rst_out_n(hop_reset_n[1]),
    .bus_in_valid(bus_valid[0]),
    .bus_in_select(bus_select[0]),
    .bus_in_target(bus_target[0]),
    .bus_in_addr(bus_addr[0]),
    .bus_in_data(bus_data[0]),
    .bus_out_valid(bus_valid[1]),
    .bus_out_select(bus_select[1]),
    .bus_out_target(bus_target[1]),
    .bus_out_addr(bus_addr[1]),
    .bus_out_data(bus_data[1]),
    .tile_cfg_valid(tile_cfg_valid[0]),
    .up_valid(slice_valid[0]),
    .up_ready(slice_ready[0]),
    .up_data(slice_data[0]),
    .tile_in_valid(tile_in_valid[0]),
    .tile_in_ready(tile_in_ready[0]),
    .tile_out_valid(tile_out_valid[0]),
    .tile_out_ready(tile_out_ready[0]),
    .tile_out_data(tile_out_data[0]),
    .down_valid(slice_valid[1]),
    .down_ready(slice_ready[1]),
    .down_data(slice_data[1]),
    .tile_idle(tile_idle[0]),
    .idle_in(idle_chain[1]),
    .idle_out(idle_chain[0]),
    .sent_in(sent_chain[1]),
    .sent_out(sent_chain[0])
  );

  npu_tile u_tile_0 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[1]),
    .tin_valid(tile_in_valid[0]),
    .tin_ready(tile_in_ready[0]),
    .tin_data(slice_data[0][127:0]),
    .tin_frame(slice_data[0][128]),
    .tin_line(slice_data[0][129]),
    .tin_last(slice_data[0][130]),
    .tout_valid(tile_out_valid[0]),
    .tout_ready(tile_out_ready[0]),
    .tout_data(tile_out_data[0][127:0]),
    .tout_frame(tile_out_data[0][128]),
    .tout_line(tile_out_data[0][129]),
    .tout_last(tile_out_data[0][130]),
    .cfg_valid(tile_cfg_valid[0]),
    .cfg_target(bus_target[1]),
    .cfg_addr(bus_addr[1]),
    .cfg_data(bus_data[1]),
    .sts_idle(tile_idle[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan[0]),
    .scan_out(tile_scan[1])
  );
  // hop 1
  npu_hop #(
    .INDEX(1)
  ) u_hop_1 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[1]),
    .rst_out_n(hop_reset_n[2]),
    .bus_in_valid(bus_valid[1]),
    .bus_in_select(bus_select[1]),
    .bus_in_target(bus_target[1]),
    .bus_in_addr(bus_addr[1]),
    .bus_in_data(bus_data[1]),
    .bus_out_valid(bus_valid[2]),
    .bus_out_select(bus_select[2]),
    .bus_out_target(bus_target[2]),
    .bus_out_addr(bus_addr[2]),
    .bus_out_data(bus_data[2]),
    .tile_cfg_valid(tile_cfg_valid[1]),
    .up_valid(slice_valid[1]),
    .up_ready(slice_ready[1]),
    .up_data(slice_data[1]),
    .tile_in_valid(tile_in_valid[1]),
    .tile_in_ready(tile_in_ready[1]),
    .tile_out_valid(tile_out_valid[1]),
    .tile_out_ready(tile_out_ready[1]),
    .tile_out_data(tile_out_data[1]),
    .down_valid(slice_valid[2]),
    .down_ready(slice_ready[2]),
    .down_data(slice_data[2]),
    .tile_idle(tile_idle[1]),
    .idle_in(idle_chain[2]),
    .idle_out(idle_chain[1]),
    .sent_in(sent_chain[2]),
    .sent_out(sent_chain[1])
  );

  npu_tile u_tile_1 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[2]),
    .tin_valid(tile_in_valid[1]),
    .tin_ready(tile_in_ready[1]),
    .tin_data(slice_data[1][127:0]),
    .tin_frame(slice_data[1][128]),
    .tin_line(slice_data[1][129]),
    .tin_last(slice_data[1][130]),
    .tout_valid(tile_out_valid[1]),
    .tout_ready(tile_out_ready[1]),
    .tout_data(tile_out_data[1][127:0]),
    .tout_frame(tile_out_data[1][128]),
    .tout_line(tile_out_data[1][129]),
    .tout_last(tile_out_data[1][130]),
    .cfg_valid(tile_cfg_valid[1]),
    .cfg_target(bus_target[2]),
    .cfg_addr(bus_addr[2]),
    .cfg_data(bus_data[2]),
    .sts_idle(tile_idle[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan[1]),
    .scan_out(tile_scan[2])
  );
  // hop 2
  npu_hop #(
    .INDEX(2)
  ) u_hop_2 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[2]),
    .rst_out_n(hop_reset_n[3]),
    .bus_in_valid(bus_valid[2]),
    .bus_in_select(bus_select[2]),
    .bus_in_target(bus_target[2]),
    .bus_in_addr(bus_addr[2]),
    .bus_in_data(bus_data[2]),
    .bus_out_valid(bus_valid[3]),
    .bus_out_select(bus_select[3]),
    .bus_out_target(bus_target[3]),
    .bus_out_addr(bus_addr[3]),
    .bus_out_data(bus_data[3]),
    .tile_cfg_valid(tile_cfg_valid[2]),
    .up_valid(slice_valid[2]),
    .up_ready(slice_ready[2]),
    .up_data(slice_data[2]),
    .tile_in_valid(tile_in_valid[2]),
    .tile_in_ready(tile_in_ready[2]),
    .tile_out_valid(tile_out_valid[2]),
    .tile_out_ready(tile_out_ready[2]),
    .tile_out_data(tile_out_data[2]),
    .down_valid(slice_valid[3]),
    .down_ready(slice_ready[3]),
    .down_data(slice_data[3]),
    .tile_idle(tile_idle[2]),
    .idle_in(idle_chain[3]),
    .idle_out(idle_chain[2]),
    .sent_in(sent_chain[3]),
    .sent_out(sent_chain[2])
  );

  npu_tile u_tile_2 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[3]),
    .tin_valid(tile_in_valid[2]),
    .tin_ready(tile_in_ready[2]),
    .tin_data(slice_data[2][127:0]),
    .tin_frame(slice_data[2][128]),
    .tin_line(slice_data[2][129]),
    .tin_last(slice_data[2][130]),
    .tout_valid(tile_out_valid[2]),
    .tout_ready(tile_out_ready[2]),
    .tout_data(tile_out_data[2][127:0]),
    .tout_frame(tile_out_data[2][128]),
    .tout_line(tile_out_data[2][129]),
    .tout_last(tile_out_data[2][130]),
    .cfg_valid(tile_cfg_valid[2]),
    .cfg_target(bus_target[3]),
    .cfg_addr(bus_addr[3]),
    .cfg_data(bus_data[3]),
    .sts_idle(tile_idle[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan[2]),
    .scan_out(tile_scan[3])
  );
  // hop 3
  npu_hop #(
    .INDEX(3)
  ) u_hop_3 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[3]),
    .rst_out_n(hop_reset_n[4]),
    .bus_in_valid(bus_valid[3]),
    .bus_in_select(bus_select[3]),
    .bus_in_target(bus_target[3]),
    .bus_in_addr(bus_addr[3]),
    .bus_in_data(bus_data[3]),
    .bus_out_valid(bus_valid[4]),
    .bus_out_select(bus_select[4]),
    .bus_out_target(bus_target[4]),
    .bus_out_addr(bus_addr[4]),
    .bus_out_data(bus_data[4]),
    .tile_cfg_valid(tile_cfg_valid[3]),
    .up_valid(slice_valid[3]),
    .up_ready(slice_ready[3]),
    .up_data(slice_data[3]),
    .tile_in_valid(tile_in_valid[3]),
    .tile_in_ready(tile_in_ready[3]),
    .tile_out_valid(tile_out_valid[3]),
    .tile_out_ready(tile_out_ready[3]),
    .tile_out_data(tile_out_data[3]),
    .down_valid(slice_valid[4]),
    .down_ready(slice_ready[4]),
    .down_data(slice_data[4]),
    .tile_idle(tile_idle[3]),
    .idle_in(idle_chain[4]),
    .idle_out(idle_chain[3]),
    .sent_in(sent_chain[4]),
    .sent_out(sent_chain[3])
  );

  npu_tile u_tile_3 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[4]),
    .tin_valid(tile_in_valid[3]),
    .tin_ready(tile_in_ready[3]),
    .tin_data(slice_data[3][127:0]),
    .tin_frame(slice_data[3][128]),
    .tin_line(slice_data[3][129]),
    .tin_last(slice_data[3][130]),
    .tout_valid(tile_out_valid[3]),
    .tout_ready(tile_out_ready[3]),
    .tout_data(tile_out_data[3][127:0]),
    .tout_frame(tile_out_data[3][128]),
    .tout_line(tile_out_data[3][129]),
    .tout_last(tile_out_data[3][130]),
    .cfg_valid(tile_cfg_valid[3]),
    .cfg_target(bus_target[4]),
    .cfg_addr(bus_addr[4]),
    .cfg_data(bus_data[4]),
    .sts_idle(tile_idle[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan[3]),
    .scan_out(tile_scan[4])
  );
  // hop 4
  npu_hop #(
    .INDEX(4)
  ) u_hop_4 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[4]),
    .rst_out_n(hop_reset_n[5]),
    .bus_in_valid(bus_valid[4]),
    .bus_in_select(bus_select[4]),
    .bus_in_target(bus_target[4]),
    .bus_in_addr(bus_addr[4]),
    .bus_in_data(bus_data[4]),
    .bus_out_valid(bus_valid[5]),
    .bus_out_select(bus_select[5]),
    .bus_out_target(bus_target[5]),
    .bus_out_addr(bus_addr[5]),
    .bus_out_data(bus_data[5]),
    .tile_cfg_valid(tile_cfg_valid[4]),
    .up_valid(slice_valid[4]),
    .up_ready(slice_ready[4]),
    .up_data(slice_data[4]),
    .tile_in_valid(tile_in_valid[4]),
    .tile_in_ready(tile_in_ready[4]),
    .tile_out_valid(tile_out_valid[4]),
    .tile_out_ready(tile_out_ready[4]),
    .tile_out_data(tile_out_data[4]),
    .down_valid(slice_valid[5]),
    .down_ready(slice_ready[5]),
    .down_data(slice_data[5]),
    .tile_idle(tile_idle[4]),
    .idle_in(idle_chain[5]),
    .idle_out(idle_chain[4]),
    .sent_in(sent_chain[5]),
    .sent_out(sent_chain[4])
  );

  npu_tile u_tile_4 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[5]),
    .tin_valid(tile_in_valid[4]),
    .tin_ready(tile_in_ready[4]),
    .tin_data(slice_data[4][127:0]),
    .tin_frame(slice_data[4][128]),
    .tin_line(slice_data[4][129]),
    .tin_last(slice_data[4][130]),
    .tout_valid(tile_out_valid[4]),
    .tout_ready(tile_out_ready[4]),
    .tout_data(tile_out_data[4][127:0]),
    .tout_frame(tile_out_data[4][128]),
    .tout_line(tile_out_data[4][129]),
    .tout_last(tile_out_data[4][130]),
    .cfg_valid(tile_cfg_valid[4]),
    .cfg_target(bus_target[5]),
    .cfg_addr(bus_addr[5]),
    .cfg_data(bus_data[5]),
    .sts_idle(tile_idle[4]),
    .scan_en(scan_en),
    .scan_in(tile_scan[4]),
    .scan_out(tile_scan[5])
  );
  // hop 5
  npu_hop #(
    .INDEX(5)
  ) u_hop_5 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[5]),
    .rst_out_n(hop_reset_n[6]),
    .bus_in_valid(bus_valid[5]),
    .bus_in_select(bus_select[5]),
    .bus_in_target(bus_target[5]),
    .bus_in_addr(bus_addr[5]),
    .bus_in_data(bus_data[5]),
    .bus_out_valid(bus_valid[6]),
    .bus_out_select(bus_select[6]),
    .bus_out_target(bus_target[6]),
    .bus_out_addr(bus_addr[6]),
    .bus_out_data(bus_data[6]),
    .tile_cfg_valid(tile_cfg_valid[5]),
    .up_valid(slice_valid[5]),
    .up_ready(slice_ready[5]),
    .up_data(slice_data[5]),
    .tile_in_valid(tile_in_valid[5]),
    .tile_in_ready(tile_in_ready[5]),
    .tile_out_valid(tile_out_valid[5]),
    .tile_out_ready(tile_out_ready[5]),
    .tile_out_data(tile_out_data[5]),
    .down_valid(slice_valid[6]),
    .down_ready(slice_ready[6]),
    .down_data(slice_data[6]),
    .tile_idle(tile_idle[5]),
    .idle_in(idle_chain[6]),
    .idle_out(idle_chain[5]),
    .sent_in(sent_chain[6]),
    .sent_out(sent_chain[5])
  );

  npu_tile u_tile_5 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[6]),
    .tin_valid(tile_in_valid[5]),
    .tin_ready(tile_in_ready[5]),
    .tin_data(slice_data[5][127:0]),
    .tin_frame(slice_data[5][128]),
    .tin_line(slice_data[5][129]),
    .tin_last(slice_data[5][130]),
    .tout_valid(tile_out_valid[5]),
    .tout_ready(tile_out_ready[5]),
    .tout_data(tile_out_data[5][127:0]),
    .tout_frame(tile_out_data[5][128]),
    .tout_line(tile_out_data[5][129]),
    .tout_last(tile_out_data[5][130]),
    .cfg_valid(tile_cfg_valid[5]),
    .cfg_target(bus_target[6]),
    .cfg_addr(bus_addr[6]),
    .cfg_data(bus_data[6]),
    .sts_idle(tile_idle[5]),
    .scan_en(scan_en),
    .scan_in(tile_scan[5]),
    .scan_out(tile_scan[6])
  );
  // hop 6
  npu_hop #(
    .INDEX(6)
  ) u_hop_6 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[6]),
    .rst_out_n(hop_reset_n[7]),
    .bus_in_valid(bus_valid[6]),
    .bus_in_select(bus_select[6]),
    .bus_in_target(bus_target[6]),
    .bus_in_addr(bus_addr[6]),
    .bus_in_data(bus_data[6]),
    .bus_out_valid(bus_valid[7]),
    .bus_out_select(bus_select[7]),
    .bus_out_target(bus_target[7]),
    .bus_out_addr(bus_addr[7]),
    .bus_out_data(bus_data[7]),
    .tile_cfg_valid(tile_cfg_valid[6]),
    .up_valid(slice_valid[6]),
    .up_ready(slice_ready[6]),
    .up_data(slice_data[6]),
    .tile_in_valid(tile_in_valid[6]),
    .tile_in_ready(tile_in_ready[6]),
    .tile_out_valid(tile_out_valid[6]),
    .tile_out_ready(tile_out_ready[6]),
    .tile_out_data(tile_out_data[6]),
    .down_valid(slice_valid[7]),
    .down_ready(slice_ready[7]),
    .down_data(slice_data[7]),
    .tile_idle(tile_idle[6]),
    .idle_in(idle_chain[7]),
    .idle_out(idle_chain[6]),
    .sent_in(sent_chain[7]),
    .sent_out(sent_chain[6])
  );

  npu_tile u_tile_6 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[7]),
    .tin_valid(tile_in_valid[6]),
    .tin_ready(tile_in_ready[6]),
    .tin_data(slice_data[6][127:0]),
    .tin_frame(slice_data[6][128]),
    .tin_line(slice_data[6][129]),
    .tin_last(slice_data[6][130]),
    .tout_valid(tile_out_valid[6]),
    .tout_ready(tile_out_ready[6]),
    .tout_data(tile_out_data[6][127:0]),
    .tout_frame(tile_out_data[6][128]),
    .tout_line(tile_out_data[6][129]),
    .tout_last(tile_out_data[6][130]),
    .cfg_valid(tile_cfg_valid[6]),
    .cfg_target(bus_target[7]),
    .cfg_addr(bus_addr[7]),
    .cfg_data(bus_data[7]),
    .sts_idle(tile_idle[6]),
    .scan_en(scan_en),
    .scan_in(tile_scan[6]),
    .scan_out(tile_scan[7])
  );
  // hop 7
  npu_hop #(
    .INDEX(7)
  ) u_hop_7 (
    .clk(core_clk),
    .rst_in_n(hop_reset_n[7]),
    .rst_out_n(hop_reset_n[8]),
    .bus_in_valid(bus_valid[7]),
    .bus_in_select(bus_select[7]),
    .bus_in_target(bus_target[7]),
    .bus_in_addr(bus_addr[7]),
    .bus_in_data(bus_data[7]),
    .bus_out_valid(bus_valid[8]),
    .bus_out_select(bus_select[8]),
    .bus_out_target(bus_target[8]),
    .bus_out_addr(bus_addr[8]),
    .bus_out_data(bus_data[8]),
    .tile_cfg_valid(tile_cfg_valid[7]),
    .up_valid(slice_valid[7]),
    .up_ready(slice_ready[7]),
    .up_data(slice_data[7]),
    .tile_in_valid(tile_in_valid[7]),
    .tile_in_ready(tile_in_ready[7]),
    .tile_out_valid(tile_out_valid[7]),
    .tile_out_ready(tile_out_ready[7]),
    .tile_out_data(tile_out_data[7]),
    .down_valid(slice_valid[8]),
    .down_ready(slice_ready[8]),
    .down_data(slice_data[8]),
    .tile_idle(tile_idle[7]),
    .idle_in(idle_chain[8]),
    .idle_out(idle_chain[7]),
    .sent_in(sent_chain[8]),
    .sent_out(sent_chain[7])
  );

  npu_tile u_tile_7 (
    .core_clk(core_clk),
    .rst_n(hop_reset_n[8]),
    .tin_valid(tile_in_valid[7]),
    .tin_ready(tile_in_ready[7]),
    .tin_data(slice_data[7][127:0]),
    .tin_frame(slice_data[7][128]),
    .tin_line(slice_data[7][129]),
    .tin_last(slice_data[7][130]),
    .tout_valid(tile_out_valid[7]),
    .tout_ready(tile_out_ready[7]),
    .tout_data(tile_out_data[7][127:0]),
    .tout_frame(tile_out_data[7][128]),
    .tout_line(tile_out_data[7][129]),
    .tout_last(tile_out_data[7][130]),
    .cfg_valid(tile_cfg_valid[7]),
    .cfg_target(bus_target[8]),
    .cfg_addr(bus_addr[8]),
    .cfg_data(bus_data[8]),
    .sts_idle(tile_idle[7]),
    .scan_en(scan_en),
    .scan_in(tile_scan[7]),
    .scan_out(tile_scan[8])
  );
  // east strip
  assign idle_chain[8] = 1'b1;

  npu_status u_status (
    .clk(core_clk),
    .rst_n(hop_reset_n[8]),
    .rst_async_n(core_rst_n),
    .bus_valid(bus_valid[8]),
    .bus_select(bus_select[8]),
    .bus_addr(bus_addr[8]),
    .bus_data(bus_data[8][9:0]),
    .chain_valid(slice_valid[8]),
    .chain_ready(slice_ready[8]),
    .chain_data(slice_data[8]),
    .fout_valid(fout_valid),
    .fout_ready(fout_ready),
    .fout_data(fout_data),
    .fout_frame(fout_frame),
    .fout_line(fout_line),
    .fout_packet(fout_packet),
    .status_sent(sent_chain[8])
  );

  // axi pass-through on fabric_clk
  npu_axi_slice #(
    .WIDTH(77)
  ) u_axi_aw (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .in_valid(axn_awvalid),
    .in_ready(axn_awready),
    .in_data({axn_awid, axn_awaddr, axn_awlen, axn_awsize, axn_awburst, axn_awlock, axn_awcache, axn_awprot, axn_awqos, axn_awregion}),
    .out_valid(axs_awvalid),
    .out_ready(axs_awready),
    .out_data({axs_awid, axs_awaddr, axs_awlen, axs_awsize, axs_awburst, axs_awlock, axs_awcache, axs_awprot, axs_awqos, axs_awregion})
  );

  npu_axi_data_slice u_axi_w (
    .clk(fabric_clk),
    .rst_n(fabric_reset_n),
    .in_valid(axn_wvalid),
    .in_ready(axn_wready),
    .in_data(axn_wdata),
    .in_strobe(axn_wstrb),
    .in_last(axn_wlast),
    .out_valid(axs_wvalid),
    .out_ready(axs_wready),
    .out_data(axs_wdata),
    .out_strobe(axs_wstrb),
    .out_last(axs_wlast)
  );

  // trunk chains are inserted after synthesis
  assign scan_out = 16'd0;

endmodule
