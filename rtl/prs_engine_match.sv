// Stages one to three of the state loop. The key addresses the five slice
// tables, whose words are ANDed and encoded to the lowest matching rule in stage
// two, and the rule addresses the two action tables. Table writes take a stage
// in which no context looks up, so the loop never waits for them.
module prs_engine_match (
  input  logic         clk,
  input  logic         rst_n,

  // stage one
  input  logic         lookup_first,
  input  logic [7:0]   key_state,
  input  logic [31:0]  key_bytes,
  input  logic         key_from_header,
  input  logic [3:1]   key_keep,
  input  logic [31:0]  header_bytes,
  input  logic [4:0]   slice_write,

  // stages two and three
  input  logic         lookup_second,
  input  logic         lookup_third,

  // table commands
  input  logic         pending_action,
  input  logic [6:0]   command_address,
  input  logic [127:0] command_data,
  output logic         action_claimed,

  // stage four
  output logic [127:0] action,
  output logic         hit
);

  // slice addresses
  logic [7:0] slice_address [5];

  assign slice_address[0] = key_state;

  for (genvar slice = 1; slice < 5; slice++) begin : g_address
    if (slice == 1) begin : g_first
      assign slice_address[slice] = key_from_header ? header_bytes[7:0] : key_bytes[7:0];
    end else begin : g_later
      // A new packet's first key comes straight from its header-buffer read,
      // with the bytes past the header's end cleared.
      assign slice_address[slice] = key_from_header ? header_bytes[8*(slice-1) +: 8] & {8{key_keep[slice-1]}}
                                                    : key_bytes[8*(slice-1) +: 8];
    end
  end

  // slice tables
  logic [127:0] slice_word [5];

  for (genvar slice = 0; slice < 5; slice++) begin : g_slice
    prs_sram_256x128 u_table (
      .clk        (clk),
      .enable     (lookup_first || slice_write[slice]),
      .write      (slice_write[slice]),
      .address    (slice_address[slice]),
      .write_data (command_data),
      .read_data  (slice_word[slice])
    );
  end

  // match and encode
  logic [127:0] matching;
  logic         found;
  logic [6:0]   rule;

  assign matching = slice_word[0] & slice_word[1] & slice_word[2] & slice_word[3] & slice_word[4];

  prs_engine_priority #(
    .WIDTH (128)
  ) u_priority (
    .request (matching),
    .found   (found),
    .index   (rule)
  );

  assign action_claimed = pending_action && !lookup_second;

  logic [6:0] rule_index;
  logic       hit_third;
  logic       action_write;

  always_ff @(posedge clk) begin
    if (action_claimed) begin
      rule_index <= command_address;
    end else begin
      rule_index <= rule;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_third <= 1'b0;
      action_write <= 1'b0;
      hit <= 1'b0;
    end else begin
      hit_third <= lookup_second && found;
      action_write <= action_claimed;
      hit <= hit_third;
    end
  end

  // action tables
  prs_sram_128x64 u_action_low (
    .clk        (clk),
    .enable     (lookup_third || action_write),
    .write      (action_write),
    .address    (rule_index),
    .write_data (command_data[63:0]),
    .read_data  (action[63:0])
  );

  prs_sram_128x64 u_action_high (
    .clk        (clk),
    .enable     (lookup_third || action_write),
    .write      (action_write),
    .address    (rule_index),
    .write_data (command_data[127:64]),
    .read_data  (action[127:64])
  );

endmodule
