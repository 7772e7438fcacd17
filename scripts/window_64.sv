// The cluster bench with every engine built at WINDOW_BYTES 64, the largest window
// that the specification's parameter table accepts (the cluster's RTL sets no
// parameter of its engines). The bench's model takes the same size from
// PRS_WINDOW_BYTES, which the run defines.
config prs_cluster_tb_window_64;
  design prs_cluster_tb;
  instance prs_cluster_tb.dut.u_engine_sw use #(.WINDOW_BYTES(64));
  instance prs_cluster_tb.dut.u_engine_nw use #(.WINDOW_BYTES(64));
  instance prs_cluster_tb.dut.u_engine_se use #(.WINDOW_BYTES(64));
  instance prs_cluster_tb.dut.u_engine_ne use #(.WINDOW_BYTES(64));
endconfig
