// -----------------------------------------------------------------------------
// kvq_lane.sv  Lane partition with tile buffer, statistics and quantizer
// -----------------------------------------------------------------------------
module kvq_lane
  import kvq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,

  input  logic [1:0]             lane_id,
  input  logic                   in_valid,
  input  logic [BEAT_BITS-1:0]   in_data,
  input  logic [HEAD_BITS-1:0]   in_head,
  input  logic [LAYER_BITS-1:0]  in_layer,
  input  logic [TOKEN_BITS-1:0]  in_token,
  input  logic                   in_value,
  input  logic [1:0]             in_beat,
  input  logic                   in_last,
  input  logic                   in_int8,
  output logic                   in_credit,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [STREAM_BITS-1:0] out_data,
  output logic                   out_last,

  output logic                   st_error,
  output logic                   st_busy
);

  // At 8 datapaths the drain has no spare cycle in a tile, so the output FIFO
  // must hold the key codes read while the previous page ends and the header
  // goes out, for the longest header that the packer's arbitration allows.
  localparam int FIFO_DEPTH = (QUANT_DATAPATHS > 4) ? 32 : 16;

  // Chains are stitched by the flow
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Third reset stage, which resets every resettable flop of the lane
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic                  beat_valid;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [HEAD_BITS-1:0]  beat_head;
  logic [LAYER_BITS-1:0] beat_layer;
  logic [TOKEN_BITS-1:0] beat_token;
  logic                  beat_value;
  logic [1:0]            beat_index;
  logic                  beat_last;
  logic                  beat_int8;
  logic [1:0]            lane;
  logic                  ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      ready      <= out_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= in_data;
    beat_head  <= in_head;
    beat_layer <= in_layer;
    beat_token <= in_token;
    beat_value <= in_value;
    beat_index <= in_beat;
    beat_last  <= in_last;
    beat_int8  <= in_int8;
    lane       <= lane_id;
  end

  // ---------------------------------------------------------------------------
  // Cycle phase
  // ---------------------------------------------------------------------------

  // Banks are written in even cycles and read in odd ones. With four
  // datapaths the drain reads in every second odd cycle.
  logic [1:0] cycle_count;
  logic       write_cycle;
  logic       load_cycle;
  logic       issue_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count <= 2'd0;
    end else begin
      cycle_count <= cycle_count + 2'd1;
    end
  end

  assign write_cycle = !cycle_count[0];
  assign load_cycle  = cycle_count[0];
  assign issue_cycle = (QUANT_DATAPATHS > 4) ? !cycle_count[0] : cycle_count == 2'd2;

  // ---------------------------------------------------------------------------
  // Tile table
  // ---------------------------------------------------------------------------

  // Tiles are numbered modulo 4 in arrival order. A tile and the next tile
  // but one share a buffer slot (bit 0 of the number). The record is the
  // descriptor beat without its lane field.
  logic [3:0]  tile_live;
  logic [3:0]  tile_closed;
  logic [3:0]  tile_drained;
  logic [3:0]  tile_scales_sent;
  logic [3:0]  tile_stats_ready;
  logic [43:0] tile_record [4];
  logic [3:0]  tile_value;

  for (genvar t = 0; t < 4; t++) begin : g_tile_value
    assign tile_value[t] = tile_record[t][40];
  end

  // Ingress
  logic                  step_open;
  logic [1:0]            step_tile;
  logic                  step_value;
  logic [3:0]            step_row;
  logic [2:0]            step_group;
  logic                  step_grant;
  logic                  open_event;
  logic [TOKEN_BITS-1:0] open_token;
  logic [HEAD_BITS-1:0]  open_head;
  logic [LAYER_BITS-1:0] open_layer;
  logic                  open_value;
  logic                  open_int4;
  logic                  open_mid_row;
  logic                  close_event;
  logic [4:0]            close_count;
  logic                  close_early;
  logic                  half_valid;
  logic [255:0]          half_data;
  logic [1:0]            half_tile;
  logic                  half_value;
  logic [3:0]            half_row;
  logic [2:0]            half_group;
  logic                  slots_busy;

  // Statistics
  logic         copy_wants;
  logic [1:0]   copy_tile;
  logic [3:0]   copy_pair;
  logic [4:0]   copy_written;
  logic         copy_write;
  logic [3:0]   copy_write_pair;
  logic         copied;
  logic         owner_valid;
  logic [1:0]   owner_tile;
  logic         owner_ok;
  logic [3:0]   value_pending;
  logic         value_write;
  logic         value_write_slot;
  logic [3:0]   value_write_row;
  logic [1:0]   value_write_tile;

  // Drain
  logic [1:0]   drain_tile;
  logic [6:0]   drain_next;
  logic         drained;
  logic         drain_issue;
  logic [4:0]   pairs_ready;
  logic [4:0]   drain_column;
  logic [59:0]  column_maxima;
  logic         drain_row_slot;
  logic [3:0]   drain_row;
  logic [14:0]  row_maximum;
  logic         read;
  logic         read_slot;
  logic         read_value;
  logic [6:0]   read_index;
  logic [255:0] read_words;

  // Output
  logic                        pop;
  logic [FIFO_DEPTH-1:0][3:0]  fifo_enable;
  logic [127:0]                fifo_data;
  logic [2:0]                  fifo_commit;
  logic [1:0]                  out_tile;
  logic [4:0]                  issue_item;
  logic                        item_available;
  logic                        scales_sent;
  logic                        tile_done;
  logic [3:0]                  scale_pair;
  logic [119:0]                scale_maxima;
  logic                        scale_slot;
  logic                        scale_half;
  logic [119:0]                scale_row_maxima;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_live        <= 4'd0;
      tile_closed      <= 4'd0;
      tile_drained     <= 4'd0;
      tile_scales_sent <= 4'd0;
      tile_stats_ready <= 4'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (open_event && step_tile == 2'(t)) begin
          tile_live[t]        <= 1'b1;
          tile_closed[t]      <= 1'b0;
          tile_drained[t]     <= 1'b0;
          tile_scales_sent[t] <= 1'b0;
          tile_stats_ready[t] <= 1'b0;
        end
        if (close_event && step_tile == 2'(t)) begin
          tile_closed[t] <= 1'b1;
        end
        if (drained && drain_tile == 2'(t)) begin
          tile_drained[t] <= 1'b1;
        end
        if (scales_sent && out_tile == 2'(t)) begin
          tile_scales_sent[t] <= 1'b1;
        end
        if ((copied && copy_tile == 2'(t)) ||
            (tile_live[t] && tile_closed[t] && tile_value[t] && !value_pending[t])) begin
          tile_stats_ready[t] <= 1'b1;
        end
        if (tile_done && out_tile == 2'(t)) begin
          tile_live[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (open_event && step_tile == 2'(t)) begin
        tile_record[t] <= {open_mid_row, 1'b0, open_int4, open_value, 1'b0, open_layer,
                           2'b00, open_head, 3'b000, 5'd0, open_token};
      end
      if (close_event && step_tile == 2'(t)) begin
        tile_record[t][20:16] <= close_count;
        tile_record[t][42]    <= close_early;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-off between tiles
  // ---------------------------------------------------------------------------

  // A fill step of tile X waits for tile X-2, which used the same buffer slot
  // and statistics region. The step's words must have been read by that
  // tile's drain (keys drain by columns, values by rows), and that tile's
  // maxima must be copied and its scale beats sent.
  logic [1:0] prior_tile;
  logic       prior_live;
  logic [6:0] prior_last_read;
  logic       slot_read_ok;
  logic       maxima_free_ok;
  logic       copy_first_ok;
  logic       copy_last_pair;
  logic       key_fill_read;
  logic       entry_free_ok;

  assign prior_tile      = step_tile ^ 2'd2;
  assign prior_live      = tile_live[prior_tile];
  assign prior_last_read = tile_value[prior_tile] ? {step_row, step_group} :
                                                    {step_group, 2'b11, step_row[3:2]};
  assign slot_read_ok    = !prior_live || tile_drained[prior_tile] ||
                           (drain_tile == prior_tile && prior_last_read < drain_next);
  assign maxima_free_ok  = !prior_live || (tile_scales_sent[prior_tile] && tile_stats_ready[prior_tile]);
  // The copy has the statistics read port ahead of key rows 1 to 15. Its
  // last pair is issued in this cycle if the port is free, so the step can
  // go, since its half-beat reads the port in the next cycle.
  assign key_fill_read   = half_valid && !half_value && half_row != 4'd0;
  assign copy_last_pair  = copy_pair == 4'd15 && !key_fill_read;
  assign copy_first_ok   = step_value || step_row == 4'd0 || !copy_wants || copy_last_pair;
  assign entry_free_ok   = !step_open || !tile_live[step_tile];
  assign step_grant      = slot_read_ok && maxima_free_ok && copy_first_ok && entry_free_ok;

  // The copy of pair p may overwrite the previous key tile's maxima once that
  // tile's scale beats are out and its drain is past columns 2p and 2p+1.
  assign owner_ok = !owner_valid ||
                    (tile_scales_sent[owner_tile] &&
                     (tile_drained[owner_tile] ||
                      (drain_tile == owner_tile && drain_next > {copy_pair, 3'b111})));

  // Drain of a key tile follows its copied pairs
  always_comb begin
    if (!tile_live[drain_tile] || !tile_closed[drain_tile]) begin
      pairs_ready = 5'd0;
    end else if (tile_stats_ready[drain_tile]) begin
      pairs_ready = 5'd16;
    end else if (!tile_value[drain_tile] && copy_tile == drain_tile) begin
      pairs_ready = copy_written;
    end else begin
      pairs_ready = 5'd0;
    end
  end

  // Descriptor needs a closed tile, scale beat j its maxima
  always_comb begin
    if (issue_item == 5'd0) begin
      item_available = 1'b1;
    end else if (tile_stats_ready[out_tile]) begin
      item_available = 1'b1;
    end else begin
      item_available = !tile_value[out_tile] && copy_tile == out_tile && copy_written >= issue_item;
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  kvq_lane_ingress u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load_cycle     (load_cycle),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_head      (beat_head),
    .beat_layer     (beat_layer),
    .beat_token     (beat_token),
    .beat_value     (beat_value),
    .beat_index     (beat_index),
    .beat_last      (beat_last),
    .beat_int8      (beat_int8),
    .step_open      (step_open),
    .step_tile      (step_tile),
    .step_value     (step_value),
    .step_row       (step_row),
    .step_group     (step_group),
    .step_grant     (step_grant),
    .open_event     (open_event),
    .open_token     (open_token),
    .open_head      (open_head),
    .open_layer     (open_layer),
    .open_value     (open_value),
    .open_int4      (open_int4),
    .open_mid_row   (open_mid_row),
    .close_event    (close_event),
    .close_count    (close_count),
    .close_early    (close_early),
    .half_valid     (half_valid),
    .half_data      (half_data),
    .half_tile      (half_tile),
    .half_value     (half_value),
    .half_row       (half_row),
    .half_group     (half_group),
    .slots_busy     (slots_busy),
    .credit         (in_credit),
    .error          (st_error)
  );

  kvq_lane_statistics u_statistics (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .write_cycle      (write_cycle),
    .half_valid       (half_valid),
    .half_data        (half_data),
    .half_tile        (half_tile),
    .half_value       (half_value),
    .half_row         (half_row),
    .half_group       (half_group),
    .tile_live        (tile_live),
    .tile_closed      (tile_closed),
    .tile_value       (tile_value),
    .tile_done        (tile_done),
    .tile_done_id     (out_tile),
    .owner_ok         (owner_ok),
    .copy_wants       (copy_wants),
    .copy_tile        (copy_tile),
    .copy_pair        (copy_pair),
    .copy_written     (copy_written),
    .copy_write       (copy_write),
    .copy_write_pair  (copy_write_pair),
    .copied           (copied),
    .owner_valid      (owner_valid),
    .owner_tile       (owner_tile),
    .value_pending    (value_pending),
    .value_write      (value_write),
    .value_write_slot (value_write_slot),
    .value_write_row  (value_write_row),
    .value_write_tile (value_write_tile),
    .scale_pair       (scale_pair),
    .scale_maxima     (scale_maxima),
    .column           (drain_column),
    .column_maxima    (column_maxima),
    .row_slot         (drain_row_slot),
    .row              (drain_row),
    .row_maximum      (row_maximum),
    .scale_slot       (scale_slot),
    .scale_half       (scale_half),
    .scale_row_maxima (scale_row_maxima)
  );

  kvq_lane_tile_buffer u_tile_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (half_valid && write_cycle),
    .write_words (half_data),
    .write_slot  (half_tile[0]),
    .write_row   (half_row),
    .write_group (half_group),
    .read        (read),
    .read_slot   (read_slot),
    .read_value  (read_value),
    .read_index  (read_index),
    .read_words  (read_words)
  );

  kvq_lane_drain #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_drain (
    .clk           (clk),
    .reset_n       (reset_n),
    .issue_cycle   (issue_cycle),
    .tile_value    (tile_value[drain_tile]),
    .tile_int4     (tile_record[drain_tile][41]),
    .tile_count    (tile_record[drain_tile][20:16]),
    .pairs_ready   (pairs_ready),
    .drain_tile    (drain_tile),
    .drain_next    (drain_next),
    .drained       (drained),
    .issue         (drain_issue),
    .column        (drain_column),
    .column_maxima (column_maxima),
    .row_slot      (drain_row_slot),
    .row           (drain_row),
    .row_maximum   (row_maximum),
    .read          (read),
    .read_slot     (read_slot),
    .read_value    (read_value),
    .read_index    (read_index),
    .read_words    (read_words),
    .pop           (pop),
    .fifo_enable   (fifo_enable),
    .fifo_data     (fifo_data),
    .fifo_commit   (fifo_commit)
  );

  kvq_lane_output #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_output (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lane             (lane),
    .ready            (ready),
    .fifo_enable      (fifo_enable),
    .fifo_data        (fifo_data),
    .fifo_commit      (fifo_commit),
    .pop              (pop),
    .out_tile         (out_tile),
    .issue_item       (issue_item),
    .tile_ready       (tile_live[out_tile] && tile_closed[out_tile]),
    .tile_record      (tile_record[out_tile]),
    .item_available   (item_available),
    .scales_sent      (scales_sent),
    .tile_done        (tile_done),
    .scale_pair       (scale_pair),
    .scale_maxima     (scale_maxima),
    .scale_slot       (scale_slot),
    .scale_half       (scale_half),
    .scale_row_maxima (scale_row_maxima),
    .stream_valid     (out_valid),
    .stream_data      (out_data),
    .stream_last      (out_last)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_busy <= 1'b0;
    end else begin
      st_busy <= tile_live != 4'd0 || slots_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-off assertions
  // ---------------------------------------------------------------------------

  // Shadow state below feeds only the assertions and is removed in synthesis.
  logic [1:0]  maxima_owner       [16];
  logic [15:0] maxima_owned;
  logic [1:0]  value_owner        [2][16];
  logic [15:0] value_owned        [2];
  logic [3:0]  unread             [2][16][8];
  logic        fill_write;

  assign fill_write = half_valid && write_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maxima_owned <= 16'd0;
      for (int s = 0; s < 2; s++) begin
        value_owned[s] <= 16'd0;
        for (int r = 0; r < 16; r++) begin
          for (int g = 0; g < 8; g++) begin
            unread[s][r][g] <= 4'd0;
          end
        end
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        if (tile_done && maxima_owner[p] == out_tile) begin
          maxima_owned[p] <= 1'b0;
        end
      end
      if (copy_write) begin
        maxima_owned[copy_write_pair] <= 1'b1;
        maxima_owner[copy_write_pair] <= copy_tile;
      end

      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 16; r++) begin
          if (tile_done && value_owner[s][r] == out_tile) begin
            value_owned[s][r] <= 1'b0;
          end
        end
      end
      if (value_write) begin
        value_owned[value_write_slot][value_write_row] <= 1'b1;
        value_owner[value_write_slot][value_write_row] <= value_write_tile;
      end

      if (read && read_value) begin
        unread[read_slot][read_index[6:3]][read_index[2:0]] <= 4'd0;
      end else if (read) begin
        for (int i = 0; i < 4; i++) begin
          unread[read_slot][{read_index[1:0], 2'(i)}][read_index[6:4]][read_index[3:2]] <= 1'b0;
        end
      end
      if (fill_write) begin
        unread[half_tile[0]][half_row][half_group] <= 4'hF;
      end
    end
  end

  // Quarters of the output FIFO written and not yet sent, with a head of
  // their own
  logic [FIFO_DEPTH-1:0][3:0] fifo_held;
  logic [4:0]                 fifo_head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_held <= '0;
      fifo_head <= 5'd0;
    end else begin
      fifo_held <= fifo_held | fifo_enable;
      if (pop) begin
        fifo_held[fifo_head] <= 4'h0;
        fifo_head            <= (fifo_head == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_head + 5'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // Simulation only. RESET_STAGES stages lead from the pin to reset_n (the
  // block's sampling stage, the stage in the top and the partition's own), so
  // at the first RESET_STAGES edges reset_n holds start values, and a low one
  // would reset this partition alone. The first later edge with reset_n low
  // resets the state that the assertions check, and arms them. Both
  // registers have initial values and no reset, and reset_n is compared with
  // === so that an unknown value cannot hold off the arming. A bench of the
  // partition alone arms them only with rst_n low at edge RESET_STAGES or later.
  int   checks_edges = 0;
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (checks_edges < kvq_pkg::RESET_STAGES) begin
      checks_edges <= checks_edges + 1;
    end else if (reset_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // (1) The drain of a tile starts on its first copied word
  assert property (@(posedge clk)
    !checks_armed || !reset_n || !drain_issue ||
    (tile_value[drain_tile] ? tile_stats_ready[drain_tile] :
     (maxima_owned[drain_column[4:1]] && maxima_owner[drain_column[4:1]] == drain_tile)));

  // (2) The fill of the next tile but one writes a word only after it is read
  assert property (@(posedge clk)
    !checks_armed || !reset_n || !fill_write || unread[half_tile[0]][half_row][half_group] == 4'd0);

  // (3) Copying word w waits until the drain has finished column w
  assert property (@(posedge clk)
    !checks_armed || !reset_n || !copy_write || !maxima_owned[copy_write_pair] ||
    maxima_owner[copy_write_pair] == copy_tile ||
    tile_drained[maxima_owner[copy_write_pair]] ||
    (drain_tile == maxima_owner[copy_write_pair] && drain_next > {copy_write_pair, 3'b111}));

  // (4) No maximum is overwritten before its tile's scale beats are sent
  assert property (@(posedge clk)
    !checks_armed || !reset_n || !copy_write || !maxima_owned[copy_write_pair] ||
    maxima_owner[copy_write_pair] == copy_tile ||
    tile_scales_sent[maxima_owner[copy_write_pair]]);

  assert property (@(posedge clk)
    !checks_armed || !reset_n || !value_write || !value_owned[value_write_slot][value_write_row] ||
    value_owner[value_write_slot][value_write_row] == value_write_tile ||
    tile_scales_sent[value_owner[value_write_slot][value_write_row]]);

  // (5) A code quarter goes only to a FIFO position that has been sent, and
  // the beat sent is the oldest, with all four of its quarters written
  assert property (@(posedge clk)
    !checks_armed || !reset_n || (fifo_enable & fifo_held) == '0);

  assert property (@(posedge clk)
    !checks_armed || !reset_n || !pop ||
    (5'(u_output.head) == fifo_head && fifo_held[fifo_head] == 4'hF));

`endif
endmodule
