module npu_skip_add
  import npu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         busy,
  input  logic         scan_en,
  input  logic         closing,
  input  logic         close,
  input  logic [191:0] acc_lanes,
  input  logic [383:0] hold,
  input  logic [127:0] scale,
  input  logic [79:0]  shift,
  input  logic [127:0] mult,
  input  logic [2:0]   skip_shift,
  input  logic [127:0] skip,
  output logic [127:0] out_data
);

  // the last pass closes in the accumulators, so its lanes 0 to 3 go first, straight from
  // them, then its lanes 4 to 7, then the groups in the hold register
  localparam int FIRST_GROUP = (16 - MAC_LANES) / 4;

  function automatic logic [1:0] group_of(input logic [1:0] step);
    return 2'(FIRST_GROUP) + step;
  endfunction

  logic        pipe_clk;
  logic        select_run_q;
  logic [1:0]  select_step_q;
  logic        select_valid;
  logic [1:0]  select_step;
  logic [1:0]  select_group;
  logic        term_valid_q;
  logic [1:0]  term_step_q;
  logic        add_valid_q;
  logic [1:0]  add_step_q;
  logic        add_first_q;
  logic [1:0]  add_group;
  logic        mid_valid_q;
  logic [1:0]  mid_step_q;
  logic        out_valid_q;
  logic [1:0]  out_step_q;
  logic [1:0]  out_group;
  logic        out_done;
  logic [31:0] group_result;

  npu_clock_gate u_gate (
    .clk(clk),
    .enable(busy || !rst_n),
    .test_enable(scan_en),
    .gclk(pipe_clk)
  );

  // step control
  // the skip bytes are picked a cycle before conv2 closes, so the term is ready when it does
  assign select_valid = closing || select_run_q;
  assign select_step = closing ? 2'd0 : select_step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_run_q <= 1'b0;
      select_step_q <= 2'd0;
      term_valid_q <= 1'b0;
      add_valid_q <= 1'b0;
      mid_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      select_run_q <= select_valid && (select_step != 2'd3);
      select_step_q <= select_valid ? select_step + 2'd1 : 2'd0;
      term_valid_q <= select_valid;
      add_valid_q <= term_valid_q;
      mid_valid_q <= add_valid_q;
      out_valid_q <= mid_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    term_step_q <= select_step;
    add_step_q <= term_step_q;
    add_first_q <= term_step_q == 2'd0;
    mid_step_q <= add_step_q;
    out_step_q <= mid_step_q;
  end

  assign select_group = group_of(select_step);
  assign add_group = group_of(add_step_q);
  assign out_group = group_of(out_step_q);

  assign out_done = out_valid_q && (out_step_q == 2'd3);

  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic [3:0]         select_channel;
    logic [3:0]         add_channel;
    logic signed [7:0]  skip_byte_q;
    logic [7:0]         mult_byte_q;
    logic signed [16:0] skip_product;
    logic signed [23:0] skip_term;
    logic [23:0]        term_q;
    logic [23:0]        next_q;
    logic [23:0]        first_value;
    logic [23:0]        next_value;
    logic [23:0]        value;
    logic [7:0]         result;

    assign select_channel = {select_group, 2'(u)};
    assign add_channel = {add_group, 2'(u)};

    always_ff @(posedge pipe_clk) begin
      skip_byte_q <= skip[8*select_channel +: 8];
      mult_byte_q <= mult[8*select_channel +: 8];
    end

    // skip term (in * mult) << skip_shift, formed before conv2 closes
    assign skip_product = skip_byte_q * $signed({1'b0, mult_byte_q});
    assign skip_term = 24'(skip_product) <<< skip_shift;

    always_ff @(posedge pipe_clk) begin
      term_q <= skip_term;
    end

    // the next group is picked a cycle ahead into its own register, so that no select
    // lies in front of the adders
    always_ff @(posedge pipe_clk) begin
      case (add_step_q)
        2'd0: next_q <= acc_lanes[24*(4+u) +: 24];
        2'd1: next_q <= hold[24*(4*int'(group_of(2'd2))+u) +: 24];
        default: next_q <= hold[24*(4*int'(group_of(2'd3))+u) +: 24];
      endcase
    end

    assign first_value = acc_lanes[24*u +: 24] + term_q;
    assign next_value = next_q + term_q;

    // and-or rather than a mux, because resource sharing in synthesis would otherwise
    // merge the two adders and put the select back in front of one
    assign value = (first_value & {24{add_first_q}}) | (next_value & {24{!add_first_q}});

    npu_requant u_requant (
      .clk(pipe_clk),
      .value(value),
      .scale(scale[8*add_channel +: 8]),
      .shift(shift[5*add_channel +: 5]),
      .relu(1'b0),
      .result(result)
    );

    assign group_result[8*u +: 8] = result;
  end

  // output register, one group of four channels a cycle
  for (genvar g = 0; g < 4; g++) begin : g_out
    logic        out_clk;
    logic [31:0] group_q;

    npu_clock_gate u_gate (
      .clk(clk),
      .enable((out_valid_q && (out_group == 2'(g))) || !rst_n),
      .test_enable(scan_en),
      .gclk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      group_q <= group_result;
    end

    assign out_data[32*g +: 32] = group_q;
  end

  // the check waits for the first reset and then for its own window, because
  // a simulation may start from any state; synthesis drops this counter with
  // the assertion
  logic [3:0] assert_wait = 4'd15;
  logic       assert_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_wait <= 4'(SKIP_LATENCY + 1);
    end else if (assert_wait != 4'd0 && assert_wait != 4'd15) begin
      assert_wait <= assert_wait - 4'd1;
    end
  end

  assign assert_armed = assert_wait == 4'd0;

  // conv2's close to a complete output register in SKIP_LATENCY cycles
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    out_done == $past(close, SKIP_LATENCY))
    else $error("output register not complete six cycles after conv2 closed");

endmodule
