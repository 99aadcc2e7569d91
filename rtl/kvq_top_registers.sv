// -----------------------------------------------------------------------------
// kvq_top_registers.sv  Register port, configuration and event counters
// -----------------------------------------------------------------------------
module kvq_top_registers
  import kvq_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      reg_req,
  input  logic                      reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  output logic                      accept_enable,
  output logic [2**HEAD_BITS*2-1:0] head_map,
  output logic [2**LAYER_BITS-1:0]  code_width,

  input  logic                      beat_accepted,
  input  logic                      eg_valid,
  input  logic                      eg_eop,
  input  logic                      eg_active,
  input  logic [LANES-1:0]          lane_error,
  input  logic [LANES-1:0]          lane_busy,
  input  logic                      packer_holding,
  input  logic [CREDIT_BITS-1:0]    packer_credits
);

  localparam int TABLE_WORDS = 4;

  // ---------------------------------------------------------------------------
  // Request capture and address decode
  // ---------------------------------------------------------------------------

  // The address is decoded on its way into the capture registers, so the
  // write selects in front of the counter carry chains start from flops.
  logic                   request;
  logic                   request_write;
  logic [31:0]            request_wdata;
  logic [1:0]             table_index;
  logic                   hit_id;
  logic                   hit_ctrl;
  logic                   hit_status;
  logic                   hit_code_width;
  logic                   hit_head_map;
  logic                   hit_beat_count;
  logic                   hit_page_count;
  logic                   hit_error_count;
  logic                   hit_credit_count;
  logic                   ack_delayed;
  logic                   access;
  logic                   write;
  logic [TABLE_WORDS-1:0] write_code_width;
  logic [TABLE_WORDS-1:0] write_head_map;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write    <= reg_we;
    request_wdata    <= reg_wdata;
    table_index      <= reg_addr[3:2];
    hit_id           <= reg_addr[11:2] == REG_ID[11:2];
    hit_ctrl         <= reg_addr[11:2] == REG_CTRL[11:2];
    hit_status       <= reg_addr[11:2] == REG_STATUS[11:2];
    hit_code_width   <= reg_addr[11:4] == REG_CODE_WIDTH0[11:4];
    hit_head_map     <= reg_addr[11:4] == REG_HEAD_MAP0[11:4];
    hit_beat_count   <= reg_addr[11:2] == REG_BEAT_COUNT[11:2];
    hit_page_count   <= reg_addr[11:2] == REG_PAGE_COUNT[11:2];
    hit_error_count  <= reg_addr[11:2] == REG_ERROR_COUNT[11:2];
    hit_credit_count <= reg_addr[11:2] == REG_CREDIT_COUNT[11:2];
  end

  // A pulse in either of the two cycles after an accepted request is dropped,
  // because the master must wait for the cycle after reg_ack.
  assign access = request & ~reg_ack & ~ack_delayed;
  assign write  = access & request_write;

  always_comb begin
    for (int index = 0; index < TABLE_WORDS; index++) begin
      write_code_width[index] = write & hit_code_width & (table_index == 2'(index));
      write_head_map[index]   = write & hit_head_map & (table_index == 2'(index));
    end
  end

  // ---------------------------------------------------------------------------
  // Control and tables
  // ---------------------------------------------------------------------------

  logic [TABLE_WORDS-1:0] code_width_clk;
  logic [TABLE_WORDS-1:0] head_map_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_enable <= 1'b1;
    end else if (write & hit_ctrl) begin
      accept_enable <= request_wdata[0];
    end
  end

  // The gates also open in reset so that the tables take their reset values.
  for (genvar index = 0; index < TABLE_WORDS; index++) begin : g_table
    logic [31:0] code_width_word;
    logic [31:0] head_map_word;

    kvq_clock_gate u_code_width_gate (
      .clk         (clk),
      .enable      (write_code_width[index] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (code_width_clk[index])
    );

    kvq_clock_gate u_head_map_gate (
      .clk         (clk),
      .enable      (write_head_map[index] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (head_map_clk[index])
    );

    always_ff @(posedge code_width_clk[index]) begin
      if (!reset_n) begin
        code_width_word <= '0;
      end else begin
        code_width_word <= request_wdata;
      end
    end

    always_ff @(posedge head_map_clk[index]) begin
      if (!reset_n) begin
        head_map_word <= HEAD_MAP_RESET;
      end else begin
        head_map_word <= request_wdata;
      end
    end

    assign code_width[32*index +: 32] = code_width_word;
    assign head_map[32*index +: 32]   = head_map_word;
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // A write and a count at the same edge give the written value plus the count.
  logic        page_sent;
  logic [2:0]  error_increment;
  logic [31:0] beat_count;
  logic [31:0] page_count;
  logic [31:0] error_count;
  logic [31:0] beat_base;
  logic [31:0] page_base;
  logic [31:0] error_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_sent <= 1'b0;
    end else begin
      page_sent <= eg_valid & eg_eop;
    end
  end

  assign error_increment = 3'(lane_error[0]) + 3'(lane_error[1]) + 3'(lane_error[2]) + 3'(lane_error[3]);

  assign beat_base  = (write & hit_beat_count) ? request_wdata : beat_count;
  assign page_base  = (write & hit_page_count) ? request_wdata : page_count;
  assign error_base = (write & hit_error_count) ? request_wdata : error_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count  <= '0;
      page_count  <= '0;
      error_count <= '0;
    end else begin
      beat_count  <= beat_base + 32'(beat_accepted);
      page_count  <= page_base + 32'(page_sent);
      error_count <= error_base + 32'(error_increment);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value = {31'd0, accept_enable};
    end
    if (hit_status) begin
      read_value = {26'd0, packer_holding, lane_busy, eg_active};
    end
    if (hit_code_width) begin
      read_value = code_width[{table_index, 5'd0} +: 32];
    end
    if (hit_head_map) begin
      read_value = head_map[{table_index, 5'd0} +: 32];
    end
    if (hit_beat_count) begin
      read_value = beat_count;
    end
    if (hit_page_count) begin
      read_value = page_count;
    end
    if (hit_error_count) begin
      read_value = error_count;
    end
    if (hit_credit_count) begin
      read_value = {{(32-CREDIT_BITS){1'b0}}, packer_credits};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_ack     <= 1'b0;
      ack_delayed <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      reg_ack     <= access;
      ack_delayed <= reg_ack;
      reg_rdata   <= access ? read_value : '0;
    end
  end

endmodule
