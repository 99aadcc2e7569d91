// -----------------------------------------------------------------------------
// kvq_bf16_max_tree.sv  Largest of 32 element magnitudes
// -----------------------------------------------------------------------------
module kvq_bf16_max_tree (
  input  logic             clk,
  input  logic [32*15-1:0] magnitudes,
  output logic [14:0]      maximum
);

  // A binary tree of five compare-and-select levels takes about 1.3 ns at the
  // slow corner. Each level here compares every pair in a group at once and
  // selects the winner with an AND-OR, so only two comparators are in series.
  // An input beats an earlier one only when larger and a later one when not
  // smaller, so exactly one input of a group wins.

  logic [14:0] element [32];

  for (genvar i = 0; i < 32; i++) begin : g_element
    assign element[i] = magnitudes[15*i +: 15];
  end

  // Groups of four ------------------------------------------------------------

  logic [14:0] group_maximum [8];

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [3:0] wins;

    for (genvar i = 0; i < 4; i++) begin : g_candidate
      logic [3:0] beats;

      for (genvar j = 0; j < 4; j++) begin : g_rival
        if (j < i) begin : g_earlier
          assign beats[j] = element[4*g+i] > element[4*g+j];
        end else if (j > i) begin : g_later
          assign beats[j] = element[4*g+i] >= element[4*g+j];
        end else begin : g_self
          assign beats[j] = 1'b1;
        end
      end

      assign wins[i] = &beats;
    end

    always_comb begin
      group_maximum[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_maximum[g] |= {15{wins[i]}} & element[4*g+i];
      end
    end
  end

  // Group winners -------------------------------------------------------------

  logic [7:0]  wins;
  logic [14:0] largest;

  for (genvar i = 0; i < 8; i++) begin : g_finalist
    logic [7:0] beats;

    for (genvar j = 0; j < 8; j++) begin : g_rival
      if (j < i) begin : g_earlier
        assign beats[j] = group_maximum[i] > group_maximum[j];
      end else if (j > i) begin : g_later
        assign beats[j] = group_maximum[i] >= group_maximum[j];
      end else begin : g_self
        assign beats[j] = 1'b1;
      end
    end

    assign wins[i] = &beats;
  end

  always_comb begin
    largest = '0;
    for (int i = 0; i < 8; i++) begin
      largest |= {15{wins[i]}} & group_maximum[i];
    end
  end

  always_ff @(posedge clk) begin
    maximum <= largest;
  end

endmodule
