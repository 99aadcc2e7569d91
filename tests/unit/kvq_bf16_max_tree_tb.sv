// -----------------------------------------------------------------------------
// kvq_bf16_max_tree_tb.sv  Maximum tree against expected values
// -----------------------------------------------------------------------------
module kvq_bf16_max_tree_tb;

  logic             clk;
  logic [32*15-1:0] magnitudes;
  logic [14:0]      maximum;

  kvq_bf16_max_tree dut (
    .clk        (clk),
    .magnitudes (magnitudes),
    .maximum    (maximum)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string            path;
    int               file;
    int               vectors;
    int               errors;
    logic [32*15-1:0] vector_magnitudes;
    logic [15:0]      vector_maximum;
    logic [15:0]      expected;
    logic             expected_valid;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kvq_bf16_max_tree: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kvq_bf16_max_tree: cannot open %s", path);
    end

    expected_valid = 1'b0;
    magnitudes     = '0;

    // One-cycle latency, so each result is checked at the next falling edge
    while ($fscanf(file, "%h %h\n", vector_magnitudes, vector_maximum) == 2) begin
      @(negedge clk);
      if (expected_valid && {1'b0, maximum} !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH maximum %04x expected %04x", maximum, expected);
        end
      end
      magnitudes     = vector_magnitudes;
      expected       = vector_maximum;
      expected_valid = 1'b1;
      vectors++;
    end
    $fclose(file);

    @(negedge clk);
    if (expected_valid && {1'b0, maximum} !== expected) begin
      errors++;
    end

    if (vectors == 0) begin
      $fatal(1, "FAIL kvq_bf16_max_tree: no vectors in %s", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL kvq_bf16_max_tree: %0d of %0d maxima wrong", errors, vectors);
    end
    $display("PASS kvq_bf16_max_tree: %0d maxima", vectors);
    $finish;
  end

endmodule
