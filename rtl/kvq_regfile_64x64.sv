// -----------------------------------------------------------------------------
// kvq_regfile_64x64.sv  Channel statistics bank, one read and one write port
// -----------------------------------------------------------------------------
module kvq_regfile_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // A read of the word written at the same edge returns the old word.
  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
