// Parser cluster top, four engines around the spine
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

  localparam int UNIT_FIFO     = 0;
  localparam int UNIT_DISPATCH = 1;
  localparam int UNIT_TABLE    = 2;
  localparam int UNIT_REORDER  = 3;
  localparam int UNIT_OUTPUT   = 4;
  localparam int UNIT_COUNTERS = 5;

  logic [3:0]          engine_reset_n;
  logic [5:0]          unit_reset_n;
  logic                axi_reset_n;

  logic                header_opened;
  logic                beat_dropped;
  logic [6:0]          outstanding;
  logic                beat_valid;
  logic                beat_ready;
  logic [511:0]        beat_data;
  logic                beat_last;
  logic [5:0]          beat_empty;

  logic [3:0]          engine_hdr_valid;
  logic [3:0]          engine_hdr_ready;
  logic [1:0][511:0]   side_data;
  logic [1:0]          side_sop;
  logic [1:0]          side_eop;
  logic [1:0][5:0]     side_empty;
  logic [1:0][5:0]     side_seq;

  logic [3:0]          engine_phv_valid;
  logic [3:0]          engine_phv_ready;
  logic [3:0][1023:0]  engine_phv_data;
  logic [3:0][5:0]     engine_phv_seq;
  logic [3:0][11:0]    engine_phv_status;
  logic [3:0]          phv_done;

  logic                read_valid;
  logic                read_ready;
  logic [1023:0]       read_data;
  logic [11:0]         read_status;
  logic                phv_delivered;
  logic [6:0]          delivered_count;
  logic                phv_error;

  logic                request;
  logic [2:0]          command_select;
  logic [7:0]          command_address;
  logic [127:0]        command_data;
  logic                acknowledge;
  logic                aborted;
  logic [3:0]          tbl_valid;
  logic [3:0]          tbl_ready;
  logic [2:0]          tbl_select;
  logic [7:0]          tbl_addr;
  logic [127:0]        tbl_data;

  logic [3:0]          engine_busy;
  logic [3:0][31:0]    counts;

  // Resets
  prs_cluster_reset #(
    .UNITS (6)
  ) u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .engine_reset_n (engine_reset_n),
    .unit_reset_n   (unit_reset_n),
    .axi_reset_n    (axi_reset_n)
  );

  // Header input
  prs_cluster_fifo u_fifo (
    .clk             (clk),
    .reset_n         (unit_reset_n[UNIT_FIFO]),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .hdr_sop         (hdr_sop),
    .hdr_eop         (hdr_eop),
    .hdr_empty       (hdr_empty),
    .delivered_count (delivered_count),
    .opened          (header_opened),
    .dropped         (beat_dropped),
    .outstanding     (outstanding),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_empty      (beat_empty)
  );

  prs_cluster_dispatch u_dispatch (
    .clk          (clk),
    .reset_n      (unit_reset_n[UNIT_DISPATCH]),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_empty   (beat_empty),
    .phv_done     (phv_done),
    .engine_valid (engine_hdr_valid),
    .engine_ready (engine_hdr_ready),
    .side_data    (side_data),
    .side_sop     (side_sop),
    .side_eop     (side_eop),
    .side_empty   (side_empty),
    .side_seq     (side_seq)
  );

  // Engines, 0 sw, 1 nw, 2 se, 3 ne
  // The west copy of the beat bus feeds sw and nw, the east copy se and ne.
  prs_engine u_engine_sw (
    .clk        (clk),
    .rst_n      (engine_reset_n[0]),
    .hdr_valid  (engine_hdr_valid[0]),
    .hdr_ready  (engine_hdr_ready[0]),
    .hdr_data   (side_data[0]),
    .hdr_sop    (side_sop[0]),
    .hdr_eop    (side_eop[0]),
    .hdr_empty  (side_empty[0]),
    .hdr_seq    (side_seq[0]),
    .phv_valid  (engine_phv_valid[0]),
    .phv_ready  (engine_phv_ready[0]),
    .phv_data   (engine_phv_data[0]),
    .phv_seq    (engine_phv_seq[0]),
    .phv_status (engine_phv_status[0]),
    .tbl_valid  (tbl_valid[0]),
    .tbl_ready  (tbl_ready[0]),
    .tbl_select (tbl_select),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .busy       (engine_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  prs_engine u_engine_nw (
    .clk        (clk),
    .rst_n      (engine_reset_n[1]),
    .hdr_valid  (engine_hdr_valid[1]),
    .hdr_ready  (engine_hdr_ready[1]),
    .hdr_data   (side_data[0]),
    .hdr_sop    (side_sop[0]),
    .hdr_eop    (side_eop[0]),
    .hdr_empty  (side_empty[0]),
    .hdr_seq    (side_seq[0]),
    .phv_valid  (engine_phv_valid[1]),
    .phv_ready  (engine_phv_ready[1]),
    .phv_data   (engine_phv_data[1]),
    .phv_seq    (engine_phv_seq[1]),
    .phv_status (engine_phv_status[1]),
    .tbl_valid  (tbl_valid[1]),
    .tbl_ready  (tbl_ready[1]),
    .tbl_select (tbl_select),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .busy       (engine_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  prs_engine u_engine_se (
    .clk        (clk),
    .rst_n      (engine_reset_n[2]),
    .hdr_valid  (engine_hdr_valid[2]),
    .hdr_ready  (engine_hdr_ready[2]),
    .hdr_data   (side_data[1]),
    .hdr_sop    (side_sop[1]),
    .hdr_eop    (side_eop[1]),
    .hdr_empty  (side_empty[1]),
    .hdr_seq    (side_seq[1]),
    .phv_valid  (engine_phv_valid[2]),
    .phv_ready  (engine_phv_ready[2]),
    .phv_data   (engine_phv_data[2]),
    .phv_seq    (engine_phv_seq[2]),
    .phv_status (engine_phv_status[2]),
    .tbl_valid  (tbl_valid[2]),
    .tbl_ready  (tbl_ready[2]),
    .tbl_select (tbl_select),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .busy       (engine_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  prs_engine u_engine_ne (
    .clk        (clk),
    .rst_n      (engine_reset_n[3]),
    .hdr_valid  (engine_hdr_valid[3]),
    .hdr_ready  (engine_hdr_ready[3]),
    .hdr_data   (side_data[1]),
    .hdr_sop    (side_sop[1]),
    .hdr_eop    (side_eop[1]),
    .hdr_empty  (side_empty[1]),
    .hdr_seq    (side_seq[1]),
    .phv_valid  (engine_phv_valid[3]),
    .phv_ready  (engine_phv_ready[3]),
    .phv_data   (engine_phv_data[3]),
    .phv_seq    (engine_phv_seq[3]),
    .phv_status (engine_phv_status[3]),
    .tbl_valid  (tbl_valid[3]),
    .tbl_ready  (tbl_ready[3]),
    .tbl_select (tbl_select),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .busy       (engine_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // PHV return and output
  prs_cluster_reorder u_reorder (
    .clk               (clk),
    .reset_n           (unit_reset_n[UNIT_REORDER]),
    .scan_en           (scan_en),
    .engine_phv_valid  (engine_phv_valid),
    .engine_phv_ready  (engine_phv_ready),
    .engine_phv_data   (engine_phv_data),
    .engine_phv_seq    (engine_phv_seq),
    .engine_phv_status (engine_phv_status),
    .phv_done          (phv_done),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_data         (read_data),
    .read_status       (read_status)
  );

  prs_cluster_output u_output (
    .clk             (clk),
    .reset_n         (unit_reset_n[UNIT_OUTPUT]),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_data       (read_data),
    .read_status     (read_status),
    .phv_valid       (phv_valid),
    .phv_ready       (phv_ready),
    .phv_data        (phv_data),
    .phv_status      (phv_status),
    .delivered       (phv_delivered),
    .delivered_error (phv_error),
    .delivered_count (delivered_count)
  );

  // Counters, in the order HEADERS, PHVS, ERRORS, DROPPED
  prs_cluster_counters u_counters (
    .clk           (clk),
    .reset_n       (unit_reset_n[UNIT_COUNTERS]),
    .scan_en       (scan_en),
    .header_opened (header_opened),
    .phv_delivered (phv_delivered),
    .phv_error     (phv_error),
    .beat_dropped  (beat_dropped),
    .counts        (counts)
  );

  // Table port
  prs_cluster_axi u_axi (
    .aclk            (aclk),
    .aresetn         (aresetn),
    .scan_en         (scan_en),
    .reset_n         (axi_reset_n),
    .core_reset_n    (unit_reset_n[UNIT_TABLE]),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .command_select  (command_select),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .aborted         (aborted),
    .engine_busy     (engine_busy),
    .outstanding     (outstanding),
    .counts          (counts)
  );

  prs_cluster_table u_table (
    .clk             (clk),
    .reset_n         (unit_reset_n[UNIT_TABLE]),
    .axi_reset_n     (axi_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .command_select  (command_select),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .aborted         (aborted),
    .tbl_valid       (tbl_valid),
    .tbl_ready       (tbl_ready),
    .tbl_select      (tbl_select),
    .tbl_addr        (tbl_addr),
    .tbl_data        (tbl_data)
  );

  // Scan
  // The cluster's own chains (bits 39 to 32) are stitched after synthesis, so
  // their outputs are tied low until then.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] own_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign own_scan_in = scan_in[39:32];
  assign scan_out[39:32] = 8'd0;

endmodule
