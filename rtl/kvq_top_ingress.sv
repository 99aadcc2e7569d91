// -----------------------------------------------------------------------------
// kvq_top_ingress.sv  K/V skid buffer, lane steering and credits
// -----------------------------------------------------------------------------
module kvq_top_ingress
  import kvq_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       kv_valid,
  output logic                       kv_ready,
  input  logic [BEAT_BITS-1:0]       kv_data,
  input  logic [HEAD_BITS-1:0]       kv_head,
  input  logic [LAYER_BITS-1:0]      kv_layer,
  input  logic [TOKEN_BITS-1:0]      kv_token,
  input  logic                       kv_value,
  input  logic [1:0]                 kv_beat,
  input  logic                       kv_last,

  input  logic                       accept_enable,
  input  logic [2**HEAD_BITS*2-1:0]  head_map,
  input  logic [2**LAYER_BITS-1:0]   code_width,
  output logic                       beat_accepted,

  input  logic [LANES-1:0]           lane_credit,

  output logic [LANES-1:0]           launch_select,
  output logic [BEAT_BITS-1:0]       steer_data,
  output logic [HEAD_BITS-1:0]       steer_head,
  output logic [LAYER_BITS-1:0]      steer_layer,
  output logic [TOKEN_BITS-1:0]      steer_token,
  output logic                       steer_value,
  output logic [1:0]                 steer_beat,
  output logic                       steer_last,
  output logic                       steer_int8
);

  localparam int ENTRY_BITS   = 2 + 1 + 1 + 2 + 1 + TOKEN_BITS + LAYER_BITS + HEAD_BITS + BEAT_BITS;
  localparam int CREDIT_WIDTH = $clog2(LANE_SLOTS + 1);

  // ---------------------------------------------------------------------------
  // Lookups at acceptance
  // ---------------------------------------------------------------------------

  // The head map and code width are looked up at the port in the acceptance
  // cycle, because a later lookup would apply a table write to beats that
  // were accepted before it.
  logic [1:0]            kv_lane;
  logic                  kv_int8;
  logic [ENTRY_BITS-1:0] kv_entry;
  logic                  accept;

  assign kv_lane  = head_map[{kv_head, 1'b0} +: 2];
  assign kv_int8  = ~code_width[kv_layer];
  assign kv_entry = {kv_lane, kv_int8, kv_last, kv_beat, kv_value, kv_token, kv_layer, kv_head, kv_data};
  assign accept   = kv_valid & kv_ready;

  // ---------------------------------------------------------------------------
  // Two-entry skid buffer
  // ---------------------------------------------------------------------------

  logic                  front_valid;
  logic                  spare_valid;
  logic [ENTRY_BITS-1:0] front_entry;
  logic [ENTRY_BITS-1:0] spare_entry;
  logic [1:0]            front_lane;
  logic                  dequeue;
  logic                  front_free;
  logic                  front_load;
  logic                  spare_load;
  logic                  front_valid_next;
  logic                  spare_valid_next;
  logic                  front_clk;
  logic                  spare_clk;

  assign front_lane = front_entry[ENTRY_BITS-1 -: 2];
  assign front_free = ~front_valid | dequeue;
  assign front_load = front_free & (spare_valid | accept);
  assign spare_load = accept & (~front_free | spare_valid);

  assign front_valid_next = ~front_free | spare_valid | accept;
  assign spare_valid_next = front_free ? (spare_valid & accept) : (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_valid <= 1'b0;
      spare_valid <= 1'b0;
      kv_ready    <= 1'b0;
    end else begin
      front_valid <= front_valid_next;
      spare_valid <= spare_valid_next;
      kv_ready    <= accept_enable & ~(front_valid_next & spare_valid_next);
    end
  end

  kvq_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  kvq_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge front_clk) begin
    front_entry <= spare_valid ? spare_entry : kv_entry;
  end

  always_ff @(posedge spare_clk) begin
    spare_entry <= kv_entry;
  end

  // ---------------------------------------------------------------------------
  // Steering register
  // ---------------------------------------------------------------------------

  // The credit check is made here rather than at the skid buffer, one stage
  // nearer the lanes, which takes a cycle off the credit loop. A beat without
  // a credit waits here and the skid buffer fills behind it.
  logic [LANES-1:0]        steer_pending;
  logic [LANES-1:0]        front_target;
  logic                    steer_free;
  logic                    steer_clk;
  logic [CREDIT_WIDTH-1:0] credits [LANES];
  logic [LANES-1:0]        credit_available;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_available[lane] = credits[lane] != '0;
      front_target[lane]     = front_lane == 2'(lane);
    end
  end

  assign launch_select = steer_pending & credit_available;
  assign steer_free    = (steer_pending & ~credit_available) == '0;
  assign dequeue       = front_valid & steer_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      steer_pending <= '0;
      beat_accepted <= 1'b0;
    end else begin
      steer_pending <= dequeue ? front_target : (steer_pending & ~credit_available);
      beat_accepted <= accept;
    end
  end

  kvq_clock_gate u_steer_gate (
    .clk         (clk),
    .enable      (dequeue),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    {steer_int8, steer_last, steer_beat, steer_value, steer_token, steer_layer, steer_head, steer_data} <= front_entry[ENTRY_BITS-3:0];
  end

  // ---------------------------------------------------------------------------
  // Lane credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        credits[lane] <= CREDIT_WIDTH'(LANE_SLOTS);
      end else begin
        credits[lane] <= credits[lane] - CREDIT_WIDTH'(launch_select[lane]) + CREDIT_WIDTH'(lane_credit[lane]);
      end
    end
  end

endmodule
