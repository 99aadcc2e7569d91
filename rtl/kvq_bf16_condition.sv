// -----------------------------------------------------------------------------
// kvq_bf16_condition.sv  BF16 element conditioning
// -----------------------------------------------------------------------------
module kvq_bf16_condition (
  input  logic [15:0] element,
  output logic [15:0] conditioned
);

  logic [7:0] exponent;
  logic [6:0] fraction;

  assign exponent = element[14:7];
  assign fraction = element[6:0];

  // Zero, subnormal and NaN become +0, infinity the largest finite
  always_comb begin
    if (exponent == 8'h00) begin
      conditioned = 16'h0000;
    end else if (exponent == 8'hFF && fraction == 7'h00) begin
      conditioned = {element[15], 15'h7F7F};
    end else if (exponent == 8'hFF) begin
      conditioned = 16'h0000;
    end else begin
      conditioned = element;
    end
  end

endmodule
