// -----------------------------------------------------------------------------
// kvq_bf16_reciprocal.sv  BF16 reciprocal scale of a maximum magnitude
// -----------------------------------------------------------------------------
module kvq_bf16_reciprocal (
  input  logic        clk,
  input  logic [14:0] maximum,
  input  logic        int4,
  output logic [15:0] reciprocal
);

  // Quotient tables -----------------------------------------------------------

  // Entry f holds rne(Q / (128 + f)) as {d, fraction}, the value being
  // (1 + fraction / 128) * 2^-d with d from 1 to 6.
  typedef logic [127:0][9:0] quotient_table_t;

  function automatic quotient_table_t quotient_table(int dividend);
    quotient_table_t entries;
    int              divisor;
    int              shift;
    int              quotient;
    int              remainder;
    int              depth;

    for (int fraction = 0; fraction < 128; fraction++) begin
      divisor = 128 + fraction;
      shift   = 0;
      while ((dividend << shift) / divisor < 128) begin
        shift++;
      end
      quotient  = (dividend << shift) / divisor;
      remainder = (dividend << shift) % divisor;
      depth     = shift - 7;

      // Nearest, ties to even
      if (2 * remainder > divisor || (2 * remainder == divisor && quotient % 2 == 1)) begin
        quotient++;
      end
      if (quotient == 256) begin
        quotient = 128;
        depth--;
      end

      entries[fraction] = {3'(depth), 7'(quotient - 128)};
    end
    return entries;
  endfunction

  localparam quotient_table_t INT8_TABLE = quotient_table(127);
  localparam quotient_table_t INT4_TABLE = quotient_table(7);

  // Input register ------------------------------------------------------------

  logic [14:0] maximum_q;
  logic        int4_q;

  always_ff @(posedge clk) begin
    maximum_q <= maximum;
    int4_q    <= int4;
  end

  // Exponent and saturation ---------------------------------------------------

  logic [9:0] entry;
  logic [8:0] exponent_sum;

  assign entry        = int4_q ? INT4_TABLE[maximum_q[6:0]] : INT8_TABLE[maximum_q[6:0]];
  assign exponent_sum = {1'b0, maximum_q[14:7]} + {6'd0, entry[9:7]};

  // The exponent field is 261 - exponent_sum, at least 1 for every normal
  // maximum. Above 254 the reciprocal saturates to the largest finite.
  always_ff @(posedge clk) begin
    if (maximum_q[14:7] == 8'h00) begin
      reciprocal <= 16'h0000;
    end else if (exponent_sum < 9'd7) begin
      reciprocal <= 16'h7F7F;
    end else begin
      reciprocal <= {1'b0, 8'(9'd261 - exponent_sum), entry[6:0]};
    end
  end

endmodule
