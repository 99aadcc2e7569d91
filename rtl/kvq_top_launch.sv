// -----------------------------------------------------------------------------
// kvq_top_launch.sv  Launch registers for one lane input
// -----------------------------------------------------------------------------
module kvq_top_launch
  import kvq_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  select,
  input  logic [BEAT_BITS-1:0]  data,
  input  logic [HEAD_BITS-1:0]  head,
  input  logic [LAYER_BITS-1:0] layer,
  input  logic [TOKEN_BITS-1:0] token,
  input  logic                  value,
  input  logic [1:0]            beat,
  input  logic                  last,
  input  logic                  int8,

  output logic                  in_valid,
  output logic [BEAT_BITS-1:0]  in_data,
  output logic [HEAD_BITS-1:0]  in_head,
  output logic [LAYER_BITS-1:0] in_layer,
  output logic [TOKEN_BITS-1:0] in_token,
  output logic                  in_value,
  output logic [1:0]            in_beat,
  output logic                  in_last,
  output logic                  in_int8
);

  logic launch_clk;

  // Valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= select;
    end
  end

  // Beat and sideband, held between beats
  kvq_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    in_data  <= data;
    in_head  <= head;
    in_layer <= layer;
    in_token <= token;
    in_value <= value;
    in_beat  <= beat;
    in_last  <= last;
    in_int8  <= int8;
  end

endmodule
