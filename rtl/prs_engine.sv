module prs_engine #(
  parameter int WINDOW_BYTES = 48
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  logic [511:0]  hdr_data,
  input  logic          hdr_sop,
  input  logic          hdr_eop,
  input  logic [5:0]    hdr_empty,
  input  logic [5:0]    hdr_seq,

  output logic          phv_valid,
  input  logic          phv_ready,
  output logic [1023:0] phv_data,
  output logic [5:0]    phv_seq,
  output logic [11:0]   phv_status,

  input  logic          tbl_valid,
  output logic          tbl_ready,
  input  logic [2:0]    tbl_select,
  input  logic [7:0]    tbl_addr,
  input  logic [127:0]  tbl_data,

  output logic          busy,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
