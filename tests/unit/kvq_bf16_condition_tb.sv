// -----------------------------------------------------------------------------
// kvq_bf16_condition_tb.sv  Element conditioning against expected values
// -----------------------------------------------------------------------------
module kvq_bf16_condition_tb;

  logic [15:0] element;
  logic [15:0] conditioned;

  kvq_bf16_condition dut (
    .element     (element),
    .conditioned (conditioned)
  );

  initial begin
    string       path;
    int          file;
    int          vectors;
    int          errors;
    logic [15:0] vector_element;
    logic [15:0] vector_conditioned;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL kvq_bf16_condition: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL kvq_bf16_condition: cannot open %s", path);
    end

    while ($fscanf(file, "%h %h\n", vector_element, vector_conditioned) == 2) begin
      element = vector_element;
      #1;
      vectors++;
      if (conditioned !== vector_conditioned) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH element %04x conditioned %04x expected %04x",
                   vector_element, conditioned, vector_conditioned);
        end
      end
    end
    $fclose(file);

    if (vectors == 0) begin
      $fatal(1, "FAIL kvq_bf16_condition: no vectors in %s", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL kvq_bf16_condition: %0d of %0d elements wrong", errors, vectors);
    end
    $display("PASS kvq_bf16_condition: %0d elements", vectors);
    $finish;
  end

endmodule
