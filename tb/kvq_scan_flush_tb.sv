// -----------------------------------------------------------------------------
// kvq_scan_flush_tb.sv  Scan flush through every chain around a capture
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module kvq_scan_flush_tb;

  // scan_chains.svh is written by scripts/scan_chains.tcl for the level under
  // test. It gives CHAINS, SCAN_WIDTH, LONGEST and the chain_* functions.
  `include "scan_chains.svh"

  localparam int MARGIN       = 256;
  localparam int CYCLES       = LONGEST + MARGIN;
  localparam int FLUSHES      = 2;
  localparam int SQUARE_BITS  = 32;
  localparam int SEARCH_RANGE = 64;

  // ===========================================================================
  // Clock and scan ports
  // ===========================================================================
  localparam realtime PERIOD        = 10.0;
  localparam int      SETTLE_CYCLES = 3;

  logic                  clk           = 1'b0;
  logic                  clock_running = 1'b1;
  logic                  scan_en       = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in       = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;
  int                    lead_cycles;

  // scan_en rises after time zero rather than starting high, so that a
  // simulator cannot fold it into a constant and drop the functional logic
  // behind every scan mux. The clock then stays low for SETTLE_CYCLES periods.
  // +scan_en_lead=N starts it after N periods instead, which the settling
  // check must reject for any N below SETTLE_CYCLES.
  initial begin
    if (!$value$plusargs("scan_en_lead=%d", lead_cycles)) begin
      lead_cycles = SETTLE_CYCLES;
    end
    #1 scan_en = 1'b1;
    #(lead_cycles * PERIOD);
    forever begin
      wait (clock_running);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  `include "scan_dut.svh"

  // ===========================================================================
  // scan_en settling
  // ===========================================================================
  // Every rising edge shifts or captures. The fanout of scan_en is timed as a
  // 3-cycle multicycle, so it must have changed at least SETTLE_CYCLES periods
  // before the edge. The value at time zero counts as a change.
  realtime scan_en_changed = 0.0;
  realtime closest         = 1.0e9;
  int      edges           = 0;
  int      early_edges     = 0;
  string   edge_kind;

  // Edge events, because Verilator would treat @(scan_en) as combinational
  // logic that reads nothing and never run it again.
  always @(posedge scan_en or negedge scan_en) begin
    scan_en_changed = $realtime;
  end

  always @(posedge clk) begin
    edges++;
    if ($realtime - scan_en_changed < closest) begin
      closest = $realtime - scan_en_changed;
    end
    if ($realtime - scan_en_changed < SETTLE_CYCLES * PERIOD) begin
      early_edges++;
      edge_kind = scan_en ? "shift" : "capture";
      $display("FAIL  scan_en changed at %0.1f ns, %0.1f ns before the %s edge at %0.1f ns, under %0d cycles",
               scan_en_changed, $realtime - scan_en_changed, edge_kind, $realtime,
               SETTLE_CYCLES);
    end
  end

  // ===========================================================================
  // Patterns
  // ===========================================================================
  // Each chain gets 0011 repeated, then its own pseudo-random stream, so that
  // two chains swapped at their ends cannot pass. The second flush starts the
  // square wave one bit later and seeds the stream differently.
  localparam logic [31:0] FIRST_SEED  = 32'h9e37_79b9;
  localparam logic [31:0] SECOND_SEED = 32'h7f4a_7c15;

  logic        shifted  [FLUSHES][CHAINS][CYCLES];
  logic        observed [FLUSHES][CHAINS][CYCLES];
  logic [31:0] state    [CHAINS];

  function automatic logic next_bit(input int flush, input int chain, input int cycle);
    logic [31:0] value;
    if (cycle < SQUARE_BITS) begin
      return ((cycle + chain + flush) >> 1) & 1;
    end
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[31];
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================
  // scan_in changes and scan_out is sampled at the falling edge, so the bit
  // driven before rising edge n appears at scan_out before edge n + length.
  // +second_flush_error=N drives bit N of the second pattern inverted while
  // the compare still expects it, to show that the second flush is checked.
  int error_cycle;

  task automatic shift_flush(input int flush);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = (flush == 0 ? FIRST_SEED : SECOND_SEED) ^ (32'h0101_0101 * (chain + 1));
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[flush][chain][cycle] = scan_out[chain_output(chain)];
        shifted[flush][chain][cycle]  = next_bit(flush, chain, cycle);
        scan_in[chain_input(chain)]   = shifted[flush][chain][cycle] ^ (flush == 1 && cycle == error_cycle);
      end
    end
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================
  int   capture_lead;
  int   resume_lead;
  logic capture_scan_en;
  int   errors   [FLUSHES];
  int   compared [FLUSHES];
  int   uncaptured;

  initial begin
    if (!$value$plusargs("capture_lead=%d", capture_lead)) begin
      capture_lead = SETTLE_CYCLES;
    end
    if (!$value$plusargs("resume_lead=%d", resume_lead)) begin
      resume_lead = SETTLE_CYCLES;
    end
    if (!$value$plusargs("second_flush_error=%d", error_cycle)) begin
      error_cycle = -1;
    end
    capture_scan_en = $test$plusargs("no_capture") ? 1'b1 : 1'b0;

    shift_flush(0);

    // Capture
    // The clock stops whenever scan_en changes, because every edge must come
    // SETTLE_CYCLES periods after the change. +capture_lead=N and
    // +resume_lead=N shorten the two waits, and +no_capture keeps scan_en high
    // through the capture edge.
    clock_running = 1'b0;
    scan_en       = capture_scan_en;
    #(capture_lead * PERIOD);
    clock_running = 1'b1;
    @(negedge clk);
    clock_running = 1'b0;
    scan_en       = 1'b1;
    #(resume_lead * PERIOD);
    clock_running = 1'b1;

    shift_flush(1);

    // =========================================================================
    // Compare
    // =========================================================================
    for (int flush = 0; flush < FLUSHES; flush++) begin
      errors[flush]   = 0;
      compared[flush] = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(flush, chain);
      end
    end

    uncaptured = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_capture(chain);
    end

    for (int flush = 0; flush < FLUSHES; flush++) begin
      if (errors[flush] != 0) begin
        $display("SCAN FLUSH FAIL  %0d of %0d chains in flush %0d", errors[flush], CHAINS, flush + 1);
      end
    end
    if (uncaptured != 0) begin
      $display("SCAN FLUSH FAIL  %0d of %0d chains shifted at the capture edge", uncaptured, CHAINS);
    end
    if (early_edges != 0) begin
      $display("SCAN FLUSH FAIL  %0d of %0d clock edges under %0d cycles after a scan_en change",
               early_edges, edges, SETTLE_CYCLES);
    end
    if (errors[0] == 0 && errors[1] == 0 && uncaptured == 0 && early_edges == 0) begin
      $display("SCAN FLUSH PASS  %0d chains, %0d flushes of %0d cycles around one capture edge, %0d and %0d bits compared, scan_en changed at least %0.1f ns before every edge",
               CHAINS, FLUSHES, CYCLES, compared[0], compared[1], closest);
    end
    $finish;
  end

  // The first length cycles of the second flush carry the captured values,
  // which are not predicted, so both flushes compare from cycle length on.
  task automatic check_chain(input int flush, input int chain);
    int length;
    int invert;
    int mismatches;
    int first;
    int unknown;
    logic expected;

    length     = chain_length(chain);
    invert     = chain_inversion(chain);
    mismatches = 0;
    unknown    = 0;
    first      = -1;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      expected = shifted[flush][chain][cycle - length] ^ invert[0];
      if ($isunknown(observed[flush][chain][cycle])) begin
        unknown++;
      end
      if (observed[flush][chain][cycle] !== expected) begin
        mismatches++;
        if (first < 0) begin
          first = cycle;
        end
      end
    end
    compared[flush] += CYCLES - length;

    if (mismatches == 0) begin
      $display("PASS  chain %0d, flush %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %s, %0d bits compared",
               chain, flush + 1, chain_input(chain), chain_output(chain), length,
               polarity_name(invert), CYCLES - length);
      return;
    end

    errors[flush]++;
    $display("FAIL  chain %0d, flush %0d: scan_in[%0d] to scan_out[%0d], %0d flops: %0d of %0d bits wrong, %0d unknown, first at cycle %0d (got %b, expected %b)",
             chain, flush + 1, chain_input(chain), chain_output(chain), length, mismatches,
             CYCLES - length, unknown, first, observed[flush][chain][first],
             shifted[flush][chain][first - length] ^ invert[0]);
    report_best_match(flush, chain, length);
  endtask

  // A capture edge that shifted instead would leave the tail of the first
  // pattern in the chain, which then appears in the second flush ahead of
  // the second pattern. The captured values themselves are not predicted, so
  // this fails only a chain in which no flop captured.
  task automatic check_capture(input int chain);
    int   length;
    int   invert;
    int   differing;
    logic shifted_on;

    length    = chain_length(chain);
    invert    = chain_inversion(chain);
    differing = 0;
    for (int cycle = 0; cycle < length - 1; cycle++) begin
      shifted_on = shifted[0][chain][CYCLES + 1 + cycle - length] ^ invert[0];
      if (observed[1][chain][cycle] !== shifted_on) begin
        differing++;
      end
    end

    if (differing != 0) begin
      $display("PASS  chain %0d, capture: %0d of %0d captured bits differ from a shift",
               chain, differing, length - 1);
      return;
    end

    uncaptured++;
    $display("FAIL  chain %0d, capture: all %0d captured bits match the first pattern shifted on",
             chain, length - 1);
  endtask

  // A string, because Verilator pads the shorter of two literals
  function automatic string polarity_name(input int invert);
    return invert ? "inverting" : "non-inverting";
  endfunction

  // Length and polarity that the output follows instead, for diagnosis
  task automatic report_best_match(input int flush, input int chain, input int length);
    int  best_lag;
    int  best_polarity;
    int  best_count;
    real best_ratio;
    int  count;

    best_lag   = -1;
    best_ratio = -1.0;
    for (int lag = length - SEARCH_RANGE; lag <= length + SEARCH_RANGE; lag++) begin
      if (lag < 1 || lag >= CYCLES) begin
        continue;
      end
      for (int polarity = 0; polarity < 2; polarity++) begin
        count = 0;
        for (int cycle = lag; cycle < CYCLES; cycle++) begin
          if (observed[flush][chain][cycle] === (shifted[flush][chain][cycle - lag] ^ polarity[0])) begin
            count++;
          end
        end
        if (real'(count) / (CYCLES - lag) > best_ratio) begin
          best_ratio    = real'(count) / (CYCLES - lag);
          best_count    = count;
          best_lag      = lag;
          best_polarity = polarity;
        end
      end
    end
    if (best_lag > 0) begin
      $display("      closest: %0d flops, %s, %0d of %0d bits agree",
               best_lag, polarity_name(best_polarity), best_count,
               CYCLES - best_lag);
    end
  endtask

endmodule
