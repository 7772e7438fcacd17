module prs_cluster (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  logic [511:0]  hdr_data,
  input  logic          hdr_sop,
  input  logic          hdr_eop,
  input  logic [5:0]    hdr_empty,

  output logic          phv_valid,
  input  logic          phv_ready,
  output logic [1023:0] phv_data,
  output logic [11:0]   phv_status,

  input  logic          aclk,
  input  logic          aresetn,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

endmodule
