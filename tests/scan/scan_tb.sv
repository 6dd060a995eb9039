`timescale 1ns / 1ps

module scan_tb;

  parameter CHAINS = 8;
  parameter CYCLES = 2;
  parameter LOAD = 1;
  parameter FLOPS = 1;
  parameter real PERIOD = 10.0;
  parameter REPORT_LIMIT = 4;

  reg clock = 1'b0;
  reg scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // one line a cycle: {must be unknown, compared, expected, applied}
  reg [4*CHAINS-1:0] vectors [0:CYCLES-1];
  reg loaded [0:FLOPS-1];
  reg [8*1024-1:0] vector_file;
  reg [8*1024-1:0] loaded_file;
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer wrong_flops [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer index;

  scan_harness dut (
    .clock(clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  task check_flop(input integer flop, input integer flop_chain, input state);
    begin
      if (state !== loaded[flop]) begin
        if (wrong_flops[flop_chain] < REPORT_LIMIT) begin
          $display("flop %0d chain %0d state %b expected %b", flop, flop_chain, state, loaded[flop]);
        end
        wrong_flops[flop_chain] = wrong_flops[flop_chain] + 1;
      end
    end
  endtask

  // check_flops calls check_flop for every flop of every chain
  `include "scan_flops.vh"

  task check_outputs(input integer at);
    reg [CHAINS-1:0] unknown;
    reg [CHAINS-1:0] compared;
    reg [CHAINS-1:0] expected;
    reg bad;
    begin
      {unknown, compared, expected} = vectors[at][4*CHAINS-1:CHAINS];
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bad = (unknown[chain] && scan_out[chain] !== 1'bx)
          || (compared[chain] && scan_out[chain] !== expected[chain]);
        if (bad) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = at;
          end
          if (mismatches[chain] < REPORT_LIMIT) begin
            $display("mismatch chain %0d cycle %0d scan_out %b expected %s", chain, at, scan_out[chain],
              unknown[chain] ? "x" : expected[chain] ? "1" : "0");
          end
          mismatches[chain] = mismatches[chain] + 1;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("loaded=%s", loaded_file)) begin
      $display("FAIL scan_tb: +vectors and +loaded are needed");
      $finish;
    end
    $readmemh(vector_file, vectors);
    $readmemh(loaded_file, loaded);
    for (index = 0; index < CYCLES; index = index + 1) begin
      if (^vectors[index] === 1'bx) begin
        $display("FAIL scan_tb: vector %0d is missing or unknown", index);
        $finish;
      end
    end
    for (index = 0; index < FLOPS; index = index + 1) begin
      if (loaded[index] === 1'bx) begin
        $display("FAIL scan_tb: loaded state %0d is missing or unknown", index);
        $finish;
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      wrong_flops[chain] = 0;
    end
    $display("scan_tb: %0d chains, %0d cycles, %0d flops, period %0.1f ns", CHAINS, CYCLES, FLOPS, PERIOD);

    // apply after the falling edge, compare before the rising edge
    scan_en = 1'b1;
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      if (cycle > 0) begin
        @(negedge clock);
      end
      if (cycle == LOAD) begin
        check_flops;
      end
      check_outputs(cycle);
      scan_in = vectors[cycle][CHAINS-1:0];
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d mismatches %0d first %0d wrong flops %0d", chain, mismatches[chain],
        first_mismatch[chain], wrong_flops[chain]);
    end
    $display("scan_tb: end at %0t", $time);
    $finish;
  end

endmodule
