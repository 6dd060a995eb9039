`timescale 1ps/1ps

module npu_trunk_xprop;

  localparam int CORE_HALF = 463;
  localparam int FABRIC_HALF = 625;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 600;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 4;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int AXI_TRANSFERS = 4;
  localparam int TILES = 8;
  localparam int TILE_SIGNALS = 6;
  localparam int TRUNK_SIGNALS = 5;
  localparam int CORE_SIGNALS = TRUNK_SIGNALS + TILES * TILE_SIGNALS;
  localparam int FABRIC_SIGNALS = 4;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         fin_valid = 1'b0;
  logic         fin_ready;
  logic [127:0] fin_data = '0;
  logic         fin_frame = 1'b0;
  logic         fin_line = 1'b0;
  logic         fin_packet = 1'b0;

  logic         fout_valid;
  logic         fout_ready = 1'b1;
  logic [127:0] fout_data;
  logic         fout_frame;
  logic         fout_line;
  logic         fout_packet;

  logic         axn_awvalid = 1'b0;
  logic         axn_awready;
  logic [76:0]  axn_aw = '0;
  logic         axn_wvalid = 1'b0;
  logic         axn_wready;
  logic [576:0] axn_w = '0;
  logic         axs_awvalid;
  logic         axs_awready = 1'b1;
  logic [76:0]  axs_aw;
  logic         axs_wvalid;
  logic         axs_wready = 1'b1;
  logic [576:0] axs_w;

  logic [15:0]  scan_out;

  npu_trunk dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .fin_valid(fin_valid),
    .fin_ready(fin_ready),
    .fin_data(fin_data),
    .fin_frame(fin_frame),
    .fin_line(fin_line),
    .fin_packet(fin_packet),
    .fout_valid(fout_valid),
    .fout_ready(fout_ready),
    .fout_data(fout_data),
    .fout_frame(fout_frame),
    .fout_line(fout_line),
    .fout_packet(fout_packet),
    .axn_awvalid(axn_awvalid),
    .axn_awready(axn_awready),
    .axn_awid(axn_aw[76:69]),
    .axn_awaddr(axn_aw[68:29]),
    .axn_awlen(axn_aw[28:21]),
    .axn_awsize(axn_aw[20:18]),
    .axn_awburst(axn_aw[17:16]),
    .axn_awlock(axn_aw[15]),
    .axn_awcache(axn_aw[14:11]),
    .axn_awprot(axn_aw[10:8]),
    .axn_awqos(axn_aw[7:4]),
    .axn_awregion(axn_aw[3:0]),
    .axn_wvalid(axn_wvalid),
    .axn_wready(axn_wready),
    .axn_wdata(axn_w[576:65]),
    .axn_wstrb(axn_w[64:1]),
    .axn_wlast(axn_w[0]),
    .axs_awvalid(axs_awvalid),
    .axs_awready(axs_awready),
    .axs_awid(axs_aw[76:69]),
    .axs_awaddr(axs_aw[68:29]),
    .axs_awlen(axs_aw[28:21]),
    .axs_awsize(axs_aw[20:18]),
    .axs_awburst(axs_aw[17:16]),
    .axs_awlock(axs_aw[15]),
    .axs_awcache(axs_aw[14:11]),
    .axs_awprot(axs_aw[10:8]),
    .axs_awqos(axs_aw[7:4]),
    .axs_awregion(axs_aw[3:0]),
    .axs_wvalid(axs_wvalid),
    .axs_wready(axs_wready),
    .axs_wdata(axs_w[576:65]),
    .axs_wstrb(axs_w[64:1]),
    .axs_wlast(axs_w[0]),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #CORE_HALF core_clk = !core_clk;
  always #FABRIC_HALF fabric_clk = !fabric_clk;

  // watched outputs
  logic [CORE_SIGNALS-1:0]   core_watch;
  logic [FABRIC_SIGNALS-1:0] fabric_watch;
  string core_names [0:CORE_SIGNALS-1];
  string fabric_names [0:FABRIC_SIGNALS-1];
  string tile_signal_names [0:TILE_SIGNALS-1] = '{"tout_valid", "tin_ready", "sts_idle", "tout_frame", "tout_line", "tout_last"};

  assign core_watch[0] = fin_ready;
  assign core_watch[1] = fout_valid;
  assign core_watch[2] = fout_frame;
  assign core_watch[3] = fout_line;
  assign core_watch[4] = fout_packet;

`define XPROP_TILE(index) \
  assign core_watch[TRUNK_SIGNALS + TILE_SIGNALS * index + 0] = dut.u_tile_``index``.tout_valid; \
  assign core_watch[TRUNK_SIGNALS + TILE_SIGNALS * index + 1] = dut.u_tile_``index``.tin_ready; \
  assign core_watch[TRUNK_SIGNALS + TILE_SIGNALS * index + 2] = dut.u_tile_``index``.sts_idle; \
  assign core_watch[TRUNK_SIGNALS + TILE_SIGNALS * index + 3] = dut.u_tile_``index``.tout_frame; \
  assign core_watch[TRUNK_SIGNALS + TILE_SIGNALS * index + 4] = dut.u_tile_``index``.tout_line; \
  assign core_watch[TRUNK_SIGNALS + TILE_SIGNALS * index + 5] = dut.u_tile_``index``.tout_last;

  `XPROP_TILE(0)
  `XPROP_TILE(1)
  `XPROP_TILE(2)
  `XPROP_TILE(3)
  `XPROP_TILE(4)
  `XPROP_TILE(5)
  `XPROP_TILE(6)
  `XPROP_TILE(7)
