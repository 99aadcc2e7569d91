// -----------------------------------------------------------------------------
// kvq_quant_datapath_tb.sv  Quantizer datapath against expected codes
// -----------------------------------------------------------------------------
module kvq_quant_datapath_tb;

  localparam int LATENCY = 3;

  logic        clk;
  logic        enable;
  logic [15:0] element;
  logic [15:0] reciprocal;
  logic        int4;
  logic [7:0]  code;

  kvq_quant_datapath dut (
    .clk        (clk),
    .enable     (enable),
    .element    (element),
    .reciprocal (reciprocal),
    .int4       (int4),
    .code       (code)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Expected codes in step with the pipeline registers
  logic [7:0] expected [LATENCY];
  logic       expected_valid [LATENCY];

  int vectors;
  int checks;
  int retired;
  int errors;

  // Compare before the inputs change, after the previous rising edge
  task automatic compare();
    if (expected_valid[LATENCY-1]) begin
      checks++;
      if (code !== expected[LATENCY-1]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH code %02x expected %02x", code, expected[LATENCY-1]);
        end
      end
    end
  endtask

  // Every code leaves the model only after it has been compared
  task automatic advance(input logic [7:0] next, input logic next_valid);
    if (expected_valid[LATENCY-1]) begin
      retired++;
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected[stage]       = expected[stage-1];
      expected_valid[stage] = expected_valid[stage-1];
    end
    expected[0]       = next;
    expected_valid[0] = next_valid;
  endtask

  initial begin
    string       path;
    int          file;
    int          hold_percent;
    logic [15:0] vector_element;
    logic [15:0] vector_reciprocal;
    logic        vector_int4;
    logic [7:0]  vector_code;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kvq_quant_datapath: no +vectors=FILE");
    end
    if (!$value$plusargs("hold_percent=%d", hold_percent)) begin
      hold_percent = 20;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kvq_quant_datapath: cannot open %s", path);
    end

    for (int stage = 0; stage < LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
    end
    enable     = 1'b0;
    element    = '0;
    reciprocal = '0;
    int4       = 1'b0;

    // Vectors, with hold cycles on random inputs in between
    while ($fscanf(file, "%h %h %h %h\n", vector_element, vector_reciprocal, vector_int4, vector_code) == 4) begin
      @(negedge clk);
      compare();
      while ($urandom_range(99) < hold_percent) begin
        enable     = 1'b0;
        element    = 16'($urandom);
        reciprocal = 16'($urandom);
        int4       = 1'($urandom);
        @(negedge clk);
        compare();
      end
      enable     = 1'b1;
      element    = vector_element;
      reciprocal = vector_reciprocal;
      int4       = vector_int4;
      advance(vector_code, 1'b1);
      vectors++;
    end
    $fclose(file);

    // Drain
    for (int cycle = 0; cycle < LATENCY; cycle++) begin
      @(negedge clk);
      compare();
      enable = 1'b1;
      advance(8'h00, 1'b0);
    end

    if (vectors == 0 || retired != vectors) begin
      $fatal(1, "FAIL kvq_quant_datapath: %0d vectors read, %0d checked", vectors, retired);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL kvq_quant_datapath: %0d of %0d comparisons wrong", errors, checks);
    end
    $display("PASS kvq_quant_datapath: %0d codes, %0d comparisons", retired, checks);
    $finish;
  end

endmodule
