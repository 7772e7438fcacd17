// Control outputs that must never be unknown once the resets have acted
`timescale 1ns/1ps

module control_known #(
  parameter string NAMES = "",
  parameter int    WIDTH = 1,
  // edges from the first that samples the reset low to the one that sets the reset state
  parameter int    RESET_EDGES = 4
) (
  input logic             clk,
  input logic             reset_n,
  input logic [WIDTH-1:0] controls
);

  bit      started;
  bit      released;
  int      since;
  longint  checked;
  longint  unknown;

  initial begin
    started = 0;
    released = 0;
    since = 0;
    checked = 0;
    unknown = 0;
  end

  // Checks begin once the reset has been released and has reached the reset state,
  // and then run in every cycle, through any later reset. Each edge samples what the
  // edge before it set.
  always @(posedge clk) begin
    if (started) begin
      since++;
      if (released && since > RESET_EDGES) begin
        checked++;
        if ($isunknown(controls)) begin
          unknown++;
          if (unknown <= 10) begin
            $error("%m: unknown control output at %0.3f ns, {%s} = %b", $realtime, NAMES, controls);
          end
        end
      end
      if (reset_n === 1'b1) begin
        released = 1;
      end
    end else if (reset_n === 1'b0) begin
      started = 1;
    end
  end

  final begin
    $display("known summary: %m cycles %0d unknown %0d reset_seen %0d", checked, unknown, started && released);
  end

endmodule

// Cluster ports, both clock domains
module control_known_cluster_bind;
  bind prs_cluster control_known #(
    .NAMES       ("hdr_ready, phv_valid, phv_status"),
    .WIDTH       (14),
    .RESET_EDGES (4)
  ) u_known_clk (
    .clk      (clk),
    .reset_n  (rst_n),
    .controls ({hdr_ready, phv_valid, phv_status})
  );

  bind prs_cluster control_known #(
    .NAMES       ("awready, wready, bvalid, bresp, arready, rvalid, rresp"),
    .WIDTH       (9),
    .RESET_EDGES (0)
  ) u_known_aclk (
    .clk      (aclk),
    .reset_n  (aresetn),
    .controls ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                s_axi_rresp})
  );
endmodule

// Engine ports: the cluster's reset tree reaches the engine pin two edges after the
// cluster's pin register, and the engine's own two stages follow.
module control_known_engine_bind;
  bind prs_engine control_known #(
    .NAMES       ("hdr_ready, tbl_ready, phv_valid, busy, phv_status"),
    .WIDTH       (16),
    .RESET_EDGES (2)
  ) u_known (
    .clk      (clk),
    .reset_n  (rst_n),
    .controls ({hdr_ready, tbl_ready, phv_valid, busy, phv_status})
  );
endmodule
