module npu_skip_add
  import npu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         busy,
  input  logic         scan_en,
  input  logic         closing,
  input  logic         close,
  input  logic [95:0]  acc_first,
  input  logic [383:0] hold,
  input  logic [127:0] scale,
  input  logic [79:0]  shift,
  input  logic [127:0] mult,
  input  logic [2:0]   skip_shift,
  input  logic [127:0] skip,
  output logic [127:0] out_data
);

  // lanes 0 to 3 of the last pass close first and skip the hold register
  localparam int FIRST_GROUP = (16 - MAC_LANES) / 4;

  function automatic logic [1:0] group_of(input logic [1:0] step);
    if (step == 2'd0) begin
      return 2'(FIRST_GROUP);
    end else if (int'(step) > FIRST_GROUP) begin
      return step;
    end else begin
      return step - 2'd1;
    end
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

  // steps: bytes picked a cycle before close, terms at close, sums after it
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
      select_step_q <= select_step + 2'd1;
      term_valid_q <= select_valid;
      add_valid_q <= term_valid_q;
      mid_valid_q <= add_valid_q;
      out_valid_q <= mid_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    term_step_q <= select_step;
    add_step_q <= term_step_q;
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
    logic [23:0]        sum;
    logic [23:0]        value;
    logic [7:0]         result;

    assign select_channel = {select_group, 2'(u)};
    assign add_channel = {add_group, 2'(u)};

    always_ff @(posedge pipe_clk) begin
      if (select_valid) begin
        skip_byte_q <= skip[8*select_channel +: 8];
        mult_byte_q <= mult[8*select_channel +: 8];
      end
    end

    // skip term (in * mult) << skip_shift, formed before conv2 closes
    assign skip_product = skip_byte_q * $signed({1'b0, mult_byte_q});
    assign skip_term = 24'(skip_product) <<< skip_shift;

    always_ff @(posedge pipe_clk) begin
      if (term_valid_q) begin
        term_q <= skip_term;
      end
    end

    // the first group comes straight from the accumulators
    always_comb begin
      case (add_step_q)
        2'd0: sum = acc_first[24*u +: 24];
        2'd1: sum = hold[24*(4*int'(group_of(2'd1))+u) +: 24];
        2'd2: sum = hold[24*(4*int'(group_of(2'd2))+u) +: 24];
        default: sum = hold[24*(4*int'(group_of(2'd3))+u) +: 24];
      endcase
    end
    assign value = sum + term_q;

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
  always_ff @(posedge pipe_clk) begin
    if (out_valid_q) begin
      out_data[32*out_group +: 32] <= group_result;
    end
  end

  // conv2's close to a complete output register in SKIP_LATENCY cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    out_done == $past(close, SKIP_LATENCY))
    else $error("output register not complete six cycles after conv2 closed");

endmodule
