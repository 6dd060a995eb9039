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

  // port list fixed; body to follow

endmodule
