// -----------------------------------------------------------------------------
// kvq_packer_crc.sv  CRC-32 update over one page word
// -----------------------------------------------------------------------------
module kvq_packer_crc
  import kvq_pkg::*;
(
  input  logic [31:0]          crc_in,
  input  logic [WORD_BITS-1:0] data,
  output logic [31:0]          crc_out
);

  localparam int          INPUTS     = 32 + WORD_BITS;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // Each output bit is the parity of a fixed set of state and data bits. The
  // sets are found here by running the reflected bit-serial update on masks
  // instead of values, so synthesis sees one balanced parity tree per bit.
  function automatic logic [32*INPUTS-1:0] crc_rows();
    logic [31:0][INPUTS-1:0] row;
    logic [INPUTS-1:0]       feedback;

    for (int j = 0; j < 32; j++) begin
      row[j] = INPUTS'(1) << j;
    end

    for (int i = 0; i < WORD_BITS; i++) begin
      feedback = row[0] ^ (INPUTS'(1) << (32 + i));
      for (int j = 0; j < 31; j++) begin
        row[j] = row[j + 1];
      end
      row[31] = '0;
      for (int j = 0; j < 32; j++) begin
        if (POLYNOMIAL[j]) begin
          row[j] = row[j] ^ feedback;
        end
      end
    end

    return row;
  endfunction

  localparam logic [32*INPUTS-1:0] ROWS = crc_rows();

  logic [INPUTS-1:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^(inputs & ROWS[j*INPUTS +: INPUTS]);
  end

endmodule
