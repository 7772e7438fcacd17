// Shift test of the stitched scan chains of one level's netlist
//
// The chain table (scan_chains.svh) is written for each level by scan_shift.py.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int LONGEST = max_length();
  localparam int SHIFTS = 2 * LONGEST;

  logic                    clk;
  logic                    scan_en;
  logic [SCAN_BITS-1:0]    scan_in;
  wire  [SCAN_BITS-1:0]    scan_out;

  // Functional inputs are left open: with scan_en high every flop takes SI, and
  // every clock gate is held open by its test enable.
`ifdef SCAN_CLUSTER
  prs_cluster dut (
    .clk      (clk),
    .aclk     (clk),
    .rst_n    (1'b1),
    .aresetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  prs_engine dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  bit pattern [CHAINS][SHIFTS];
  int wrong [CHAINS];
  int compared [CHAINS];
  int first_wrong [CHAINS];
  int order_wrong;
  int order_checked;
  string order_example;

  function automatic int max_length();
    int longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
    end
    return longest;
  endfunction

  // After SHIFTS shifts, flop k of a chain (k = 0 next to scan_in) holds the bit
  // shifted in k + 1 cycles before the last, inverted once by each flop on the way.
  function automatic void check_flop(int chain, int position, logic value, string name);
    logic expected;
    expected = pattern[chain][SHIFTS - 1 - position] ^ ((position + 1) % 2);
    order_checked++;
    if (value !== expected) begin
      order_wrong++;
      if (order_example == "") begin
        order_example = $sformatf("%s (chain %0d, flop %0d) holds %b, expected %b", name, chain, position,
                                  value, expected);
      end
    end
  endfunction

  initial begin
    int seed;
    logic expected;
    logic seen;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int s = 0; s < SHIFTS; s++) begin
        pattern[c][s] = 1'($urandom);
      end
      wrong[c] = 0;
      compared[c] = 0;
      first_wrong[c] = -1;
    end

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #5;

    // scan_out after s shifts carries the bit shifted in LENGTH cycles earlier
    for (int s = 0; s <= SHIFTS; s++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (s >= LENGTH[c]) begin
          expected = pattern[c][s - LENGTH[c]] ^ INVERTS[c];
          seen = scan_out[CHAIN_BIT[c]];
          compared[c]++;
          if (seen !== expected) begin
            wrong[c]++;
            if (first_wrong[c] < 0) begin
              first_wrong[c] = s;
            end
          end
        end
      end
      if (s == SHIFTS) begin
        break;
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[CHAIN_BIT[c]] = pattern[c][s];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d scan bit %0d: %0d flops, inverts %0d, %0d bits compared, %0d wrong%s", c,
               CHAIN_BIT[c], LENGTH[c], INVERTS[c], compared[c], wrong[c],
               first_wrong[c] < 0 ? "" : $sformatf(", first after shift %0d", first_wrong[c]));
    end

    order_wrong = 0;
    order_checked = 0;
    order_example = "";
    check_order();
    $display("order: %0d flops checked, %0d wrong%s", order_checked, order_wrong,
             order_example == "" ? "" : {", first ", order_example});
    $display("shift summary: chains %0d shifts %0d bits_wrong %0d flops %0d flops_wrong %0d", CHAINS, SHIFTS,
             wrong.sum(), order_checked, order_wrong);
    $finish;
  end

endmodule
