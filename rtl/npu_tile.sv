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

  // port list fixed; body to follow

endmodule
