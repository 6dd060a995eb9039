module npu_conv
  import npu_pkg::*;
#(
  parameter bit HAS_MULT = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    busy,
  input  logic                    scan_en,

  input  logic                    row_rd,
  input  logic                    row_rd_sel,
  input  logic [7:0]              row_rd_addr,
  input  logic                    row_wr,
  input  logic                    row_wr_sel,
  input  logic [7:0]              row_wr_addr,

  input  logic                    tap_load,
  input  logic [1:0]              tap_source,
  input  logic                    tap_zero,

  input  logic                    delay_shift,
  input  logic                    newest_load,
  input  logic [15:0]             newest_bytes,
  input  logic [127:0]            newest_in,
  output logic [127:0]            newest,

  input  logic                    weight_rd,
  input  logic [7:0]              weight_addr,
  input  logic                    weight_pass,

  input  logic                    cfg_we,
  input  logic [7:0]              cfg_addr,
  input  logic [127:0]            cfg_wdata,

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

  logic [7:0]   activation_q;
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

  // row buffer
  npu_rowbuf u_rowbuf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd(row_rd),
    .rd_sel(row_rd_sel),
    .rd_addr(row_rd_addr),
    .wr(row_wr),
    .wr_sel(row_wr_sel),
    .wr_addr(row_wr_addr),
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
      if (newest_bytes[c]) begin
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

  // weight store, written only while the tile is idle
  assign weight_ce = read_q || cfg_we;
  assign weight_we = cfg_we;
  assign weight_macro_addr = cfg_we ? cfg_addr : read_addr_q;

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

  // broadcast activation byte
  always_ff @(posedge mac_clk) begin
    activation_q <= tap_zero_q ? 8'd0 : tap_q[8*channel2 +: 8];
  end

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

    npu_mac_lane u_lane (
      .clk(mac_clk),
      .weight_clk(weight_clk),
      .weight_in(lane_weight),
      .activation(activation_q),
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
    .we(cfg_we && (cfg_addr == 8'd144)),
    .wdata(cfg_wdata),
    .q(bias0_q)
  );

  npu_conv_param u_bias1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (cfg_addr == 8'd145)),
    .wdata(cfg_wdata),
    .q(bias1_q)
  );

  npu_conv_param u_bias2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (cfg_addr == 8'd146)),
    .wdata(cfg_wdata),
    .q(bias2_q)
  );

  npu_conv_param u_scale (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .we(cfg_we && (cfg_addr == 8'd147)),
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
    .we(cfg_we && (cfg_addr == 8'd148)),
    .wdata(shift_wdata),
    .q(shift_q)
  );

  if (HAS_MULT) begin : g_mult
    npu_conv_param u_mult (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .we(cfg_we && (cfg_addr == 8'd149)),
      .wdata(cfg_wdata),
      .q(mult_out)
    );
  end else begin : g_no_mult
    assign mult_out = 128'd0;
  end

  assign scale_out = scale_q;
  assign shift_out = shift_q;

endmodule
