// -----------------------------------------------------------------------------
// kvq_sram_256x64.sv  Tile buffer bank, 256 words of 64 bits
// -----------------------------------------------------------------------------
module kvq_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read data is valid in the cycle after a read; a write returns the old word.
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
