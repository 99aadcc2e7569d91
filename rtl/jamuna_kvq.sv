// -----------------------------------------------------------------------------
// jamuna_kvq.sv  Jamuna-KVQ top level
// -----------------------------------------------------------------------------
module jamuna_kvq
  import kvq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     kv_valid,
  output logic                     kv_ready,
  input  logic [BEAT_BITS-1:0]     kv_data,
  input  logic [HEAD_BITS-1:0]     kv_head,
  input  logic [LAYER_BITS-1:0]    kv_layer,
  input  logic [TOKEN_BITS-1:0]    kv_token,
  input  logic                     kv_value,
  input  logic [1:0]               kv_beat,
  input  logic                     kv_last,

  output logic                     eg_active,
  output logic                     eg_valid,
  output logic [WORD_BITS-1:0]     eg_data,
  output logic [1:0]               eg_lane,
  output logic                     eg_sop,
  output logic                     eg_eop,

  input  logic                     cr_valid,
  input  logic [CR_COUNT_BITS-1:0] cr_count,

  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [11:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]              scan_out
);

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------

  // Each partition captures its second-stage reset as its own third stage,
  // and the top's flops are reset from top_reset_n, which puts every flop of
  // the block into reset at the same edge. The second-stage registers are
  // marked keep because synthesis would otherwise merge them into one register
  // far from most of its loads.
  logic             reset_sampled_n;
  logic [LANES-1:0] lane_reset_n;
  logic             packer_reset_n;
  logic             top_reset_staged_n;
  logic             top_reset_n;

  always_ff @(posedge clk) begin
    reset_sampled_n <= rst_n;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset_n[lane] <= reset_sampled_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    packer_reset_n <= reset_sampled_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_reset_staged_n <= reset_sampled_n;
  end

  always_ff @(posedge clk) begin
    top_reset_n <= top_reset_staged_n;
  end

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------

  logic                      accept_enable;
  logic [2**HEAD_BITS*2-1:0] head_map;
  logic [2**LAYER_BITS-1:0]  code_width;
  logic                      beat_accepted;
  logic [LANES-1:0]          lane_error;
  logic [LANES-1:0]          lane_busy;
  logic                      packer_holding;
  logic [CREDIT_BITS-1:0]    packer_credits;

  kvq_top_registers u_registers (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .accept_enable  (accept_enable),
    .head_map       (head_map),
    .code_width     (code_width),
    .beat_accepted  (beat_accepted),
    .eg_valid       (eg_valid),
    .eg_eop         (eg_eop),
    .eg_active      (eg_active),
    .lane_error     (lane_error),
    .lane_busy      (lane_busy),
    .packer_holding (packer_holding),
    .packer_credits (packer_credits)
  );

  // ---------------------------------------------------------------------------
  // K/V ingress and steering
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]      lane_credit;
  logic [LANES-1:0]      launch_select;
  logic [BEAT_BITS-1:0]  steer_data;
  logic [HEAD_BITS-1:0]  steer_head;
  logic [LAYER_BITS-1:0] steer_layer;
  logic [TOKEN_BITS-1:0] steer_token;
  logic                  steer_value;
  logic [1:0]            steer_beat;
  logic                  steer_last;
  logic                  steer_int8;

  kvq_top_ingress u_ingress (
    .clk           (clk),
    .reset_n       (top_reset_n),
    .scan_en       (scan_en),
    .kv_valid      (kv_valid),
    .kv_ready      (kv_ready),
    .kv_data       (kv_data),
    .kv_head       (kv_head),
    .kv_layer      (kv_layer),
    .kv_token      (kv_token),
    .kv_value      (kv_value),
    .kv_beat       (kv_beat),
    .kv_last       (kv_last),
    .accept_enable (accept_enable),
    .head_map      (head_map),
    .code_width    (code_width),
    .beat_accepted (beat_accepted),
    .lane_credit   (lane_credit),
    .launch_select (launch_select),
    .steer_data    (steer_data),
    .steer_head    (steer_head),
    .steer_layer   (steer_layer),
    .steer_token   (steer_token),
    .steer_value   (steer_value),
    .steer_beat    (steer_beat),
    .steer_last    (steer_last),
    .steer_int8    (steer_int8)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]             in_valid;
  logic [BEAT_BITS-1:0]         in_data  [LANES];
  logic [HEAD_BITS-1:0]         in_head  [LANES];
  logic [LAYER_BITS-1:0]        in_layer [LANES];
  logic [TOKEN_BITS-1:0]        in_token [LANES];
  logic [LANES-1:0]             in_value;
  logic [1:0]                   in_beat  [LANES];
  logic [LANES-1:0]             in_last;
  logic [LANES-1:0]             in_int8;
  logic [LANES-1:0]             ln_valid;
  logic [LANES-1:0]             ln_ready;
  logic [LANES*STREAM_BITS-1:0] ln_data;
  logic [LANES-1:0]             ln_last;

  // Launch registers, one set per lane
  kvq_top_launch u_launch0 (
    .clk      (clk),
    .reset_n  (top_reset_n),
    .scan_en  (scan_en),
    .select   (launch_select[0]),
    .data     (steer_data),
    .head     (steer_head),
    .layer    (steer_layer),
    .token    (steer_token),
    .value    (steer_value),
    .beat     (steer_beat),
    .last     (steer_last),
    .int8     (steer_int8),
    .in_valid (in_valid[0]),
    .in_data  (in_data[0]),
    .in_head  (in_head[0]),
    .in_layer (in_layer[0]),
    .in_token (in_token[0]),
    .in_value (in_value[0]),
    .in_beat  (in_beat[0]),
    .in_last  (in_last[0]),
    .in_int8  (in_int8[0])
  );

  kvq_top_launch u_launch1 (
    .clk      (clk),
    .reset_n  (top_reset_n),
    .scan_en  (scan_en),
    .select   (launch_select[1]),
    .data     (steer_data),
    .head     (steer_head),
    .layer    (steer_layer),
    .token    (steer_token),
    .value    (steer_value),
    .beat     (steer_beat),
    .last     (steer_last),
    .int8     (steer_int8),
    .in_valid (in_valid[1]),
    .in_data  (in_data[1]),
    .in_head  (in_head[1]),
    .in_layer (in_layer[1]),
    .in_token (in_token[1]),
    .in_value (in_value[1]),
    .in_beat  (in_beat[1]),
    .in_last  (in_last[1]),
    .in_int8  (in_int8[1])
  );

  kvq_top_launch u_launch2 (
    .clk      (clk),
    .reset_n  (top_reset_n),
    .scan_en  (scan_en),
    .select   (launch_select[2]),
    .data     (steer_data),
    .head     (steer_head),
    .layer    (steer_layer),
    .token    (steer_token),
    .value    (steer_value),
    .beat     (steer_beat),
    .last     (steer_last),
    .int8     (steer_int8),
    .in_valid (in_valid[2]),
    .in_data  (in_data[2]),
    .in_head  (in_head[2]),
    .in_layer (in_layer[2]),
    .in_token (in_token[2]),
    .in_value (in_value[2]),
    .in_beat  (in_beat[2]),
    .in_last  (in_last[2]),
    .in_int8  (in_int8[2])
  );

  kvq_top_launch u_launch3 (
    .clk      (clk),
    .reset_n  (top_reset_n),
    .scan_en  (scan_en),
    .select   (launch_select[3]),
    .data     (steer_data),
    .head     (steer_head),
    .layer    (steer_layer),
    .token    (steer_token),
    .value    (steer_value),
    .beat     (steer_beat),
    .last     (steer_last),
    .int8     (steer_int8),
    .in_valid (in_valid[3]),
    .in_data  (in_data[3]),
    .in_head  (in_head[3]),
    .in_layer (in_layer[3]),
    .in_token (in_token[3]),
    .in_value (in_value[3]),
    .in_beat  (in_beat[3]),
    .in_last  (in_last[3]),
    .in_int8  (in_int8[3])
  );

  // Lane partitions
  kvq_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_reset_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .lane_id   (2'd0),
    .in_valid  (in_valid[0]),
    .in_data   (in_data[0]),
    .in_head   (in_head[0]),
    .in_layer  (in_layer[0]),
    .in_token  (in_token[0]),
    .in_value  (in_value[0]),
    .in_beat   (in_beat[0]),
    .in_last   (in_last[0]),
    .in_int8   (in_int8[0]),
    .in_credit (lane_credit[0]),
    .out_valid (ln_valid[0]),
    .out_ready (ln_ready[0]),
    .out_data  (ln_data[0*STREAM_BITS +: STREAM_BITS]),
    .out_last  (ln_last[0]),
    .st_error  (lane_error[0]),
    .st_busy   (lane_busy[0])
  );

  kvq_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_reset_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2]),
    .lane_id   (2'd1),
    .in_valid  (in_valid[1]),
    .in_data   (in_data[1]),
    .in_head   (in_head[1]),
    .in_layer  (in_layer[1]),
    .in_token  (in_token[1]),
    .in_value  (in_value[1]),
    .in_beat   (in_beat[1]),
    .in_last   (in_last[1]),
    .in_int8   (in_int8[1]),
    .in_credit (lane_credit[1]),
    .out_valid (ln_valid[1]),
    .out_ready (ln_ready[1]),
    .out_data  (ln_data[1*STREAM_BITS +: STREAM_BITS]),
    .out_last  (ln_last[1]),
    .st_error  (lane_error[1]),
    .st_busy   (lane_busy[1])
  );

  kvq_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_reset_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .lane_id   (2'd2),
    .in_valid  (in_valid[2]),
    .in_data   (in_data[2]),
    .in_head   (in_head[2]),
    .in_layer  (in_layer[2]),
    .in_token  (in_token[2]),
    .in_value  (in_value[2]),
    .in_beat   (in_beat[2]),
    .in_last   (in_last[2]),
    .in_int8   (in_int8[2]),
    .in_credit (lane_credit[2]),
    .out_valid (ln_valid[2]),
    .out_ready (ln_ready[2]),
    .out_data  (ln_data[2*STREAM_BITS +: STREAM_BITS]),
    .out_last  (ln_last[2]),
    .st_error  (lane_error[2]),
    .st_busy   (lane_busy[2])
  );

  kvq_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_reset_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .lane_id   (2'd3),
    .in_valid  (in_valid[3]),
    .in_data   (in_data[3]),
    .in_head   (in_head[3]),
    .in_layer  (in_layer[3]),
    .in_token  (in_token[3]),
    .in_value  (in_value[3]),
    .in_beat   (in_beat[3]),
    .in_last   (in_last[3]),
    .in_int8   (in_int8[3]),
    .in_credit (lane_credit[3]),
    .out_valid (ln_valid[3]),
    .out_ready (ln_ready[3]),
    .out_data  (ln_data[3*STREAM_BITS +: STREAM_BITS]),
    .out_last  (ln_last[3]),
    .st_error  (lane_error[3]),
    .st_busy   (lane_busy[3])
  );

  // ---------------------------------------------------------------------------
  // Packer
  // ---------------------------------------------------------------------------

  kvq_packer u_packer (
    .clk        (clk),
    .rst_n      (packer_reset_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .ln_valid   (ln_valid),
    .ln_ready   (ln_ready),
    .ln_data    (ln_data),
    .ln_last    (ln_last),
    .eg_active  (eg_active),
    .eg_valid   (eg_valid),
    .eg_data    (eg_data),
    .eg_lane    (eg_lane),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .cr_valid   (cr_valid),
    .cr_count   (cr_count),
    .st_credits (packer_credits),
    .st_holding (packer_holding)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own two chains are stitched at scan insertion, which also
  // connects scan_in[11:10].
  assign scan_out[11:10] = 2'b00;

endmodule
