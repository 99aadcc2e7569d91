// -----------------------------------------------------------------------------
// kvq_bf16_scale_tb.sv  Scale unit against expected values
// -----------------------------------------------------------------------------
module kvq_bf16_scale_tb;

  localparam int LATENCY = 2;

  logic        clk;
  logic [14:0] maximum;
  logic        int4;
  logic [15:0] scale;

  kvq_bf16_scale dut (
    .clk     (clk),
    .maximum (maximum),
    .int4    (int4),
    .scale   (scale)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Expected results in step with the pipeline registers
  logic [15:0] expected [LATENCY];
  logic [15:0] expected_maximum [LATENCY];
  logic        expected_valid [LATENCY];

  int vectors;
  int retired;
  int errors;

  task automatic compare();
    if (expected_valid[LATENCY-1]) begin
      retired++;
      if (scale !== expected[LATENCY-1]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH maximum %04x scale %04x expected %04x",
                   expected_maximum[LATENCY-1], scale, expected[LATENCY-1]);
        end
      end
    end
  endtask

  task automatic advance(input logic [15:0] next, input logic [15:0] next_maximum, input logic next_valid);
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected[stage]         = expected[stage-1];
      expected_maximum[stage] = expected_maximum[stage-1];
      expected_valid[stage]   = expected_valid[stage-1];
    end
    expected[0]         = next;
    expected_maximum[0] = next_maximum;
    expected_valid[0]   = next_valid;
  endtask

  initial begin
    string       path;
    int          file;
    logic [15:0] vector_maximum;
    logic        vector_int4;
    logic [15:0] vector_result;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kvq_bf16_scale: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kvq_bf16_scale: cannot open %s", path);
    end

    for (int stage = 0; stage < LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
    end
    maximum = '0;
    int4    = 1'b0;

    while ($fscanf(file, "%h %h %h\n", vector_maximum, vector_int4, vector_result) == 3) begin
      @(negedge clk);
      compare();
      maximum = vector_maximum[14:0];
      int4    = vector_int4;
      advance(vector_result, vector_maximum, 1'b1);
      vectors++;
    end
    $fclose(file);

    // Drain
    for (int cycle = 0; cycle < LATENCY; cycle++) begin
      @(negedge clk);
      compare();
      maximum = 15'($urandom);
      advance(16'h0000, 16'h0000, 1'b0);
    end

    if (vectors == 0 || retired != vectors) begin
      $fatal(1, "FAIL kvq_bf16_scale: %0d vectors read, %0d checked", vectors, retired);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL kvq_bf16_scale: %0d of %0d results wrong", errors, retired);
    end
    $display("PASS kvq_bf16_scale: %0d results", retired);
    $finish;
  end

endmodule
