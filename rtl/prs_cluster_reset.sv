// Core and AXI reset trees
module prs_cluster_reset #(
  parameter int UNITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aclk,
  input  logic             aresetn,

  output logic [3:0]       engine_reset_n,
  output logic [UNITS-1:0] unit_reset_n,
  output logic             axi_reset_n
);

  logic             pin_reset_n;
  logic             spine_reset_n;
  logic [UNITS-1:0] branch_reset_n;

  // Core tree
  // The engines register their rst_n pin and add one more stage, so they get
  // the second stage here and the spine units get two more. Both then take
  // their reset state on the same edge.
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
    engine_reset_n <= {4{pin_reset_n}};
    spine_reset_n <= pin_reset_n;
    branch_reset_n <= {UNITS{spine_reset_n}};
    unit_reset_n <= branch_reset_n;
  end

  // AXI pin register
  always_ff @(posedge aclk) begin
    axi_reset_n <= aresetn;
  end

endmodule