`undef XPROP_TILE

  assign fabric_watch[0] = axn_awready;
  assign fabric_watch[1] = axn_wready;
  assign fabric_watch[2] = axs_awvalid;
  assign fabric_watch[3] = axs_wvalid;

  initial begin
    core_names[0] = "fin_ready";
    core_names[1] = "fout_valid";
    core_names[2] = "fout_frame";
    core_names[3] = "fout_line";
    core_names[4] = "fout_packet";
    for (int tile = 0; tile < TILES; tile++) begin
      for (int signal = 0; signal < TILE_SIGNALS; signal++) begin
        core_names[TRUNK_SIGNALS + TILE_SIGNALS * tile + signal] = $sformatf("u_tile_%0d.%s", tile, tile_signal_names[signal]);
      end
    end
    fabric_names[0] = "axn_awready";
    fabric_names[1] = "axn_wready";
    fabric_names[2] = "axs_awvalid";
    fabric_names[3] = "axs_wvalid";
  end

  // cycles count from the release of both resets
  logic checking = 1'b0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int core_checked = 0;
  int fabric_checked = 0;
  int core_first [0:CORE_SIGNALS-1];
  int core_count [0:CORE_SIGNALS-1];
  int fabric_first [0:FABRIC_SIGNALS-1];
  int fabric_count [0:FABRIC_SIGNALS-1];
  int errors = 0;

  initial begin
    for (int i = 0; i < CORE_SIGNALS; i++) begin
      core_first[i] = -1;
      core_count[i] = 0;
    end
    for (int i = 0; i < FABRIC_SIGNALS; i++) begin
      fabric_first[i] = -1;
      fabric_count[i] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      fabric_cycle <= fabric_cycle + 1;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      core_checked = core_checked + 1;
      for (int i = 0; i < CORE_SIGNALS; i++) begin
        if (core_watch[i] !== 1'b0 && core_watch[i] !== 1'b1) begin
          if (core_first[i] < 0) begin
            core_first[i] = core_cycle;
            $display("FAIL xprop: %s is %b in core_clk cycle %0d after reset", core_names[i], core_watch[i], core_cycle);
          end
          core_count[i] = core_count[i] + 1;
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_checked = fabric_checked + 1;
      for (int i = 0; i < FABRIC_SIGNALS; i++) begin
        if (fabric_watch[i] !== 1'b0 && fabric_watch[i] !== 1'b1) begin
          if (fabric_first[i] < 0) begin
            fabric_first[i] = fabric_cycle;
            $display("FAIL xprop: %s is %b in fabric_clk cycle %0d after reset", fabric_names[i], fabric_watch[i], fabric_cycle);
          end
          fabric_count[i] = fabric_count[i] + 1;
        end
      end
    end
  end

  function automatic logic [127:0] pixel_value(int index);
    logic [127:0] value;
    for (int channel = 0; channel < 16; channel++) begin
      value[8 * channel +: 8] = 8'(index * 7 + channel * 29 + 3);
    end
    return value;
  endfunction

  task automatic send_word(input logic packet, input logic frame, input logic line, input logic [127:0] data);
    fin_packet <= packet;
    fin_frame <= frame;
    fin_line <= line;
    fin_data <= data;
    fin_valid <= 1'b1;
    @(posedge core_clk);
    while (fin_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    fin_valid <= 1'b0;
  endtask

  // geometry packet for the trunk's registers, then one bypassed frame
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    checking = 1'b1;

    @(posedge core_clk);
    send_word(1'b1, 1'b0, 1'b0, 128'h0002_0008);
    send_word(1'b1, 1'b0, 1'b0, 128'(WIDTH));
    send_word(1'b1, 1'b0, 1'b0, 128'(HEIGHT));
    for (int index = 0; index < PIXELS; index++) begin
      send_word(1'b0, index == 0, index % WIDTH == WIDTH - 1, pixel_value(index));
      if (index % 5 == 2) begin
        @(posedge core_clk);
      end
    end
  end

  // sink with some back-pressure
  int received = 0;

  always @(negedge core_clk) begin
    fout_ready <= core_cycle % 7 != 3;
  end

  always @(posedge core_clk) begin
    if (checking && fout_valid === 1'b1 && fout_ready === 1'b1) begin
      if (received < PIXELS) begin
        if (fout_data !== pixel_value(received) || fout_packet !== 1'b0 || fout_frame !== (received == 0) || fout_line !== (received % WIDTH == WIDTH - 1)) begin
          $display("FAIL xprop: output pixel %0d is packet %b frame %b line %b data %h in core_clk cycle %0d", received, fout_packet, fout_frame, fout_line, fout_data, core_cycle);
          errors = errors + 1;
        end
      end else if (received == PIXELS) begin
        if (fout_packet !== 1'b1 || fout_frame !== 1'b0 || fout_line !== 1'b0 || fout_data !== {48'd0, 16'(HEIGHT), 16'(WIDTH), 16'd0, 32'd0}) begin
          $display("FAIL xprop: status word is packet %b frame %b line %b data %h in core_clk cycle %0d", fout_packet, fout_frame, fout_line, fout_data, core_cycle);
          errors = errors + 1;
        end
      end else begin
        $display("FAIL xprop: surplus output word %0d in core_clk cycle %0d", received, core_cycle);
        errors = errors + 1;
      end
      received = received + 1;
    end
  end

  // a few axi transfers on each channel
  int aw_sent = 0;
  int w_sent = 0;
  int aw_received = 0;
  int w_received = 0;

  always @(posedge fabric_clk) begin
    if (checking) begin
      if (axn_awvalid && axn_awready === 1'b1) begin
        aw_sent = aw_sent + 1;
      end
      if (axn_wvalid && axn_wready === 1'b1) begin
        w_sent = w_sent + 1;
      end
      if (axs_awvalid === 1'b1 && axs_awready) begin
        if (axs_aw !== 77'(aw_received * 3 + 1)) begin
          $display("FAIL xprop: axs AW transfer %0d carries %h in fabric_clk cycle %0d", aw_received, axs_aw, fabric_cycle);
          errors = errors + 1;
        end
        aw_received = aw_received + 1;
      end
      if (axs_wvalid === 1'b1 && axs_wready) begin
        if (axs_w !== 577'(w_received * 5 + 2)) begin
          $display("FAIL xprop: axs W transfer %0d carries %h in fabric_clk cycle %0d", w_received, axs_w, fabric_cycle);
          errors = errors + 1;
        end
        w_received = w_received + 1;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking && fabric_cycle >= 8) begin
      axn_awvalid <= aw_sent < AXI_TRANSFERS;
      axn_aw <= 77'(aw_sent * 3 + 1);
      axn_wvalid <= w_sent < AXI_TRANSFERS;
      axn_w <= 577'(w_sent * 5 + 2);
      axs_awready <= fabric_cycle % 3 != 1;
      axs_wready <= fabric_cycle % 4 != 2;
    end
  end

  // verdict
  initial begin
    wait (checking);
    wait (core_cycle == RUN_CYCLES);
    @(negedge core_clk);
    if (received != PIXELS + 1) begin
      $display("FAIL xprop: %0d of %0d output words (pixels and status word) left in %0d cycles", received, PIXELS + 1, RUN_CYCLES);
      errors = errors + 1;
    end
    if (aw_received != AXI_TRANSFERS || w_received != AXI_TRANSFERS) begin
      $display("FAIL xprop: %0d AW and %0d W transfers of %0d each left the axi slices", aw_received, w_received, AXI_TRANSFERS);
      errors = errors + 1;
    end
    for (int i = 0; i < CORE_SIGNALS; i++) begin
      if (core_first[i] >= 0) begin
        $display("unknown: %s in %0d of %0d core_clk cycles, first %0d", core_names[i], core_count[i], core_checked, core_first[i]);
        errors = errors + 1;
      end
    end
    for (int i = 0; i < FABRIC_SIGNALS; i++) begin
      if (fabric_first[i] >= 0) begin
        $display("unknown: %s in %0d of %0d fabric_clk cycles, first %0d", fabric_names[i], fabric_count[i], fabric_checked, fabric_first[i]);
        errors = errors + 1;
      end
    end
    $display("xprop: %0d control outputs over %0d core_clk and %0d fabric_clk cycles after reset, %0d x %0d bypassed frame, %0d words out",
             CORE_SIGNALS + FABRIC_SIGNALS, core_checked, fabric_checked, WIDTH, HEIGHT, received);
    if (errors == 0) begin
      $display("xprop: PASS");
    end else begin
      $display("xprop: FAIL (%0d findings)", errors);
    end
    $finish;
  end

endmodule
