// -----------------------------------------------------------------------------
// kvq_bf16_scale.sv  BF16 scale of a maximum magnitude
// -----------------------------------------------------------------------------
module kvq_bf16_scale (
  input  logic        clk,
  input  logic [14:0] maximum,
  input  logic        int4,
  output logic [15:0] scale
);

  // Quotient tables -----------------------------------------------------------

  // Entry f holds rne((128 + f) / Q) as {k, fraction}, the value being
  // (1 + fraction / 128) * 2^k with k from 0 to 5.
  typedef logic [127:0][9:0] quotient_table_t;

  function automatic quotient_table_t quotient_table(int divisor);
    quotient_table_t entries;
    int              numerator;
    int              shift;
    int              quotient;
    int              remainder;
    int              power;

    for (int fraction = 0; fraction < 128; fraction++) begin
      numerator = 128 + fraction;
      shift     = 0;
      while ((numerator << shift) / divisor < 128) begin
        shift++;
      end
      quotient  = (numerator << shift) / divisor;
      remainder = (numerator << shift) % divisor;
      power     = 7 - shift;

      // Nearest, ties to even
      if (2 * remainder > divisor || (2 * remainder == divisor && quotient % 2 == 1)) begin
        quotient++;
      end
      if (quotient == 256) begin
        quotient = 128;
        power++;
      end

      entries[fraction] = {3'(power), 7'(quotient - 128)};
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

  // Exponent and flush --------------------------------------------------------

  logic [9:0] entry;
  logic [8:0] exponent_sum;

  assign entry        = int4_q ? INT4_TABLE[maximum_q[6:0]] : INT8_TABLE[maximum_q[6:0]];
  assign exponent_sum = {1'b0, maximum_q[14:7]} + {6'd0, entry[9:7]};

  // The exponent field is exponent_sum - 7. Below 1 the scale is flushed to +0.
  always_ff @(posedge clk) begin
    if (maximum_q[14:7] == 8'h00 || exponent_sum < 9'd8) begin
      scale <= 16'h0000;
    end else begin
      scale <= {1'b0, 8'(exponent_sum - 9'd7), entry[6:0]};
    end
  end

endmodule
