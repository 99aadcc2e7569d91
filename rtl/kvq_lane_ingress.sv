// -----------------------------------------------------------------------------
// kvq_lane_ingress.sv  Lane input slots, order checking and half-beat stage
// -----------------------------------------------------------------------------
module kvq_lane_ingress
  import kvq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  load_cycle,

  input  logic                  beat_valid,
  input  logic [BEAT_BITS-1:0]  beat_data,
  input  logic [HEAD_BITS-1:0]  beat_head,
  input  logic [LAYER_BITS-1:0] beat_layer,
  input  logic [TOKEN_BITS-1:0] beat_token,
  input  logic                  beat_value,
  input  logic [1:0]            beat_index,
  input  logic                  beat_last,
  input  logic                  beat_int8,

  output logic                  step_open,
  output logic [1:0]            step_tile,
  output logic                  step_value,
  output logic [3:0]            step_row,
  output logic [2:0]            step_group,
  input  logic                  step_grant,

  output logic                  open_event,
  output logic [TOKEN_BITS-1:0] open_token,
  output logic [HEAD_BITS-1:0]  open_head,
  output logic [LAYER_BITS-1:0] open_layer,
  output logic                  open_value,
  output logic                  open_int4,
  output logic                  open_mid_row,
  output logic                  close_event,
  output logic [4:0]            close_count,
  output logic                  close_early,

  output logic                  half_valid,
  output logic [255:0]          half_data,
  output logic [1:0]            half_tile,
  output logic                  half_value,
  output logic [3:0]            half_row,
  output logic [2:0]            half_group,

  output logic                  slots_busy,
  output logic                  credit,
  output logic                  error
);

  localparam int SIDEBAND_BITS = HEAD_BITS + LAYER_BITS + TOKEN_BITS + 5;
  localparam int SLOT_BITS     = SIDEBAND_BITS + BEAT_BITS;

  // ---------------------------------------------------------------------------
  // Input slots
  // ---------------------------------------------------------------------------

  logic [1:0]           slot_write;
  logic [1:0]           slot_read;
  logic [1:0]           slot_count;
  logic                 slot_consume;
  logic [SLOT_BITS-1:0] slot_view [LANE_SLOTS];

  for (genvar i = 0; i < LANE_SLOTS; i++) begin : g_slot
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] slot_entry;

    kvq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (beat_valid && slot_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= {beat_head, beat_layer, beat_token, beat_value, beat_index,
                     beat_last, beat_int8, beat_data};
    end

    assign slot_view[i] = slot_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write <= 2'd0;
      slot_read  <= 2'd0;
      slot_count <= 2'd0;
    end else begin
      if (beat_valid) begin
        slot_write <= (slot_write == 2'(LANE_SLOTS - 1)) ? 2'd0 : slot_write + 2'd1;
      end
      if (slot_consume) begin
        slot_read <= (slot_read == 2'(LANE_SLOTS - 1)) ? 2'd0 : slot_read + 2'd1;
      end
      slot_count <= slot_count + 2'(beat_valid) - 2'(slot_consume);
    end
  end

  // Oldest beat
  logic [SLOT_BITS-1:0]  head_entry;
  logic [BEAT_BITS-1:0]  head_data;
  logic [HEAD_BITS-1:0]  head_head;
  logic [LAYER_BITS-1:0] head_layer;
  logic [TOKEN_BITS-1:0] head_token;
  logic                  head_value;
  logic [1:0]            head_beat;
  logic                  head_last;
  logic                  head_int8;
  logic                  head_present;

  assign head_entry   = slot_view[slot_read];
  assign head_present = slot_count != 2'd0;
  assign {head_head, head_layer, head_token, head_value, head_beat, head_last,
          head_int8, head_data} = head_entry;

  // ---------------------------------------------------------------------------
  // Order checking and fill steps
  // ---------------------------------------------------------------------------

  logic                  tile_open;
  logic [1:0]            fill_tile;
  logic [HEAD_BITS-1:0]  tile_head;
  logic [LAYER_BITS-1:0] tile_layer;
  logic                  tile_value;
  logic [TOKEN_BITS-1:0] token_expected;
  logic [4:0]            rows_done;
  logic [1:0]            beat_expected;
  logic                  second_half;
  logic                  leading;
  logic                  error_noted;

  logic step_valid;
  logic closing;
  logic in_order;
  logic mismatch;
  logic step_zero;
  logic close_short;
  logic granted;
  logic error_detect;

  assign in_order = tile_head == head_head && tile_layer == head_layer &&
                    tile_value == head_value && token_expected == head_token &&
                    beat_expected == head_beat;

  // A tile that opens mid-row is given zero beats up to the opening beat. A
  // beat out of order first completes the open row with zeros, then the tile
  // closes and the beat waits to open the next one.
  assign mismatch = tile_open && !leading && !closing && head_present && !in_order && !second_half;

  always_comb begin
    step_valid = 1'b0;
    step_zero  = 1'b0;
    if (tile_open) begin
      if (leading || closing) begin
        step_valid = 1'b1;
        step_zero  = 1'b1;
      end else if (mismatch) begin
        step_valid = beat_expected != 2'd0;
        step_zero  = 1'b1;
      end else if (head_present) begin
        step_valid = 1'b1;
      end
    end else if (head_present) begin
      step_valid = 1'b1;
      step_zero  = head_beat != 2'd0;
    end
    step_valid = step_valid && load_cycle;
  end

  assign close_short  = load_cycle && mismatch && beat_expected == 2'd0;
  assign granted      = step_valid && step_grant;
  assign error_detect = load_cycle && !error_noted &&
                        (mismatch || (!tile_open && head_present && head_beat != 2'd0));

  assign step_open  = !tile_open;
  assign step_tile  = fill_tile;
  assign step_value = tile_open ? tile_value : head_value;
  assign step_row   = tile_open ? rows_done[3:0] : 4'd0;
  assign step_group = tile_open ? {beat_expected, second_half} : 3'd0;

  // Progress after a granted step
  logic       row_end;
  logic       data_end;
  logic       normal_close;
  logic       early_close;

  assign row_end      = granted && second_half && beat_expected == 2'd3;
  assign data_end     = granted && second_half && !step_zero;
  assign normal_close = data_end && beat_expected == 2'd3 && (head_token[3:0] == 4'hF || head_last);
  assign early_close  = row_end && closing;
  assign slot_consume = data_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_open     <= 1'b0;
      fill_tile     <= 2'd0;
      rows_done     <= 5'd0;
      beat_expected <= 2'd0;
      second_half   <= 1'b0;
      leading       <= 1'b0;
      closing       <= 1'b0;
      error_noted   <= 1'b0;
    end else begin
      if (error_detect) begin
        error_noted <= 1'b1;
      end
      if (slot_consume) begin
        error_noted <= 1'b0;
      end

      if (close_short || normal_close || early_close) begin
        tile_open <= 1'b0;
        fill_tile <= fill_tile + 2'd1;
      end else if (granted && step_open) begin
        tile_open <= 1'b1;
      end

      if (granted && mismatch) begin
        closing <= 1'b1;
      end else if (early_close) begin
        closing <= 1'b0;
      end

      if (granted && step_open) begin
        rows_done     <= 5'd0;
        beat_expected <= 2'd0;
        second_half   <= 1'b1;
        leading       <= head_beat != 2'd0;
      end else if (granted) begin
        second_half <= !second_half;
        if (second_half) begin
          beat_expected <= beat_expected + 2'd1;
          if (leading && beat_expected + 2'd1 == head_beat) begin
            leading <= 1'b0;
          end
        end
        if (row_end) begin
          rows_done <= rows_done + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted && step_open) begin
      tile_head      <= head_head;
      tile_layer     <= head_layer;
      tile_value     <= head_value;
      token_expected <= head_token;
    end else if (row_end) begin
      token_expected <= token_expected + 16'd1;
    end
  end

  // Tile events
  assign open_event   = granted && step_open;
  assign open_token   = head_token;
  assign open_head    = head_head;
  assign open_layer   = head_layer;
  assign open_value   = head_value;
  assign open_int4    = !head_int8;
  assign open_mid_row = head_beat != 2'd0;
  assign close_event  = close_short || normal_close || early_close;
  assign close_count  = close_short ? rows_done : rows_done + 5'd1;
  assign close_early  = close_short || early_close;

  // ---------------------------------------------------------------------------
  // Half-beat stage
  // ---------------------------------------------------------------------------

  logic [255:0] half_raw;
  logic [255:0] half_conditioned;

  assign half_raw = step_zero ? 256'd0 : head_data[256*step_group[0] +: 256];

  for (genvar i = 0; i < 16; i++) begin : g_condition
    kvq_bf16_condition u_condition (
      .element     (half_raw[16*i +: 16]),
      .conditioned (half_conditioned[16*i +: 16])
    );
  end

  logic half_clk;

  kvq_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data  <= half_conditioned;
    half_tile  <= step_tile;
    half_value <= step_value;
    half_row   <= step_row;
    half_group <= step_group;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
    end else if (load_cycle) begin
      half_valid <= granted;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign slots_busy = head_present;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
      error  <= 1'b0;
    end else begin
      credit <= slot_consume;
      error  <= error_detect;
    end
  end

endmodule
