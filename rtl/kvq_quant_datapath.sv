// -----------------------------------------------------------------------------
// kvq_quant_datapath.sv  BF16 element to INT8 or INT4 code
// -----------------------------------------------------------------------------
module kvq_quant_datapath (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] element,
  // Reciprocals are never negative, so bit 15 is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reciprocal,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        int4,
  output logic [7:0]  code
);

  // Multiply stage ------------------------------------------------------------

  logic [15:0] product;
  logic [8:0]  exponent_sum;
  logic [3:0]  shift;
  logic        operand_zero;
  logic        underflow;
  logic        overflow;

  assign product      = {1'b1, element[6:0]} * {1'b1, reciprocal[6:0]};
  assign exponent_sum = {1'b0, element[14:7]} + {1'b0, reciprocal[14:7]};
  assign operand_zero = (element[14:7] == 8'h00) || (reciprocal[14:7] == 8'h00);

  // The exact product is product * 2^(exponent_sum - 268). Below a sum of 252
  // it is under one half and rounds to zero. From 261 up it is at least 128
  // and saturates for both code widths.
  assign underflow = exponent_sum < 9'd252;
  assign overflow  = exponent_sum > 9'd260;
  assign shift     = 4'(exponent_sum - 9'd252);

  logic [15:0] product_q;
  logic [3:0]  shift_q;
  logic        zero_q;
  logic        saturate_q;
  logic        negative_q;
  logic        int4_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      product_q  <= product;
      shift_q    <= shift;
      zero_q     <= operand_zero || underflow;
      saturate_q <= overflow;
      negative_q <= element[15];
      int4_q     <= int4;
    end
  end

  // Round stage ---------------------------------------------------------------

  logic [23:0] aligned;
  logic [7:0]  integer_part;
  logic        guard;
  logic        sticky;
  logic [8:0]  rounded;

  // Bits 23:16 of the aligned product are the integer part
  assign aligned      = {8'h00, product_q} << shift_q;
  assign integer_part = aligned[23:16];
  assign guard        = aligned[15];
  assign sticky       = |aligned[14:0];
  assign rounded      = {1'b0, integer_part} + {8'h00, guard && (sticky || integer_part[0])};

  logic [8:0] rounded_q;
  logic       saturate_qq;
  logic       negative_qq;
  logic       int4_qq;

  always_ff @(posedge clk) begin
    if (enable) begin
      rounded_q   <= zero_q ? 9'd0 : rounded;
      saturate_qq <= saturate_q && !zero_q;
      negative_qq <= negative_q;
      int4_qq     <= int4_q;
    end
  end

  // Saturate and sign stage ---------------------------------------------------

  logic [6:0] limit;
  logic       clipped;
  logic [7:0] limit_code;
  logic [7:0] rounded_code;

  assign limit        = int4_qq ? 7'd7 : 7'd127;
  assign clipped      = saturate_qq || rounded_q > {2'b00, limit};
  assign limit_code   = negative_qq ? 8'd0 - {1'b0, limit} : {1'b0, limit};
  assign rounded_code = negative_qq ? 8'd0 - rounded_q[7:0] : rounded_q[7:0];

  always_ff @(posedge clk) begin
    if (enable) begin
      code <= clipped ? limit_code : rounded_code;
    end
  end

endmodule
