// Event counters read by the AXI slave
module prs_cluster_counters (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        header_opened,
  input  logic        phv_delivered,
  input  logic        phv_error,
  input  logic        beat_dropped,

  output logic [31:0] headers,
  output logic [31:0] phvs,
  output logic [31:0] errors,
  output logic [31:0] dropped
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      headers <= 32'd0;
      phvs <= 32'd0;
      errors <= 32'd0;
      dropped <= 32'd0;
    end else begin
      headers <= headers + {31'd0, header_opened};
      phvs <= phvs + {31'd0, phv_delivered};
      errors <= errors + {31'd0, phv_error};
      dropped <= dropped + {31'd0, beat_dropped};
    end
  end

endmodule
