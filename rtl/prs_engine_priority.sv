// Lowest set bit of a vector, as a tree of two-way choices
module prs_engine_priority #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0] any;
    logic [level-1:0] position [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic low_any;
      logic high_any;

      if (level == 1) begin : g_leaf
        assign low_any = request[2*node];
        assign high_any = request[2*node+1];
        assign position[node] = !low_any;
      end else begin : g_join
        assign low_any = g_level[level-1].any[2*node];
        assign high_any = g_level[level-1].any[2*node+1];
        assign position[node] = low_any ? {1'b0, g_level[level-1].position[2*node]}
                                        : {1'b1, g_level[level-1].position[2*node+1]};
      end

      assign any[node] = low_any | high_any;
    end
  end

  assign found = g_level[LEVELS].any[0];
  assign index = g_level[LEVELS].position[0];

endmodule
