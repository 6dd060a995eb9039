module npu_conv
  import npu_pkg::*;
#(
  parameter bit HAS_MULT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    busy,
  input  logic                    scan_en,

  input  logic                    slot_start,

  input  logic                    row_rd,
  input  logic                    row_sel,
  input  logic [7:0]              row_addr,
  input  logic                    tap_zero,

  input  logic                    delay_shift,
  input  logic                    newest_load,
  input  logic                    newest_all,
  input  logic [3:0]              newest_index,
  input  logic [127:0]            newest_in,
  output logic [127:0]            newest,

  input  logic                    cfg_write,
  input  logic [9:0]              cfg_addr,
  input  logic [31:0]             cfg_data,

  output logic                    closing,
  output logic                    close,
  output logic [191:0]            acc_lanes,
  output logic [383:0]            hold_out,
  output logic [127:0]            scale_out,
  output logic [79:0]             shift_out,
  output logic [127:0]            mult_out
);

  localparam int PASSES = SLOT_CYCLES / 144;
  localparam logic LAST_PASS = 1'(PASSES - 1);

  logic         mac_clk;
  logic         weight_clk;
  logic         tap_clk;
  logic         delay_clk;
  logic         newest_clk;
  logic [PASSES-1:0] hold_clk;

  logic         slot_run;
  logic [7:0]   slot_cycle;
  logic         slot_pass;
  logic         row_wr;
  logic         tap_load;
  logic [1:0]   tap_source;
  logic [3:0]   tap;
  logic         weight_rd;
  logic [7:0]   weight_addr;
  logic         weight_pass;

  logic [2:0]   part_clk;
  logic [31:0]  part0_q;
  logic [31:0]  part1_q;
  logic [31:0]  part2_q;
  logic         cfg_we;
  logic [7:0]   word_addr;
  logic [127:0] cfg_wdata;

  logic [127:0] row_data;
  logic [127:0] delay0;
  logic [127:0] delay1;
  logic [127:0] delay2;
  logic [127:0] tap_next;
  logic [127:0] tap_q;
  logic         tap_zero_q;

  logic         weight_ce;
  logic         weight_we;
  logic [7:0]   weight_macro_addr;
  logic [127:0] weight_word;
  logic         read_q;
  logic [7:0]   read_addr_q;
  logic         read_pass_q;

  logic         valid2;
  logic [3:0]   channel2;
  logic [3:0]   tap_index2;
  logic         pass2;
  logic         valid3;
  logic         first3;
  logic         last3;
  logic         pass3;
  logic         valid4;
  logic         first4;
  logic         last4;
  logic         pass4;
  logic         capture5;
  logic         pass5;

  logic [7:0]   activation;
  logic [383:0] bias_all;
  logic [383:0] hold_q;

  logic [127:0] bias0_q;
  logic [127:0] bias1_q;
  logic [127:0] bias2_q;
  logic [127:0] scale_q;
  logic [79:0]  shift_q;

  // clock gates; every register below loads only when its gate is open
  npu_clock_gate u_mac_gate (
    .clk(clk),
    .enable(busy || !rst_n),
    .test_enable(scan_en),
    .gclk(mac_clk)
  );

  npu_clock_gate u_weight_gate (
    .clk(clk),
    .enable(valid2 || !rst_n),
    .test_enable(scan_en),
    .gclk(weight_clk)
  );

  npu_clock_gate u_tap_gate (
    .clk(clk),
    .enable(tap_load || !rst_n),
    .test_enable(scan_en),
    .gclk(tap_clk)
  );

  npu_clock_gate u_delay_gate (
    .clk(clk),
    .enable(delay_shift || !rst_n),
    .test_enable(scan_en),
    .gclk(delay_clk)
  );

  npu_clock_gate u_newest_gate (
    .clk(clk),
    .enable(newest_load || !rst_n),
    .test_enable(scan_en),
    .gclk(newest_clk)
  );

  for (genvar h = 0; h < PASSES; h++) begin : g_hold_gate
    npu_clock_gate u_hold_gate (
      .clk(clk),
      .enable((capture5 && (pass5 == 1'(h))) || !rst_n),
      .test_enable(scan_en),
      .gclk(hold_clk[h])
    );
  end

  // own slot counter, started by the sequencer's registered slot start; it agrees with the
  // sequencer's count from a slot's second cycle, and nothing here acts in the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_run <= 1'b0;
      slot_cycle <= 8'd0;
      slot_pass <= 1'b0;
    end else if (slot_start) begin
      slot_run <= 1'b1;
      slot_cycle <= 8'd1;
      slot_pass <= 1'b0;
    end else if (slot_run) begin
      if (slot_cycle == 8'd143) begin
        slot_run <= slot_pass != LAST_PASS;
        slot_cycle <= 8'd0;
        slot_pass <= 1'b1;
      end else begin
        slot_cycle <= slot_cycle + 8'd1;
      end
    end
  end

  // tap loads and the row buffer write
  assign tap = slot_cycle[7:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_load <= 1'b0;
      row_wr <= 1'b0;
    end else begin
      tap_load <= slot_run && (slot_cycle[3:0] == 4'd3) && (tap <= 4'd8);
      row_wr <= slot_run && (slot_pass == LAST_PASS) && (slot_cycle == 8'd89);
    end
  end

  always_ff @(posedge clk) begin
    tap_source <= (tap <= 4'd5) ? 2'd0 : 2'(tap - 4'd5);
  end

  // weight reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_rd <= 1'b0;
      weight_addr <= 8'd0;
      weight_pass <= 1'b0;
    end else if (slot_run && !slot_pass && (slot_cycle == 8'd2)) begin
      weight_rd <= 1'b1;
      weight_addr <= 8'd0;
      weight_pass <= 1'b0;
    end else if (weight_rd) begin
      if (weight_addr == 8'd143) begin
        weight_addr <= 8'd0;
        weight_pass <= 1'b1;
        weight_rd <= weight_pass != LAST_PASS;
      end else begin
        weight_addr <= weight_addr + 8'd1;
      end
    end
  end

  // row buffer
  npu_rowbuf u_rowbuf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd(row_rd),
    .wr(row_wr),
    .sel(row_sel),
    .addr(row_addr),
    .wr_data(delay2),
    .rd_data(row_data)
  );

  // tap delay line, newest pixel first
  always_ff @(posedge delay_clk) begin
    delay2 <= delay1;
    delay1 <= delay0;
  end

  // the newest pixel comes whole with the slot, or a byte a cycle from the handoff
  always_ff @(posedge newest_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (newest_all || (newest_index == 4'(c))) begin
        delay0[8*c +: 8] <= newest_in[8*c +: 8];
      end
    end
  end

  assign newest = delay0;

  // tap register; a masked tap is zeroed at the activation byte
  always_comb begin
    case (tap_source)
      2'd0: tap_next = row_data;
      2'd1: tap_next = delay2;
      2'd2: tap_next = delay1;
      default: tap_next = delay0;
    endcase
  end

  always_ff @(posedge tap_clk) begin
    tap_q <= tap_next;
    tap_zero_q <= tap_zero;
  end

  // word assembly from the bus words, parts 0 to 2; part 3 writes the whole word
  for (genvar p = 0; p < 3; p++) begin : g_part
    npu_clock_gate u_gate (
      .clk(clk),
      .enable((cfg_write && (cfg_addr[1:0] == 2'(p))) || !rst_n),
      .test_enable(scan_en),
      .gclk(part_clk[p])
    );
  end

  always_ff @(posedge part_clk[0]) begin
    part0_q <= cfg_data;
  end

  always_ff @(posedge part_clk[1]) begin
    part1_q <= cfg_data;
  end

  always_ff @(posedge part_clk[2]) begin
    part2_q <= cfg_data;
  end

  assign cfg_we = cfg_write && (cfg_addr[1:0] == 2'd3);
  assign word_addr = cfg_addr[9:2];
  assign cfg_wdata = {cfg_data, part2_q, part1_q, part0_q};

  // weight store, written only while the tile is idle
  assign weight_ce = read_q || cfg_we;
  assign weight_we = cfg_we;
  assign weight_macro_addr = cfg_we ? word_addr : read_addr_q;

  npu_sram_256x128 u_weight (
    .clk(clk),
    .ce(weight_ce),
    .we(weight_we),
    .addr(weight_macro_addr),
    .wdata(cfg_wdata),
    .rdata(weight_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= weight_rd;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= weight_addr;
    read_pass_q <= weight_pass;
  end

  // multiply-accumulate control, one stage per cycle behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      capture5 <= 1'b0;
    end else begin
      valid2 <= read_q;
      valid3 <= valid2;
      valid4 <= valid3;
      capture5 <= valid4 && last4;
    end
  end

  always_ff @(posedge clk) begin
    channel2 <= read_addr_q[3:0];
    tap_index2 <= read_addr_q[7:4];
    pass2 <= read_pass_q;
    first3 <= (channel2 == 4'd0) && (tap_index2 == 4'd0);
    last3 <= (channel2 == 4'd15) && (tap_index2 == 4'd8);
    pass3 <= pass2;
    first4 <= first3;
    last4 <= last3;
    pass4 <= pass3;
    pass5 <= pass4;
  end

  assign closing = valid3 && last3 && (pass3 == LAST_PASS);
  assign close = valid4 && last4 && (pass4 == LAST_PASS);

  // activation byte, registered in every lane
  assign activation = tap_zero_q ? 8'd0 : tap_q[8*channel2 +: 8];

  assign bias_all = {bias2_q, bias1_q, bias0_q};

  for (genvar k = 0; k < MAC_LANES; k++) begin : g_lane
    logic [7:0]  lane_weight;
    logic [23:0] lane_bias;
    logic [23:0] lane_acc;

    if (PASSES == 1) begin : g_full
      assign lane_weight = weight_word[8*k +: 8];
      assign lane_bias = bias_all[24*k +: 24];
    end else begin : g_half
      assign lane_weight = pass2 ? weight_word[8*(k+MAC_LANES) +: 8] : weight_word[8*k +: 8];
      assign lane_bias = pass4 ? bias_all[24*(k+MAC_LANES) +: 24] : bias_all[24*k +: 24];
    end

    // keep_hierarchy, so that synthesis cannot merge the lanes' activation copies
    (* keep_hierarchy *)
    npu_mac_lane u_lane (
      .clk(mac_clk),
      .weight_clk(weight_clk),
      .weight_in(lane_weight),
      .activation_in(activation),
      .acc_first(first4),
      .bias(lane_bias),
      .acc(lane_acc)
    );

    if (k < 8) begin : g_export
      assign acc_lanes[24*k +: 24] = lane_acc;
    end

    // hold register, one pass of channels at a time
    for (genvar h = 0; h < PASSES; h++) begin : g_hold
      logic [23:0] hold_word;

      always_ff @(posedge hold_clk[h]) begin
        hold_word <= lane_acc;
      end

      assign hold_q[24*(k+h*MAC_LANES) +: 24] = hold_word;
    end
  end

  assign hold_out = hold_q;

  // parameter registers, written through from words 144 to 149
  npu_conv_param u_bias0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (word_addr == 8'd144)),
    .wdata(cfg_wdata),
    .q(bias0_q)
  );

  npu_conv_param u_bias1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (word_addr == 8'd145)),
    .wdata(cfg_wdata),
    .q(bias1_q)
  );

  npu_conv_param u_bias2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (word_addr == 8'd146)),
    .wdata(cfg_wdata),
    .q(bias2_q)
  );

  npu_conv_param u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (word_addr == 8'd147)),
    .wdata(cfg_wdata),
    .q(scale_q)
  );

  logic [79:0] shift_wdata;

  for (genvar k = 0; k < 16; k++) begin : g_shift_pack
    assign shift_wdata[5*k +: 5] = cfg_wdata[8*k +: 5];
  end

  npu_conv_param #(
    .WIDTH(80)
  ) u_shift (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (word_addr == 8'd148)),
    .wdata(shift_wdata),
    .q(shift_q)
  );

  if (HAS_MULT) begin : g_mult
    npu_conv_param u_mult (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .we(cfg_we && (word_addr == 8'd149)),
      .wdata(cfg_wdata),
      .q(mult_out)
    );
  end else begin : g_no_mult
    assign mult_out = 128'd0;
  end

  assign scale_out = scale_q;
  assign shift_out = shift_q;

endmodule
