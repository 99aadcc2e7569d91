// -----------------------------------------------------------------------------
// kvq_lane_tile_buffer.sv  Four-bank tile buffer with read rotation
// -----------------------------------------------------------------------------
module kvq_lane_tile_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write,
  input  logic [255:0] write_words,
  input  logic         write_slot,
  input  logic [3:0]   write_row,
  input  logic [2:0]   write_group,

  input  logic         read,
  input  logic         read_slot,
  input  logic         read_value,
  input  logic [6:0]   read_index,
  output logic [255:0] read_words
);

  // Word w of row r is in bank (r + w) mod 4 at {slot, r, w[4:2]}.
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [4:0]       read_column;
  logic [1:0]       read_quarter;
  logic [3:0]       read_row;
  logic [2:0]       read_group;
  logic [1:0]       read_rotation;

  assign read_column   = read_index[6:2];
  assign read_quarter  = read_index[1:0];
  assign read_row      = read_index[6:3];
  assign read_group    = read_index[2:0];
  assign read_rotation = read_value ? read_row[1:0] : read_column[1:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] write_word;
    logic [1:0] key_row;

    assign write_word         = 2'(b) - write_row[1:0];
    assign key_row            = 2'(b) - read_column[1:0];
    assign bank_write_data[b] = write_words[64*write_word +: 64];

    always_comb begin
      if (write) begin
        bank_address[b] = {write_slot, write_row, write_group};
      end else if (read_value) begin
        bank_address[b] = {read_slot, read_row, read_group};
      end else begin
        bank_address[b] = {read_slot, read_quarter, key_row, read_column[4:2]};
      end
    end

    kvq_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (write || read),
      .write      (write),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read rotation
  // ---------------------------------------------------------------------------

  function automatic logic [1:0] sum(logic [1:0] first, logic [1:0] second);
    return first + second;
  endfunction

  // This register closes the lane's critical path: the macro read and the
  // four-way rotation must fit one cycle with nothing else before the flop.
  logic       read_pending;
  logic [1:0] rotation_pending;
  logic       words_clk;

  always_ff @(posedge clk) begin
    read_pending     <= read;
    rotation_pending <= read_rotation;
  end

  kvq_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk) begin
    for (int i = 0; i < 4; i++) begin
      read_words[64*i +: 64] <= bank_read_data[sum(2'(i), rotation_pending)];
    end
  end

endmodule
