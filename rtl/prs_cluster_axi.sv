// AXI4-Lite slave and registers
//
// One write and one read run at a time. The write address is held until its
// data comes, and wready rises only once the address is held, so the data is
// written straight from the W channel. A TBL_CMD write flips the request
// toggle towards the core clock side, and TBL_BUSY stays set until the
// acknowledge toggle matches it. Counters and engine status are core clock
// registers that we read directly, since the two clocks are timed together.
module prs_cluster_axi (
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         reset_n,
  input  logic         core_reset_n,
  input  logic         scan_en,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         request,
  output logic [2:0]   command_select,
  output logic [7:0]   command_address,
  output logic [127:0] command_data,
  input  logic         acknowledge,
  input  logic         aborted,

  input  logic [3:0]       engine_busy,
  input  logic [6:0]       outstanding,
  input  logic [3:0][31:0] counts
);

  // Register codes
  localparam logic [3:0] REG_ID      = 4'd0;
  localparam logic [3:0] REG_STATUS  = 4'd1;
  localparam logic [3:0] REG_DATA0   = 4'd4;
  localparam logic [3:0] REG_DATA1   = 4'd5;
  localparam logic [3:0] REG_DATA2   = 4'd6;
  localparam logic [3:0] REG_DATA3   = 4'd7;
  localparam logic [3:0] REG_CMD     = 4'd8;
  localparam logic [3:0] REG_HEADERS = 4'd12;
  localparam logic [3:0] REG_PHVS    = 4'd13;
  localparam logic [3:0] REG_ERRORS  = 4'd14;
  localparam logic [3:0] REG_DROPPED = 4'd15;
  localparam logic [3:0] REG_NONE    = 4'd2;

  localparam logic [31:0] ID_VALUE = 32'h5052_5301;

  function automatic logic [3:0] register_code(input logic [15:0] address);
    logic [3:0] code;
    code = REG_NONE;
    if (address[15:8] == 8'd0) begin
      unique case (address[7:0])
        8'h00: code = REG_ID;
        8'h04: code = REG_STATUS;
        8'h10: code = REG_DATA0;
        8'h14: code = REG_DATA1;
        8'h18: code = REG_DATA2;
        8'h1c: code = REG_DATA3;
        8'h20: code = REG_CMD;
        8'h30: code = REG_HEADERS;
        8'h34: code = REG_PHVS;
        8'h38: code = REG_ERRORS;
        8'h3c: code = REG_DROPPED;
        default: code = REG_NONE;
      endcase
    end
    return code;
  endfunction

  logic             awready_q;
  logic             wready_q;
  logic             bvalid_q;
  logic             write_error_q;
  logic             arready_q;
  logic             rvalid_q;
  logic             read_error_q;
  logic [31:0]      rdata_q;
  logic             read_clk;

  logic             address_held_q;
  logic [3:0]       write_code_q;
  logic             address_take;
  logic             data_take;
  logic             response_take;
  logic             read_take;
  logic             read_done;
  logic             address_held_next;
  logic             bvalid_next;
  logic             rvalid_next;

  logic             table_write;
  logic             read_only_write;
  logic             write_error;
  logic             command_write;
  logic [3:0]       read_code;
  logic [31:0]      read_word;

  logic [15:0]      lane_write;
  logic [3:0][31:0] table_data;
  logic [2:0]       select_q;
  logic [7:0]       address_q;
  logic             request_q;
  logic             busy_q;
  logic             aborted_q;

  // Channel handshakes
  always_comb begin
    address_take = s_axi_awvalid & awready_q;
    data_take = s_axi_wvalid & wready_q;
    response_take = bvalid_q & s_axi_bready;
    read_take = s_axi_arvalid & arready_q;
    read_done = rvalid_q & s_axi_rready;
    address_held_next = address_take | (address_held_q & !data_take);
    bvalid_next = data_take | (bvalid_q & !response_take);
    rvalid_next = read_take | (rvalid_q & !read_done);
  end

  // Valid and ready outputs
  // These take the raw aresetn as well as the pin register, so they fall at
  // the first edge that samples it low and rise only with the rest.
  always_ff @(posedge aclk) begin
    if (!aresetn | !reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      awready_q <= !address_held_next & !bvalid_next & core_reset_n;
      wready_q <= address_held_next;
      bvalid_q <= bvalid_next;
      arready_q <= !rvalid_next & core_reset_n;
      rvalid_q <= rvalid_next;
    end
  end

  // Write address
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      address_held_q <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (address_take) begin
      write_code_q <= register_code(s_axi_awaddr);
    end
  end

  // Write decode
  always_comb begin
    table_write = (write_code_q >= REG_DATA0) & (write_code_q <= REG_CMD);
    read_only_write = (write_code_q == REG_ID) | (write_code_q == REG_STATUS) | (write_code_q >= REG_HEADERS);
    write_error = (write_code_q == REG_NONE) | read_only_write | (table_write & busy_q);
    command_write = data_take & (write_code_q == REG_CMD) & !busy_q;
    for (int lane = 0; lane < 16; lane++) begin
      lane_write[lane] = data_take & !busy_q & (write_code_q == REG_DATA0 + 4'(lane / 4)) & s_axi_wstrb[lane % 4];
    end
  end

  // Table data, one gated byte lane at a time
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic       lane_clk;
    logic [7:0] lane_q;

    prs_clock_gate u_gate (
      .clk         (aclk),
      .enable      (lane_write[lane] | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!reset_n) begin
        lane_q <= 8'd0;
      end else begin
        lane_q <= s_axi_wdata[8*(lane % 4) +: 8];
      end
    end

    assign table_data[lane / 4][8*(lane % 4) +: 8] = lane_q;
  end

  // Command register
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      select_q <= 3'd0;
      address_q <= 8'd0;
    end else if (command_write) begin
      select_q <= s_axi_wdata[10:8];
      address_q <= s_axi_wdata[7:0];
    end
  end

  // Command handshake
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      busy_q <= 1'b0;
      aborted_q <= 1'b0;
    end else if (command_write) begin
      request_q <= !request_q;
      busy_q <= 1'b1;
      aborted_q <= 1'b0;
    end else if (busy_q & (request_q == acknowledge)) begin
      busy_q <= 1'b0;
      aborted_q <= aborted;
    end
  end

  // Write response
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      write_error_q <= 1'b0;
    end else if (data_take) begin
      write_error_q <= write_error;
    end
  end

  // Read data
  always_comb begin
    read_code = register_code(s_axi_araddr);
    unique case (read_code)
      REG_ID:      read_word = ID_VALUE;
      REG_STATUS:  read_word = {17'd0, outstanding, engine_busy, 2'd0, aborted_q, busy_q};
      REG_DATA0:   read_word = table_data[0];
      REG_DATA1:   read_word = table_data[1];
      REG_DATA2:   read_word = table_data[2];
      REG_DATA3:   read_word = table_data[3];
      REG_CMD:     read_word = {21'd0, select_q, address_q};
      REG_HEADERS: read_word = counts[0];
      REG_PHVS:    read_word = counts[1];
      REG_ERRORS:  read_word = counts[2];
      REG_DROPPED: read_word = counts[3];
      default:     read_word = 32'd0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      read_error_q <= 1'b0;
    end else if (read_take) begin
      read_error_q <= read_code == REG_NONE;
    end
  end

  prs_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (read_take | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= read_word;
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = {write_error_q, 1'b0};
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = {read_error_q, 1'b0};

  assign request = request_q;
  assign command_select = select_q;
  assign command_address = address_q;
  assign command_data = table_data;

endmodule
