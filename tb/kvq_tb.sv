// -----------------------------------------------------------------------------
// kvq_tb.sv  Self-checking top-level testbench of Jamuna-KVQ
// -----------------------------------------------------------------------------
module kvq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int LANE_COUNT    = 4;
  localparam int ELEMENTS      = 32;
  localparam int DATAPATHS     = kvq_pkg::QUANT_DATAPATHS;
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_WORDS     = 8192;
  localparam int MAX_CREDITS   = 4095;
  localparam int CAPTURE_WORDS = 64;
  localparam int NEVER         = 32'h7FFF_FFFF;
  localparam int CYCLE_LIMIT   = 200000;
  localparam int IDLE_LIMIT    = 20000;
  localparam int MESSAGE_LIMIT = 40;
  localparam int FAILURE_LIMIT = 200;

  // The workload and burst cases repeat with every key and value tile pair of the four lanes
  localparam int RATE_PERIOD   = 512;

  // Rate windows: from tile 4 of each lane to its second last tile, at least 8 tiles
  localparam int TILE_BEATS    = 64;
  localparam int RATE_WARMUP   = 4;
  localparam int RATE_TAIL     = 2;
  localparam int RATE_WINDOW   = 8;
  localparam int MAX_PAGES     = 8192;
  localparam int RATE_DEPTH    = 2048;
  localparam int PAUSE_CYCLES  = 64;
  localparam int DRAIN_CYCLES  = 256;

  // Repeated pauses: trains of pauses at least PAUSE_SPACING apart, each
  // train followed by SETTLE_CYCLES and a measured window
  localparam int SETTLE_CYCLES = 8192;
  localparam int PAUSE_SPACING = 2000;
  localparam int PAUSE_SPREAD  = 480;
  localparam int MAX_CYCLES    = 1 << 21;
  localparam int MAX_PAUSES    = 1024;
  localparam int MAX_POOL      = 64;
  localparam int PHASE_BINS    = 8;
  localparam real PERIOD_TOLERANCE = 0.5;

  // Each bar allows 0.5% below its claim, the margin of the throughput
  // target of 3.98 elements per cycle per datapath
  localparam real RATE_MARGIN  = 0.995;

  // Reset rules: probe rows, the page sweep and the random rounds
  localparam int PROBE_BEATS   = 16;
  localparam int PROBE_LENGTH  = 38;
  localparam int PHASE_WORD    = 20;
  localparam int MAX_SWEEP     = 160;
  localparam int RANDOM_ROUNDS = 3;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_CODE_WIDTH0  = 12'h010;
  localparam logic [11:0] ADDR_CODE_WIDTH3  = 12'h01C;
  localparam logic [11:0] ADDR_HEAD_MAP0    = 12'h020;
  localparam logic [11:0] ADDR_HEAD_MAP3    = 12'h02C;
  localparam logic [11:0] ADDR_BEAT_COUNT   = 12'h040;
  localparam logic [11:0] ADDR_PAGE_COUNT   = 12'h044;
  localparam logic [11:0] ADDR_ERROR_COUNT  = 12'h048;
  localparam logic [11:0] ADDR_CREDIT_COUNT = 12'h04C;
  localparam logic [31:0] ID_RESET          = 32'h4B56_5101;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0001;
  localparam logic [31:0] HEAD_MAP_RESET    = 32'hE4E4_E4E4;
  localparam logic [31:0] STATUS_IDLE       = 32'h0000_0001;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         kv_valid  = 1'b0;
  logic         kv_ready;
  logic [511:0] kv_data   = '0;
  logic [5:0]   kv_head   = '0;
  logic [6:0]   kv_layer  = '0;
  logic [15:0]  kv_token  = '0;
  logic         kv_value  = 1'b0;
  logic [1:0]   kv_beat   = '0;
  logic         kv_last   = 1'b0;
  logic         eg_active;
  logic         eg_valid;
  logic [511:0] eg_data;
  logic [1:0]   eg_lane;
  logic         eg_sop;
  logic         eg_eop;
  logic         cr_valid  = 1'b0;
  logic [7:0]   cr_count  = '0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic [11:0]  scan_in   = '0;
  logic [11:0]  scan_out;

  jamuna_kvq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .kv_valid  (kv_valid),
    .kv_ready  (kv_ready),
    .kv_data   (kv_data),
    .kv_head   (kv_head),
    .kv_layer  (kv_layer),
    .kv_token  (kv_token),
    .kv_value  (kv_value),
    .kv_beat   (kv_beat),
    .kv_last   (kv_last),
    .eg_active (eg_active),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_lane   (eg_lane),
    .eg_sop    (eg_sop),
    .eg_eop    (eg_eop),
    .cr_valid  (cr_valid),
    .cr_count  (cr_count),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // Run options
  string        test_name      = "workload";
  string        workload       = "keys8";
  string        case_root      = "tests/cases";
  int           seed           = 1;
  real          period_ns      = 0.943;
  int           cycle_limit    = CYCLE_LIMIT;

  // Reporting
  int           cycle          = 0;
  int           failures       = 0;
  int           messages       = 0;
  bit           finished       = 1'b0;

  // Case data
  logic [551:0] stim_mem   [MAX_BEATS];
  logic [513:0] expect_mem [LANE_COUNT * MAX_WORDS];
  logic [31:0]  config_mem [8];
  logic [31:0]  counts_mem [8];
  bit           tile_opens [MAX_BEATS];
  int           beat_count     = 0;
  int           words_expected [LANE_COUNT] = '{default: 0};

  // Reset tracking
  logic [7:0]   rst_history       = '0;
  int           first_reset_cycle = NEVER;
  bit           checking          = 1'b0;

  // K/V driver
  bit           drive_run           = 1'b0;
  int           drive_next          = 0;
  int           drive_end           = 0;
  int           drive_gap           = 0;
  bit           drive_offering      = 1'b0;
  int           drive_hold_index    = NEVER;
  int           drive_release_cycle = NEVER;
  int           drive_stop_cycle    = NEVER;
  bit           idle_junk           = 1'b1;
  bit           kv_taken            = 1'b0;
  int           beats_accepted      = 0;
  int           accept_cycle [MAX_BEATS];
  int           accepted_by  [MAX_CYCLES];
  int           kv_blocked_run      = 0;
  int           kv_blocked_longest  = 0;
  int           kv_idle_cycles      = 0;

  // Egress receiver
  int           receiver_depth = 64;
  int           credits_out    = 0;
  bit           credit_hold    = 1'b0;
  bit           credit_flush   = 1'b0;
  int           gap_percent    = 0;
  int           gap_max        = 1;
  int           chunk_max      = 1;
  int           chunk_goal     = 1;
  int           stall_left     = 0;
  bit           active_prev    = 1'b0;
  bit           early_returns  = 1'b0;
  int           return_delay   = 0;
  int           return_due [8] = '{default: 0};

  // Scoreboard
  int           expect_index [LANE_COUNT] = '{default: 0};
  int           page_start   [LANE_COUNT] = '{default: 0};
  bit           page_open    [LANE_COUNT] = '{default: 1'b0};
  int           pages_done   [LANE_COUNT] = '{default: 0};
  int           page_cycle   [LANE_COUNT][MAX_PAGES];
  logic [511:0] page_header  [LANE_COUNT] = '{default: '0};
  int           last_sop     [LANE_COUNT] = '{default: 0};
  int           pages_total    = 0;
  int           pages_dropped  = 0;
  int           words_received = 0;
  bit           capture_enable = 1'b0;
  int           capture_count  = 0;
  logic [511:0] capture_data [CAPTURE_WORDS];
  logic [1:0]   capture_lane [CAPTURE_WORDS];
  logic         capture_sop  [CAPTURE_WORDS];
  logic         capture_eop  [CAPTURE_WORDS];

  // Endless stream replaying a rate case's tiles on random heads
  int           stream_tiles   = 0;
  int           pool_tiles     = 0;
  int           pool_page    [LANE_COUNT][MAX_POOL];
  int           stream_head  [LANE_COUNT][MAX_PAGES];
  int           stream_index [LANE_COUNT] = '{default: 0};
  logic [31:0]  stream_crc   [LANE_COUNT] = '{default: '0};
  int           pause_start  [MAX_PAUSES];
  int           pause_phase  [MAX_PAUSES];

  // Register model
  logic [31:0]  model_ctrl       = CTRL_RESET;
  logic [31:0]  model_code_width [4] = '{default: '0};
  logic [31:0]  model_head_map   [4] = '{default: HEAD_MAP_RESET};
  logic [31:0]  model_beat_count = '0;
  logic [31:0]  model_page_count = '0;
  int           kv_stop_from     = NEVER;
  bit           write_pending    = 1'b0;
  logic [11:0]  write_address    = '0;
  logic [31:0]  write_data       = '0;
  bit           request_busy     = 1'b0;
  int           ack_due          = 0;
  int           last_ack_cycle   = -1;
  logic [11:0]  read_address     = '0;
  logic [31:0]  read_expect      = '0;
  bit           read_exact       = 1'b0;
  logic [31:0]  reg_result       = '0;
  bit           reg_result_valid = 1'b0;
  int           requests_ignored = 0;
  bit           prev_beat        = 1'b0;
  bit           prev_eop         = 1'b0;
  int           last_progress    = 0;

  // Reset rules
  int           checks               = 0;
  int           resets_done          = 0;
  int           reset_cycles_checked = 0;
  int           reset_cycles_planned = 0;
  int           first_return         = NEVER;
  int           first_cycle_beats    = 0;
  int           first_beats_seen     = 0;
  int           taken_near_reset [3] = '{default: 0};
  int           dropped_words    [LANE_COUNT] = '{default: -1};
  int           round_visible    [LANE_COUNT] = '{default: 0};
  int           word_cycle       [LANE_COUNT][PROBE_LENGTH];
  int           word_offset      [PROBE_LENGTH];
  int           sweep_point      [MAX_SWEEP];
  int           sweep_count          = 0;
  logic [11:0]  table_address    [16];
  logic [31:0]  table_value      [16];
  string        table_name       [16];
  int           table_count          = 0;

  // Random sources
  logic [31:0]  junk_state   = 32'h1234_5678;
  logic [31:0]  credit_state = 32'h9E37_79B9;
  logic [31:0]  test_state   = 32'h6A09_E667;

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    int total_ps;
    int low_ps;

    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    low_ps   = total_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(total_ps - low_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void finish_run();
    if (finished) return;
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY test %s: %0d beats accepted, %0d words received, %0d pages, %0d failures",
             test_name, beats_accepted, words_received, pages_total, failures);
    finished = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finished) return;
    failures++;
    if (messages < MESSAGE_LIMIT) $display("ERROR cycle %0d: %s", cycle, text);
    if (messages == MESSAGE_LIMIT) $display("ERROR further messages are suppressed");
    messages++;
    if (failures >= FAILURE_LIMIT) finish_run();
  endfunction

  function automatic void note(input string text);
    if (!finished) $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // Random sources
  // ===========================================================================
  function automatic logic [31:0] junk_next();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  function automatic logic [31:0] credit_next();
    credit_state ^= credit_state << 13;
    credit_state ^= credit_state >> 17;
    credit_state ^= credit_state << 5;
    return credit_state;
  endfunction

  function automatic int credit_below(input int limit);
    return int'(credit_next() % 32'(limit));
  endfunction

  function automatic logic [31:0] test_next();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 17;
    test_state ^= test_state << 5;
    return test_state;
  endfunction

  function automatic int test_below(input int limit);
    return int'(test_next() % 32'(limit));
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================
  // Tile n of lane l in the stream is pool tile n mod pool_tiles of lane l
  // with a random head of the lane and t0 = 16n
  function automatic logic [551:0] stream_line(input int index);
    logic [551:0] line;
    int           lane;
    int           step;
    int           tile;

    lane = index % LANE_COUNT;
    step = index / LANE_COUNT;
    tile = step / TILE_BEATS;
    line = stim_mem[LANE_COUNT * (TILE_BEATS * (tile % pool_tiles) + step % TILE_BEATS) + lane];
    line[517:512] = 6'(lane + LANE_COUNT * stream_head[lane][tile % MAX_PAGES]);
    line[540:525] = 16'(16 * tile + step % TILE_BEATS / 4);
    return line;
  endfunction

  function automatic logic [551:0] beat_line(input int index);
    return stream_tiles > 0 ? stream_line(index) : stim_mem[index];
  endfunction

  function automatic int gap_of(input int index);
    logic [551:0] line;
    line = beat_line(index);
    return int'(line[551:545]);
  endfunction

  function automatic logic [5:0] head_of(input int index);
    return stim_mem[index][517:512];
  endfunction

  function automatic logic [6:0] layer_of(input int index);
    return stim_mem[index][524:518];
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int count_flags(input int lane, input int bit_index);
    int total;
    total = 0;
    for (int i = 0; i < words_expected[lane]; i++) begin
      if (expect_mem[lane * MAX_WORDS + i][bit_index]) total++;
    end
    return total;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [7];
    int    sops;
    int    eops;

    folder = {case_root, "/", name};
    files = '{"stim.hex", "config.hex", "counts.hex", "expect_lane0.hex",
              "expect_lane1.hex", "expect_lane2.hex", "expect_lane3.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i]})) begin
        fail($sformatf("case file %s/%s is missing", folder, files[i]));
        finish_run();
        return;
      end
    end

    // Fill with ones so that a short file is detected
    foreach (stim_mem[i]) stim_mem[i] = '1;
    foreach (expect_mem[i]) expect_mem[i] = '1;
    foreach (counts_mem[i]) counts_mem[i] = '1;
    $readmemh({folder, "/stim.hex"}, stim_mem);
    $readmemh({folder, "/config.hex"}, config_mem);
    $readmemh({folder, "/counts.hex"}, counts_mem);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      $readmemh($sformatf("%s/expect_lane%0d.hex", folder, lane), expect_mem, lane * MAX_WORDS);
    end

    // Sizes against counts.hex
    beat_count = int'(counts_mem[0]);
    if (beat_count < 1 || beat_count > MAX_BEATS) begin
      fail($sformatf("case %s: beat count %0d out of range", name, beat_count));
      finish_run();
      return;
    end
    if (stim_mem[beat_count - 1] === '1 || (beat_count < MAX_BEATS && stim_mem[beat_count] !== '1)) begin
      fail($sformatf("case %s: stim.hex does not hold %0d beats", name, beat_count));
    end
    if (counts_mem[7] != 32'(ELEMENTS * beat_count)) begin
      fail($sformatf("case %s: element count %0d does not match %0d beats", name, counts_mem[7], beat_count));
    end
    sops = 0;
    eops = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int base;
      words_expected[lane] = int'(counts_mem[1 + lane]);
      base = lane * MAX_WORDS;
      if (words_expected[lane] < 0 || words_expected[lane] > MAX_WORDS) begin
        fail($sformatf("case %s: lane %0d word count out of range", name, lane));
        finish_run();
        return;
      end
      if ((words_expected[lane] > 0 && expect_mem[base + words_expected[lane] - 1] === '1)
          || (words_expected[lane] < MAX_WORDS && expect_mem[base + words_expected[lane]] !== '1)) begin
        fail($sformatf("case %s: expect_lane%0d.hex does not hold %0d words", name, lane, words_expected[lane]));
      end
      sops += count_flags(lane, 512);
      eops += count_flags(lane, 513);
    end
    if (sops != int'(counts_mem[5]) || eops != int'(counts_mem[5])) begin
      fail($sformatf("case %s: %0d headers and %0d CRC words for %0d pages", name, sops, eops, counts_mem[5]));
    end
    if (failures > 0) finish_run();
    reset_scoreboard();
    note($sformatf("case %s: %0d beats, %0d pages, %0d order errors", name, beat_count, counts_mem[5], counts_mem[6]));
  endtask

  // ===========================================================================
  // Tile structure of a case
  // ===========================================================================

  // Marks each beat that opens a tile and returns the number of order errors
  function automatic int analyse_tiles(input logic [127:0] head_map);
    bit          open  [LANE_COUNT];
    logic [5:0]  head  [LANE_COUNT];
    logic [6:0]  layer [LANE_COUNT];
    logic        kind  [LANE_COUNT];
    logic [15:0] token [LANE_COUNT];
    logic [1:0]  beat  [LANE_COUNT];
    int          errors;

    errors = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) open[lane] = 1'b0;
    for (int i = 0; i < beat_count; i++) begin
      logic [551:0] line;
      int           lane;
      bit           follows;

      line = stim_mem[i];
      lane = int'(head_map[2 * int'(line[517:512]) +: 2]);
      follows = open[lane] && line[517:512] == head[lane] && line[524:518] == layer[lane]
                && line[541] == kind[lane]
                && ((line[543:542] == beat[lane] + 2'd1 && line[540:525] == token[lane])
                    || (beat[lane] == 2'd3 && line[543:542] == 2'd0 && line[540:525] == token[lane] + 16'd1));
      tile_opens[i] = !follows;
      if (!follows && (open[lane] || line[543:542] != 2'd0)) errors++;

      open[lane]  = 1'b1;
      head[lane]  = line[517:512];
      layer[lane] = line[524:518];
      kind[lane]  = line[541];
      token[lane] = line[540:525];
      beat[lane]  = line[543:542];
      if (line[543:542] == 2'd3 && (line[528:525] == 4'hF || line[544])) open[lane] = 1'b0;
    end
    return errors;
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  function automatic void reset_scoreboard();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      expect_index[lane] = 0;
      page_start[lane]   = 0;
      page_open[lane]    = 1'b0;
      pages_done[lane]   = 0;
    end
  endfunction

  function automatic void header_field(input int index, output int lsb, output int width, output string name);
    case (index)
      0:       begin lsb = 0;   width = 16; name = "first_token";    end
      1:       begin lsb = 16;  width = 5;  name = "token_count";    end
      2:       begin lsb = 24;  width = 6;  name = "head";           end
      3:       begin lsb = 32;  width = 7;  name = "layer";          end
      4:       begin lsb = 40;  width = 1;  name = "value";          end
      5:       begin lsb = 41;  width = 1;  name = "int4";           end
      6:       begin lsb = 42;  width = 1;  name = "closed_early";   end
      7:       begin lsb = 43;  width = 1;  name = "opened_mid_row"; end
      8:       begin lsb = 48;  width = 2;  name = "lane";           end
      9:       begin lsb = 128; width = 16; name = "sequence";       end
      default: begin lsb = 144; width = 8;  name = "length";         end
    endcase
  endfunction

  function automatic string header_diff(input logic [511:0] got, input logic [511:0] want);
    string        text;
    logic [511:0] covered;

    text    = "header";
    covered = '0;
    for (int f = 0; f < 11; f++) begin
      int          lsb;
      int          width;
      string       name;
      logic [31:0] mask;
      logic [31:0] got_field;
      logic [31:0] want_field;

      header_field(f, lsb, width, name);
      mask       = (32'd1 << width) - 32'd1;
      got_field  = 32'(got >> lsb) & mask;
      want_field = 32'(want >> lsb) & mask;
      if (got_field != want_field) begin
        text = {text, $sformatf(" %s=0x%0h (expected 0x%0h)", name, got_field, want_field)};
      end
      covered |= 512'(mask) << lsb;
    end
    if ((got & ~covered) != (want & ~covered)) text = {text, " reserved bits differ"};
    return text;
  endfunction

  function automatic string code_place(input int code, input bit value);
    if (value) return $sformatf("row %0d channel %0d", code / 128, code % 128);
    return $sformatf("channel %0d row %0d", code / 16, code % 16);
  endfunction

  function automatic string data_diff(input int lane, input int word, input logic [511:0] got,
                                      input logic [511:0] want);
    logic [511:0] header;
    bit           value;
    bit           int4;
    int           length;
    int           code_first;
    int           differing;
    int           first;

    header     = page_header[lane];
    value      = header[40];
    int4       = header[41];
    length     = int'(header[151:144]);
    code_first = value ? 2 : 5;
    differing  = 0;
    first      = -1;

    // CRC word
    if (word == length - 1) begin
      return $sformatf("crc 0x%08h (expected 0x%08h)%s", got[31:0], want[31:0],
                       got[511:32] != want[511:32] ? ", bits 511:32 differ" : "");
    end

    // Scale words
    if (word < code_first) begin
      string place;
      for (int i = 0; i < 32; i++) begin
        if (got[16 * i +: 16] != want[16 * i +: 16]) begin
          differing++;
          if (first < 0) first = i;
        end
      end
      if (value) place = first < 16 ? $sformatf("row %0d", first) : "bits 511:256";
      else place = $sformatf("channel %0d", 32 * (word - 1) + first);
      return $sformatf("%0d scales differ, first at %s: 0x%04h (expected 0x%04h)",
                       differing, place, got[16 * first +: 16], want[16 * first +: 16]);
    end

    // Code words
    for (int j = 0; j < 64; j++) begin
      if (got[8 * j +: 8] != want[8 * j +: 8]) begin
        differing++;
        if (first < 0) first = j;
      end
    end
    begin
      int   region_byte;
      int   code;
      logic [7:0] got_byte;
      logic [7:0] want_byte;

      region_byte = (word - code_first) * 64 + first;
      got_byte    = got[8 * first +: 8];
      want_byte   = want[8 * first +: 8];
      if (int4) code = 2 * region_byte + (got_byte[3:0] == want_byte[3:0] ? 1 : 0);
      else code = region_byte;
      return $sformatf("%0d code bytes differ, first is region byte %0d (%s code %0d, %s): 0x%02h (expected 0x%02h)",
                       differing, region_byte, int4 ? "INT4" : "INT8", code, code_place(code, value),
                       got_byte, want_byte);
    end
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [511:0] data);
    for (int k = 0; k < 64; k++) begin
      crc ^= 32'(data[8 * k +: 8]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  // Page n of lane l in the stream: the pool page with the header's
  // first_token, head and sequence set for tile n, and the CRC of the words sent
  function automatic void stream_word(input int lane, input logic [511:0] data, input logic sop,
                                      input logic eop);
    int           tile;
    int           word;
    logic [513:0] want;

    tile = pages_done[lane];
    word = stream_index[lane];
    if (tile >= stream_tiles) begin
      fail($sformatf("lane %0d: word beyond the %0d pages of the stream", lane, stream_tiles));
      return;
    end
    want = expect_mem[lane * MAX_WORDS + pool_page[lane][tile % pool_tiles] + word];
    if (want[512]) begin
      want[15:0]    = 16'(16 * tile);
      want[29:24]   = 6'(lane + LANE_COUNT * stream_head[lane][tile]);
      want[143:128] = 16'(tile);
      page_header[lane] = want[511:0];
      stream_crc[lane]  = 32'hFFFF_FFFF;
    end
    if (want[513]) want[31:0] = ~stream_crc[lane];
    if (sop) begin
      if (tile < MAX_PAGES) page_cycle[lane][tile] = cycle;
      last_sop[lane] = cycle;
    end

    if ({eop, sop, data} !== want) begin
      string detail;
      if (want[512]) detail = header_diff(data, want[511:0]);
      else if (data !== want[511:0]) detail = data_diff(lane, word, data, want[511:0]);
      else detail = "data matches";
      fail($sformatf("lane %0d stream page %0d word %0d: sop %b eop %b (expected %b %b), %s",
                     lane, tile, word, sop, eop, want[512], want[513], detail));
    end

    stream_crc[lane]   = crc32_word(stream_crc[lane], data);
    stream_index[lane] = word + 1;
    if (want[513]) begin
      stream_index[lane] = 0;
      pages_done[lane]++;
    end
  endfunction

  function automatic void egress_word(input logic [1:0] lane_bits, input logic [511:0] data,
                                      input logic sop, input logic eop);
    int           lane;
    int           index;
    int           word;
    logic [513:0] want;

    lane = int'(lane_bits);
    words_received++;
    if (eop) pages_total++;

    if (capture_enable) begin
      if (capture_count < CAPTURE_WORDS) begin
        capture_data[capture_count] = data;
        capture_lane[capture_count] = lane_bits;
        capture_sop[capture_count]  = sop;
        capture_eop[capture_count]  = eop;
      end
      capture_count++;
      return;
    end
    if (stream_tiles > 0) begin
      stream_word(lane, data, sop, eop);
      return;
    end

    index = expect_index[lane];
    if (index < PROBE_LENGTH) word_cycle[lane][index] = cycle;
    if (sop && pages_done[lane] < MAX_PAGES) page_cycle[lane][pages_done[lane]] = cycle;
    if (index >= words_expected[lane]) begin
      fail($sformatf("lane %0d: word beyond the %0d expected (sop %b eop %b, first bits 0x%08h)",
                     lane, words_expected[lane], sop, eop, data[31:0]));
      return;
    end
    want = expect_mem[lane * MAX_WORDS + index];
    if (want[512]) begin
      page_start[lane]  = index;
      page_open[lane]   = 1'b1;
      page_header[lane] = want[511:0];
    end
    word = index - page_start[lane];

    if ({eop, sop, data} !== want) begin
      string detail;
      if (want[512]) detail = header_diff(data, want[511:0]);
      else if (data !== want[511:0]) detail = data_diff(lane, word, data, want[511:0]);
      else detail = "data matches";
      fail($sformatf("lane %0d page %0d word %0d (lane word %0d): sop %b eop %b (expected %b %b), %s",
                     lane, pages_done[lane], word, index, sop, eop, want[512], want[513], detail));
    end

    expect_index[lane] = index + 1;
    if (want[513]) begin
      page_open[lane] = 1'b0;
      pages_done[lane]++;
    end
  endfunction

  // The receiver drops a page left open when eg_active falls and restarts its count
  function automatic void drop_open_pages();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (page_open[lane]) begin
        dropped_words[lane] = expect_index[lane] - page_start[lane];
        expect_index[lane]  = page_start[lane];
        page_open[lane]     = 1'b0;
        pages_dropped++;
      end
    end
    credits_out = 0;
    foreach (return_due[i]) return_due[i] = 0;
  endfunction

  function automatic bit all_words_received();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (expect_index[lane] < words_expected[lane]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit page_in_progress();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (page_open[lane]) begin
        int sent;
        sent = expect_index[lane] - page_start[lane];
        if (sent >= 2 && int'(page_header[lane][151:144]) - sent >= 10) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Register model
  // ===========================================================================
  function automatic void model_reset();
    model_ctrl       = CTRL_RESET;
    model_beat_count = '0;
    model_page_count = '0;
    for (int i = 0; i < 4; i++) begin
      model_code_width[i] = '0;
      model_head_map[i]   = HEAD_MAP_RESET;
    end
    kv_stop_from  = NEVER;
    write_pending = 1'b0;
    request_busy  = 1'b0;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      ADDR_CTRL[11:2]: begin
        if (model_ctrl[0] && !data[0]) kv_stop_from = cycle + 2;
        model_ctrl = data;
      end
      ADDR_CODE_WIDTH0[11:2]:       model_code_width[0] = data;
      ADDR_CODE_WIDTH0[11:2] + 1:   model_code_width[1] = data;
      ADDR_CODE_WIDTH0[11:2] + 2:   model_code_width[2] = data;
      ADDR_CODE_WIDTH0[11:2] + 3:   model_code_width[3] = data;
      ADDR_HEAD_MAP0[11:2]:         model_head_map[0] = data;
      ADDR_HEAD_MAP0[11:2] + 1:     model_head_map[1] = data;
      ADDR_HEAD_MAP0[11:2] + 2:     model_head_map[2] = data;
      ADDR_HEAD_MAP0[11:2] + 3:     model_head_map[3] = data;
      ADDR_BEAT_COUNT[11:2]:        model_beat_count = data + 32'(prev_beat);
      ADDR_PAGE_COUNT[11:2]:        model_page_count = data + 32'(prev_eop);
      default: ;
    endcase
  endfunction

  // STATUS, ERROR_COUNT and CREDIT_COUNT follow internal timing, so the tests check them at rest
  function automatic logic [31:0] model_read(input logic [11:0] address, output bit exact);
    exact = 1'b1;
    case (address[11:2])
      ADDR_ID[11:2]:                return ID_RESET;
      ADDR_CTRL[11:2]:              return model_ctrl;
      ADDR_CODE_WIDTH0[11:2]:       return model_code_width[0];
      ADDR_CODE_WIDTH0[11:2] + 1:   return model_code_width[1];
      ADDR_CODE_WIDTH0[11:2] + 2:   return model_code_width[2];
      ADDR_CODE_WIDTH0[11:2] + 3:   return model_code_width[3];
      ADDR_HEAD_MAP0[11:2]:         return model_head_map[0];
      ADDR_HEAD_MAP0[11:2] + 1:     return model_head_map[1];
      ADDR_HEAD_MAP0[11:2] + 2:     return model_head_map[2];
      ADDR_HEAD_MAP0[11:2] + 3:     return model_head_map[3];
      ADDR_BEAT_COUNT[11:2]:        return model_beat_count;
      ADDR_PAGE_COUNT[11:2]:        return model_page_count;
      ADDR_STATUS[11:2],
      ADDR_ERROR_COUNT[11:2],
      ADDR_CREDIT_COUNT[11:2]: begin
        exact = 1'b0;
        return '0;
      end
      default:                      return '0;
    endcase
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================
  function automatic void check_outputs(input bit reset_state);
    if ($isunknown({kv_ready, eg_active, eg_valid, eg_lane, eg_sop, eg_eop, reg_ack})) begin
      fail("unknown value on a control output");
    end
    if (reset_state && kv_ready !== 1'b0) fail("kv_ready high while the block is in reset");
    if (reset_state && eg_valid !== 1'b0) fail("eg_valid high while the block is in reset");
    if (reset_state && reg_ack !== 1'b0) fail("reg_ack high while the block is in reset");
    if (eg_active !== !reset_state) begin
      fail($sformatf("eg_active is %b, expected %b", eg_active, !reset_state));
    end
    if (eg_valid !== 1'b1 && (eg_data !== '0 || eg_lane !== '0 || eg_sop !== 1'b0 || eg_eop !== 1'b0)) begin
      fail("eg_data, eg_lane, eg_sop or eg_eop not zero while eg_valid is low");
    end
    if (reg_ack !== 1'b1 && reg_rdata !== '0) begin
      fail($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
    end
    if (!model_ctrl[0] && cycle >= kv_stop_from && kv_ready !== 1'b0) begin
      fail($sformatf("kv_ready high %0d cycles after CTRL bit 0 was cleared", cycle - kv_stop_from + 2));
    end
  endfunction

  function automatic void check_register_ack();
    if (reg_ack) begin
      if (request_busy && ack_due == cycle) begin
        reg_result       = reg_rdata;
        reg_result_valid = 1'b1;
        request_busy     = 1'b0;
        last_ack_cycle   = cycle;
        last_progress    = cycle;
        if (read_exact && reg_rdata !== read_expect) begin
          fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", read_address, reg_rdata, read_expect));
        end
        if (read_address[11:2] == ADDR_STATUS[11:2]) begin
          if (reg_rdata[0] !== active_prev) fail("STATUS bit 0 differs from eg_active");
          if (reg_rdata[31:6] !== '0) fail($sformatf("STATUS reads 0x%08h, bits 31:6 not zero", reg_rdata));
        end
        if (read_address[11:2] == ADDR_CREDIT_COUNT[11:2] && reg_rdata[31:12] !== '0) begin
          fail($sformatf("CREDIT_COUNT reads 0x%08h, above 12 bits", reg_rdata));
        end
      end else begin
        fail("reg_ack without an outstanding request, or in the wrong cycle");
      end
    end else if (request_busy && ack_due == cycle) begin
      fail($sformatf("no reg_ack for the request to 0x%03h in cycle %0d", read_address, cycle - 2));
      request_busy = 1'b0;
    end
  endfunction

  function automatic void capture_request(input bit reset_edge);
    if (!reg_req) return;
    if (reset_edge) return;
    if (request_busy) begin
      requests_ignored++;
      return;
    end
    if (last_ack_cycle == cycle) begin
      fail("testbench issued a register request in the cycle of reg_ack");
      return;
    end
    request_busy     = 1'b1;
    ack_due          = cycle + 2;
    read_address     = reg_addr;
    read_expect      = model_read(reg_addr, read_exact);
    if (reg_we) begin
      write_pending = 1'b1;
      write_address = reg_addr;
      write_data    = reg_wdata;
    end
  endfunction

  function automatic void track_kv(input bit reset_state);
    if (cycle < MAX_CYCLES) accepted_by[cycle] = beats_accepted;
    if (kv_valid && kv_ready) begin
      if (drive_offering && drive_next < MAX_BEATS) accept_cycle[drive_next] = cycle;
      beats_accepted++;
      last_progress = cycle;
    end
    if (!kv_valid) kv_idle_cycles++;
    if (kv_valid && !kv_ready && !reset_state) kv_blocked_run++;
    else kv_blocked_run = 0;
    if (kv_blocked_run > kv_blocked_longest) kv_blocked_longest = kv_blocked_run;
  endfunction

  function automatic void track_egress();
    int slot;

    if (active_prev && !eg_active) drop_open_pages();
    if (eg_valid === 1'b1) begin
      if (credits_out <= 0) begin
        fail($sformatf("lane %0d word sent without a credit", eg_lane));
      end else begin
        credits_out--;
      end
      egress_word(eg_lane, eg_data, eg_sop, eg_eop);
      if (return_delay > 0) begin
        slot             = (cycle + 1 + credit_below(return_delay)) % 8;
        return_due[slot] = return_due[slot] + 1;
      end
      last_progress = cycle;
    end
    if (cr_valid && eg_active) begin
      credits_out += int'(cr_count);
      if (first_return == NEVER) first_return = cycle;
    end
  endfunction

  always @(posedge clk) begin
    bit reset_state;
    bit reset_edge;

    // A reset sampled at edge k reaches every register at edge k+3
    rst_history = {rst_history[6:0], !rst_n};
    reset_state = rst_history[4];
    reset_edge  = rst_history[3];
    if (reset_edge && first_reset_cycle == NEVER) first_reset_cycle = cycle;
    checking = cycle > first_reset_cycle;

    // Outputs of this cycle
    if (checking) begin
      if (reset_state) reset_cycles_checked++;
      check_outputs(reset_state);
      check_register_ack();
      track_kv(reset_state);
      track_egress();
    end

    // Register updates at this edge
    if (reset_edge) begin
      model_reset();
    end else if (checking) begin
      if (prev_beat) model_beat_count++;
      if (prev_eop) model_page_count++;
      if (write_pending) model_write(write_address, write_data);
      write_pending = 1'b0;
    end
    if (checking) capture_request(reset_edge);

    // A beat or page end at the edge that resets the counters is lost with them
    prev_beat   = checking && !reset_edge && kv_valid && kv_ready;
    prev_eop    = checking && !reset_edge && eg_valid && eg_eop;
    kv_taken    = kv_valid && kv_ready;
    active_prev = eg_active;
    cycle++;

    // Watchdog
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run reached %0d cycles", cycle_limit));
      finish_run();
    end
    if (checking && cycle - last_progress > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no beat, word or acknowledge for %0d cycles", IDLE_LIMIT));
      finish_run();
    end
  end

  // ===========================================================================
  // K/V driver
  // ===========================================================================

  // Inputs change on the falling edge, half a cycle away from the sampling edge
  always @(negedge clk) begin
    logic [551:0] line;

    if (drive_offering && kv_taken) begin
      drive_offering = 1'b0;
      drive_next++;
      drive_gap = 0;
    end

    if (!drive_run || cycle >= drive_stop_cycle) begin
      drive_offering = 1'b0;
    end else if (!drive_offering && drive_next < drive_end
                 && !(drive_next >= drive_hold_index && cycle < drive_release_cycle)) begin
      if (drive_gap < gap_of(drive_next)) drive_gap++;
      else drive_offering = 1'b1;
    end

    if (drive_offering) begin
      line     = beat_line(drive_next);
      kv_valid = 1'b1;
      kv_data  = line[511:0];
      kv_head  = line[517:512];
      kv_layer = line[524:518];
      kv_token = line[540:525];
      kv_value = line[541];
      kv_beat  = line[543:542];
      kv_last  = line[544];
    end else begin
      kv_valid = 1'b0;
      if (idle_junk) begin
        for (int i = 0; i < 16; i++) kv_data[32 * i +: 32] = junk_next();
        {kv_head, kv_layer, kv_token, kv_value, kv_beat, kv_last} = 33'(junk_next());
      end
    end
  end

  // ===========================================================================
  // Egress receiver
  // ===========================================================================

  // Each word's credit comes back 1 to return_delay cycles after the word.
  // Depth that was never lent out, or that one return could not carry, goes
  // back at once.
  function automatic int delayed_return(input int available);
    int slot;
    int pending;
    int due;
    int give;

    slot    = cycle % 8;
    pending = 0;
    foreach (return_due[i]) pending += return_due[i];
    due              = return_due[slot];
    return_due[slot] = 0;
    if (credit_hold) begin
      return_due[(slot + 1) % 8] += due;
      return 0;
    end
    give = due + available - pending;
    return give > 255 ? 255 : give;
  endfunction

  // Words are consumed as they arrive, so the free depth is what is not lent out
  always @(negedge clk) begin
    int available;
    int give;

    give = 0;
    if (checking && eg_active === 1'b1 && return_delay > 0) begin
      give = delayed_return(receiver_depth - credits_out);
    end else if (checking && eg_active === 1'b1) begin
      available = receiver_depth - credits_out;
      if (stall_left > 0) begin
        stall_left--;
      end else if (gap_percent > 0 && credit_below(100) < gap_percent) begin
        stall_left = 1 + credit_below(gap_max);
      end
      if (!credit_hold && stall_left == 0 && available > 0
          && (available >= chunk_goal || available == receiver_depth || credit_flush)) begin
        give       = available > 255 ? 255 : available;
        chunk_goal = 1 + credit_below(chunk_max);
      end
    end else begin
      stall_left = 0;
    end
    cr_valid = give > 0;
    if (give > 0) cr_count = 8'(give);
    else if (idle_junk) cr_count = 8'(junk_next());
    else cr_count = '0;

    // A faulty receiver returns credits while eg_active is low, which the block must ignore
    if (early_returns && eg_active !== 1'b1) begin
      cr_valid = 1'b1;
      cr_count = 8'(junk_next()) | 8'h80;
    end
  end

  // ===========================================================================
  // Register master
  // ===========================================================================

  // Starts at a falling edge and returns at the falling edge of cycle n+3
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit acked);
    int request;

    request          = cycle;
    reg_result_valid = 1'b0;
    reg_req          = 1'b1;
    reg_we           = write;
    reg_addr         = address;
    reg_wdata        = data;
    @(negedge clk);
    reg_req   = 1'b0;
    reg_we    = 1'(junk_next());
    reg_addr  = 12'(junk_next());
    reg_wdata = junk_next();
    while (cycle < request + 3) @(negedge clk);
    value = reg_result;
    acked = reg_result_valid;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          acked;
    reg_access(1'b1, address, data, value, acked);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit acked;
    reg_access(1'b0, address, '0, value, acked);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit          acked;
    reg_access(1'b0, address, '0, value, acked);
    checks++;
    if (!acked) fail($sformatf("%s read got no acknowledge", name));
    else if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // The held beat is offered in cycle n+2, the first cycle after the write takes effect
  task automatic reg_write_release(input logic [11:0] address, input logic [31:0] data);
    drive_release_cycle = cycle + 2;
    reg_write(address, data);
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  // Eight cycles of reset from time zero, then the first cycle with eg_active high
  task automatic start_block();
    wait_until(8);
    rst_n = 1'b1;
    wait_until(8 + 5);
  endtask

  task automatic program_config();
    for (int i = 0; i < 4; i++) reg_write(ADDR_CODE_WIDTH0 + 12'(4 * i), config_mem[i]);
    for (int i = 0; i < 4; i++) reg_write(ADDR_HEAD_MAP0 + 12'(4 * i), config_mem[4 + i]);
  endtask

  task automatic send_beats(input int first, input int last);
    drive_next       = first;
    drive_end        = last;
    drive_gap        = 0;
    drive_offering   = 1'b0;
    drive_stop_cycle = NEVER;
    drive_run        = 1'b1;
    credit_flush     = 1'b0;
  endtask

  task automatic wait_beats(input int count);
    while (drive_next < count) @(negedge clk);
  endtask

  // Chunked credit returns are flushed once the last word is in
  task automatic wait_for_case();
    while (!(drive_next >= drive_end && !drive_offering && all_words_received())) @(negedge clk);
    credit_flush = 1'b1;
    wait_cycles(64);
  endtask

  task automatic check_reset_values(input int credits);
    reg_expect(ADDR_ID, ID_RESET, "ID");
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL");
    reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS");
    for (int i = 0; i < 4; i++) begin
      reg_expect(ADDR_CODE_WIDTH0 + 12'(4 * i), '0, $sformatf("CODE_WIDTH%0d", i));
      reg_expect(ADDR_HEAD_MAP0 + 12'(4 * i), HEAD_MAP_RESET, $sformatf("HEAD_MAP%0d", i));
    end
    reg_expect(ADDR_BEAT_COUNT, '0, "BEAT_COUNT");
    reg_expect(ADDR_PAGE_COUNT, '0, "PAGE_COUNT");
    reg_expect(ADDR_ERROR_COUNT, '0, "ERROR_COUNT");
    reg_expect(ADDR_CREDIT_COUNT, 32'(credits), "CREDIT_COUNT");
  endtask

  task automatic check_end_state(input logic [31:0] beats, input logic [31:0] pages, input logic [31:0] errors);
    reg_expect(ADDR_BEAT_COUNT, beats, "BEAT_COUNT");
    reg_expect(ADDR_PAGE_COUNT, pages, "PAGE_COUNT");
    reg_expect(ADDR_ERROR_COUNT, errors, "ERROR_COUNT");
    reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS");
    reg_expect(ADDR_CREDIT_COUNT, 32'(credits_out), "CREDIT_COUNT");
    if (credits_out != receiver_depth) fail("receiver did not get its whole depth back");
  endtask

  task automatic run_start(input string name);
    load_case(name);
    start_block();
    program_config();
    send_beats(0, beat_count);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_block();
    program_config();
    send_beats(0, beat_count);
    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);
  endtask

  // Elements per cycle between the acceptance of two beats, not counting the case's own gaps
  function automatic real element_rate(input int first, input int last);
    int cycles;
    cycles = accept_cycle[last] - accept_cycle[first];
    for (int i = first + 1; i <= last; i++) cycles -= gap_of(i);
    if (cycles <= 0) return 0.0;
    return real'((last - first) * ELEMENTS) / real'(cycles);
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================
  task automatic test_workload();
    int  window_first;
    int  pause_beat;
    int  pause_end;
    int  after_first;
    int  after_last;
    real rate;
    real rate_after;
    real floor;

    idle_junk = 1'b0;
    run_start("workload");
    window_first = 2 * RATE_PERIOD;
    pause_beat   = (beat_count * 2 / 5 + RATE_PERIOD / 2) / RATE_PERIOD * RATE_PERIOD;
    after_last   = (beat_count / RATE_PERIOD - 1) * RATE_PERIOD;

    // Credit pause of 40 cycles once the block has used every credit
    wait_beats(pause_beat);
    credit_hold = 1'b1;
    while (credits_out > 0) @(negedge clk);
    note("block out of credits, pause of 40 cycles");
    wait_cycles(40);
    credit_hold = 1'b0;
    pause_end   = cycle;
    wait_until(pause_end + 256);
    after_first = (drive_next + RATE_PERIOD - 1) / RATE_PERIOD * RATE_PERIOD;

    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);

    if (pause_beat - window_first < RATE_PERIOD || after_last - after_first < RATE_PERIOD) begin
      fail("workload case too short for the rate windows");
      return;
    end
    rate       = element_rate(window_first, pause_beat);
    rate_after = element_rate(after_first, after_last);

    // Both windows hold whole periods of the case, so the claim of R is checked to one cycle in 1000
    floor      = 0.999 * 4 * DATAPATHS;
    $display("FIGURE elements_per_cycle %.3f", rate);
    $display("FIGURE elements_per_cycle_after_pause %.3f", rate_after);
    $display("FIGURE datapaths %0d", DATAPATHS);
    note($sformatf("rate windows: beats %0d to %0d, and %0d to %0d after the pause", window_first,
                   pause_beat, after_first, after_last));
    if (rate < floor) fail($sformatf("elements per cycle %.3f below %.3f", rate, floor));
    if (rate_after < floor) fail($sformatf("elements per cycle after the pause %.3f below %.3f", rate_after, floor));
  endtask

  task automatic test_burst();
    real rate;
    real floor;

    run_start("burst");
    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);
    rate  = element_rate(RATE_PERIOD, (beat_count / RATE_PERIOD - 1) * RATE_PERIOD);
    floor = 0.4 * 4 * DATAPATHS;
    $display("FIGURE elements_per_cycle_burst %.3f", rate);
    if (rate < floor) fail($sformatf("row burst elements per cycle %.3f below %.2f", rate, floor));
  endtask

  task automatic test_backpressure();
    int          stall_begin;
    logic [31:0] value;

    gap_percent = 15;
    gap_max     = 10;
    chunk_max   = 8;
    run_start("backpressure");

    // Long stall: the page buffer fills and the block stops taking beats
    wait_beats(beat_count / 8);
    credit_hold = 1'b1;
    stall_begin = cycle;
    wait_cycles(600);
    if (credits_out != 0) fail("block still holds credits after 600 cycles without a return");
    reg_read(ADDR_STATUS, value);
    if (!value[5]) fail($sformatf("STATUS 0x%08h does not show held words during a credit stall", value));
    reg_expect(ADDR_CREDIT_COUNT, '0, "CREDIT_COUNT");
    wait_until(stall_begin + 800);
    credit_hold = 1'b0;

    // Random gaps, then a second stall
    wait_cycles(300);
    credit_hold = 1'b1;
    wait_cycles(500);
    credit_hold = 1'b0;

    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);
    note($sformatf("longest K/V stall %0d cycles", kv_blocked_longest));
    if (kv_blocked_longest < 100) fail("credit stalls did not hold back the K/V input");
  endtask

  task automatic test_random();
    gap_percent = 20;
    gap_max     = 40;
    chunk_max   = 16;
    run_case("random");
  endtask

  task automatic test_credits();
    receiver_depth = MAX_CREDITS;
    load_case("short");
    start_block();
    wait_cycles(24);
    reg_expect(ADDR_CREDIT_COUNT, MAX_CREDITS, "CREDIT_COUNT");
    program_config();
    send_beats(0, beat_count);
    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);
  endtask

  // Reset with the block idle, then the first cycle with eg_active high
  task automatic restart_block();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    while (eg_active !== 1'b1) @(negedge clk);
  endtask

  task automatic test_trickle();
    int start;

    receiver_depth = 1;
    run_case("order");

    // Lane 1 stream held between a descriptor and its scale beats while the next tiles close
    restart_block();
    credit_hold = 1'b1;
    load_case("handoff");
    program_config();
    send_beats(0, beat_count);
    start = cycle;
    while (kv_blocked_run < 200 && cycle < start + 6000) @(negedge clk);
    if (kv_blocked_run < 200) fail("credit stall did not fill the page buffer");
    note($sformatf("page buffer full after %0d beats, credits trickle from cycle %0d", drive_next, cycle));
    gap_percent = 100;
    gap_max     = 40;
    credit_hold = 1'b0;
    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);
  endtask

  // ---------------------------------------------------------------------------
  // Rates
  // ---------------------------------------------------------------------------

  // A rate case sends whole tiles of 64 beats and rotates its beats over the
  // four lanes (beat i to lane i mod 4), or sends every beat to one lane
  task automatic check_rate_case(output int lanes, output int tiles);
    logic [127:0] map_bits;
    int           only_lane;

    lanes     = 0;
    only_lane = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (words_expected[lane] > 0) begin
        lanes++;
        only_lane = lane;
      end
    end
    tiles = lanes == 0 ? 0 : beat_count / (lanes * TILE_BEATS);
    if ((lanes != 1 && lanes != LANE_COUNT) || beat_count != tiles * lanes * TILE_BEATS) begin
      fail($sformatf("case rate_%s: %0d beats on %0d lanes are not whole tiles on one lane or four",
                     workload, beat_count, lanes));
      return;
    end
    if (tiles - RATE_TAIL - RATE_WARMUP < RATE_WINDOW || tiles > MAX_PAGES) begin
      fail($sformatf("case rate_%s: %0d tiles a lane, outside %0d to %0d", workload, tiles,
                     RATE_WARMUP + RATE_WINDOW + RATE_TAIL, MAX_PAGES));
      return;
    end

    map_bits = {config_mem[7], config_mem[6], config_mem[5], config_mem[4]};
    if (analyse_tiles(map_bits) != 0) fail($sformatf("case rate_%s has order errors", workload));
    for (int i = 0; i < beat_count; i++) begin
      int lane;
      int step;

      lane = int'(map_bits[2 * int'(head_of(i)) +: 2]);
      step = i / lanes;
      if (lane != (lanes == 1 ? only_lane : i % LANE_COUNT) || gap_of(i) != 0
          || int'(stim_mem[i][543:542]) != step % 4 || tile_opens[i] != (step % TILE_BEATS == 0)
          || (tile_opens[i] && stim_mem[i][528:525] != 4'h0)) begin
        fail($sformatf("case rate_%s: beat %0d breaks the rotation of whole tiles", workload, i));
        return;
      end
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (words_expected[lane] > 0 && count_flags(lane, 512) != tiles) begin
        fail($sformatf("case rate_%s: lane %0d has %0d pages for %0d tiles", workload, lane,
                       count_flags(lane, 512), tiles));
      end
    end
  endtask

  function automatic void check_rate(input string name, input real rate, input real floor);
    $display("FIGURE %s %.3f", name, rate);
    if (rate < floor) fail($sformatf("%s %.3f below %.3f", name, rate, floor));
  endfunction

  // A lane's page period is the mean time between the header words of its
  // pages first to last, so the window covers last - first whole pages
  function automatic void check_page_periods(input int first, input int last);
    real ceiling;
    int  longest;

    ceiling = 2048.0 / DATAPATHS / RATE_MARGIN;
    longest = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      real period;

      if (words_expected[lane] == 0) continue;
      period = real'(page_cycle[lane][last] - page_cycle[lane][first]) / real'(last - first);
      $display("FIGURE %s_page_period_lane%0d %.2f", workload, lane, period);
      if (period > ceiling) begin
        fail($sformatf("lane %0d page period %.2f cycles above %.2f", lane, period, ceiling));
      end
      for (int page = first; page < last; page++) begin
        if (page_cycle[lane][page + 1] - page_cycle[lane][page] > longest) begin
          longest = page_cycle[lane][page + 1] - page_cycle[lane][page];
        end
      end
    end
    $display("FIGURE %s_page_period_longest %0d", workload, longest);
  endfunction

  // Rotating or one-lane rate, with a deep receiver
  task automatic test_rate();
    int  lanes;
    int  tiles;
    int  round;
    real floor;

    receiver_depth = RATE_DEPTH;
    return_delay   = 3;
    load_case({"rate_", workload});
    check_rate_case(lanes, tiles);
    if (failures > 0) return;
    $display("FIGURE datapaths %0d", DATAPATHS);

    start_block();
    program_config();
    send_beats(0, beat_count);
    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);

    round = lanes * TILE_BEATS;
    floor = RATE_MARGIN * 4 * DATAPATHS * lanes / LANE_COUNT;
    note($sformatf("steady state from tile %0d to %0d of %0d a lane", RATE_WARMUP, tiles - RATE_TAIL, tiles));
    check_rate({workload, "_elements_per_cycle"},
               element_rate(RATE_WARMUP * round, (tiles - RATE_TAIL) * round), floor);
    check_page_periods(RATE_WARMUP, tiles - RATE_TAIL);
  endtask

  // Rotating rate before and after a pause in credit return, with a shallow
  // receiver that returns each credit in the cycle after its word
  task automatic test_rate_pause();
    int    lanes;
    int    tiles;
    int    round;
    int    pause_round;
    int    pause_end;
    int    after_round;
    bit    exhausted;
    real   floor;
    string name;

    load_case({"rate_", workload});
    check_rate_case(lanes, tiles);
    if (failures > 0) return;
    if (lanes != LANE_COUNT) begin
      fail($sformatf("case rate_%s does not rotate over the lanes", workload));
      return;
    end
    $display("FIGURE datapaths %0d", DATAPATHS);

    start_block();
    program_config();
    send_beats(0, beat_count);

    // Pause at a round boundary in steady state
    round       = lanes * TILE_BEATS;
    pause_round = tiles / 3 > RATE_WARMUP + RATE_WINDOW / 2 ? tiles / 3 : RATE_WARMUP + RATE_WINDOW / 2;
    wait_beats(pause_round * round);
    credit_hold = 1'b1;
    exhausted   = 1'b0;
    repeat (PAUSE_CYCLES) begin
      @(negedge clk);
      if (credits_out == 0) exhausted = 1'b1;
    end
    credit_hold = 1'b0;
    pause_end   = cycle;
    if (!exhausted) fail("the block did not use up its credits in the pause");

    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);

    // The window after the pause opens with the first round accepted once the drain time is over
    after_round = pause_round + 1;
    while (after_round < tiles && accept_cycle[after_round * round] < pause_end + DRAIN_CYCLES) after_round++;
    if (tiles - RATE_TAIL - after_round < RATE_WINDOW / 2) begin
      fail($sformatf("case rate_%s too short for the window after the pause", workload));
      return;
    end
    note($sformatf("depth %0d, pause of %0d cycles after tile %0d, windows tiles %0d to %0d and %0d to %0d",
                   receiver_depth, PAUSE_CYCLES, pause_round, RATE_WARMUP, pause_round, after_round,
                   tiles - RATE_TAIL));
    floor = RATE_MARGIN * 4 * DATAPATHS;
    name  = $sformatf("%s_depth%0d_elements_per_cycle", workload, receiver_depth);
    check_rate({name, "_before_pause"}, element_rate(RATE_WARMUP * round, pause_round * round), floor);
    check_rate({name, "_after_pause"}, element_rate(after_round * round, (tiles - RATE_TAIL) * round), floor);
  endtask

  // ---------------------------------------------------------------------------
  // Repeated credit pauses
  // ---------------------------------------------------------------------------

  // K/V cycles lost against R between cycles first and last
  function automatic real cycles_lost(input int first, input int last);
    return real'(last - first) - real'(accepted_by[last] - accepted_by[first]) * 8.0 / DATAPATHS;
  endfunction

  // Mean page period of a lane over the headers sent in cycles first to last - 1
  function automatic real window_page_period(input int lane, input int first, input int last,
                                             output int pages);
    int opening;
    int closing;

    opening = -1;
    closing = -1;
    for (int page = 0; page < pages_done[lane] && page < MAX_PAGES; page++) begin
      if (page_cycle[lane][page] >= first && page_cycle[lane][page] < last) begin
        if (opening < 0) opening = page;
        closing = page;
      end
    end
    pages = closing - opening;
    if (opening < 0 || pages < 1) return 0.0;
    return real'(page_cycle[lane][closing] - page_cycle[lane][opening]) / real'(pages);
  endfunction

  // Rotating tiles of a rate case replayed on random heads, with a receiver of
  // 8 to 12 words. Pauses come in trains of 1 to train_most, 2,000 to about
  // 3,000 cycles apart, and each train is followed by SETTLE_CYCLES and a
  // window in which the rate is measured.
  task automatic test_rate_pauses();
    int           lanes;
    int           tiles;
    int           pauses;
    int           train_most;
    int           window;
    int           tile_cycles;
    int           next;
    int           stream_end;
    int           unexhausted;
    int           idle_before;
    int           spacing_least;
    int           spacing_most;
    int           phases [PHASE_BINS];
    int           train_first [MAX_PAUSES];
    int           train_last [MAX_PAUSES];
    int           trains;
    int           trains_failing;
    int           windows_failing;
    real          lost_most;
    real          rate_lowest;
    real          period_highest;
    real          rate_floor;
    real          period_ceiling;
    logic [127:0] map_bits;

    tile_cycles = 2048 / DATAPATHS;
    pauses      = 48;
    train_most  = 4;
    window      = 16 * tile_cycles;
    void'($value$plusargs("pauses=%d", pauses));
    void'($value$plusargs("train=%d", train_most));
    void'($value$plusargs("window=%d", window));
    if (pauses < 1 || pauses > MAX_PAUSES || train_most < 1 || window < 8 * tile_cycles) begin
      fail($sformatf("%0d pauses in trains of up to %0d and windows of %0d cycles, against 1 to %0d, 1 and %0d",
                     pauses, train_most, window, MAX_PAUSES, 8 * tile_cycles));
      return;
    end

    // Below 8 datapaths the port can take beats faster than R after a pause,
    // so a window's deficit against R is not a loss.
    if (DATAPATHS != 8) begin
      fail($sformatf("rate_pauses measures at 8 datapaths, not %0d", DATAPATHS));
      return;
    end

    load_case({"rate_", workload});
    check_rate_case(lanes, tiles);
    if (failures > 0) return;
    if (lanes != LANE_COUNT || tiles > MAX_POOL) begin
      fail($sformatf("case rate_%s is not a rotating case of at most %0d tiles a lane", workload, MAX_POOL));
      return;
    end
    map_bits = {config_mem[7], config_mem[6], config_mem[5], config_mem[4]};
    for (int head = 0; head < 64; head++) begin
      if (int'(map_bits[2 * head +: 2]) != head % LANE_COUNT) begin
        fail($sformatf("case rate_%s maps head %0d to lane %0d", workload, head, map_bits[2 * head +: 2]));
        return;
      end
    end

    // Receiver, pool pages and heads
    receiver_depth = 8 + test_below(5);
    pool_tiles     = tiles;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int page;
      page = 0;
      for (int i = 0; i < words_expected[lane]; i++) begin
        if (expect_mem[lane * MAX_WORDS + i][512]) pool_page[lane][page++] = i;
      end
      for (int tile = 0; tile < MAX_PAGES; tile++) stream_head[lane][tile] = test_below(16);
    end
    stream_tiles   = MAX_PAGES;
    cycle_limit    = MAX_CYCLES - 1;
    $display("FIGURE datapaths %0d", DATAPATHS);
    $display("FIGURE %s_receiver_depth %0d", workload, receiver_depth);

    start_block();
    program_config();
    send_beats(0, MAX_PAGES * LANE_COUNT * TILE_BEATS);
    @(negedge clk);
    idle_before = kv_idle_cycles;

    // Pause k starts 1 to 4 cycles after a word leaves, from a point in
    // phase bin k mod PHASE_BINS after a lane 0 header
    foreach (phases[i]) phases[i] = 0;
    unexhausted = 0;
    trains      = 0;
    next        = cycle + 16 * tile_cycles;
    for (int k = 0; k < pauses; ) begin
      int length;

      length = 1 + test_below(train_most);
      if (k + length > pauses) length = pauses - k;
      train_first[trains] = k;
      train_last[trains]  = k + length - 1;
      trains++;
      for (int i = 0; i < length; i++) begin
        bit exhausted;
        int header;

        wait_until(next);
        header = last_sop[0];
        while (last_sop[0] == header) @(negedge clk);
        wait_cycles(k % PHASE_BINS * tile_cycles / PHASE_BINS + test_below(tile_cycles / PHASE_BINS));
        while (eg_valid !== 1'b1) @(negedge clk);
        wait_cycles(1 + test_below(4));
        pause_start[k] = cycle;
        pause_phase[k] = (cycle - last_sop[0]) % tile_cycles;
        phases[pause_phase[k] * PHASE_BINS / tile_cycles]++;

        credit_hold = 1'b1;
        exhausted   = 1'b0;
        repeat (PAUSE_CYCLES) begin
          @(negedge clk);
          if (credits_out == 0) exhausted = 1'b1;
        end
        credit_hold = 1'b0;
        if (!exhausted) unexhausted++;
        next = pause_start[k] + PAUSE_SPACING + test_below(PAUSE_SPREAD + 1);
        k++;
      end
      next = cycle + SETTLE_CYCLES + window + test_below(tile_cycles);
    end
    wait_until(pause_start[pauses - 1] + PAUSE_CYCLES + SETTLE_CYCLES + window);
    stream_end = cycle;
    if (kv_idle_cycles != idle_before) fail($sformatf("kv_valid low in %0d cycles of the stream", kv_idle_cycles - idle_before));

    // The stream stops at the end of a round, and every page must arrive
    drive_end    = (drive_next / (LANE_COUNT * TILE_BEATS) + 1) * LANE_COUNT * TILE_BEATS;
    stream_tiles = drive_end / (LANE_COUNT * TILE_BEATS);
    while (!(drive_next >= drive_end && pages_done[0] == stream_tiles && pages_done[1] == stream_tiles
             && pages_done[2] == stream_tiles && pages_done[3] == stream_tiles)) @(negedge clk);
    wait_cycles(64);
    check_end_state(32'(drive_end), 32'(LANE_COUNT * stream_tiles), '0);
    note($sformatf("%0d pauses in %0d trains, %0d tiles a lane over %0d cycles", pauses, trains, stream_tiles,
                   stream_end));

    // Stimulus
    if (unexhausted > 0) fail($sformatf("the block kept credits through %0d of %0d pauses", unexhausted, pauses));
    spacing_least = NEVER;
    spacing_most  = 0;
    for (int t = 0; t < trains; t++) begin
      for (int k = train_first[t] + 1; k <= train_last[t]; k++) begin
        if (pause_start[k] - pause_start[k - 1] < spacing_least) spacing_least = pause_start[k] - pause_start[k - 1];
        if (pause_start[k] - pause_start[k - 1] > spacing_most) spacing_most = pause_start[k] - pause_start[k - 1];
      end
    end
    note($sformatf("pauses in a train %0d to %0d cycles apart", spacing_least, spacing_most));
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      note($sformatf("%0d pauses started %0d to %0d cycles after a lane 0 header", phases[bin],
                     bin * tile_cycles / PHASE_BINS, (bin + 1) * tile_cycles / PHASE_BINS - 1));
      if (phases[bin] == 0) fail($sformatf("no pause in phase bin %0d", bin));
    end

    // Judged per train and its window
    rate_floor      = RATE_MARGIN * 4 * DATAPATHS;
    period_ceiling  = real'(tile_cycles) + PERIOD_TOLERANCE;
    trains_failing  = 0;
    windows_failing = 0;
    lost_most       = 0.0;
    rate_lowest     = 4.0 * DATAPATHS;
    period_highest  = 0.0;
    for (int t = 0; t < trains; t++) begin
      int  first;
      int  last;
      int  opening;
      int  closing;
      real lost;
      real rate;
      real period_most;

      // Cycles lost from the train's first resume to SETTLE_CYCLES after its
      // last, per pause
      first = train_first[t];
      last  = train_last[t];
      lost  = cycles_lost(pause_start[first] + PAUSE_CYCLES, pause_start[last] + PAUSE_CYCLES + SETTLE_CYCLES)
              / real'(last - first + 1);
      for (int k = first; k <= last; k++) begin
        int resume;
        int reach;

        resume = pause_start[k] + PAUSE_CYCLES;
        reach  = k < last ? pause_start[k + 1] : resume + SETTLE_CYCLES;
        note($sformatf("pause %0d at cycle %0d, phase %0d: %.0f cycles lost in the pause, %.0f from its resume to cycle %0d",
                       k, pause_start[k], pause_phase[k], cycles_lost(pause_start[k], resume),
                       cycles_lost(resume, reach), reach));
      end
      if (lost > lost_most) lost_most = lost;
      if (lost > PAUSE_CYCLES) begin
        trains_failing++;
        if (trains_failing <= 8) begin
          fail($sformatf("pauses %0d to %0d cost %.1f cycles a pause, above %0d", first, last, lost, PAUSE_CYCLES));
        end
      end

      // Window from SETTLE_CYCLES after the train's last resume to the next pause
      opening     = pause_start[last] + PAUSE_CYCLES + SETTLE_CYCLES;
      closing     = t + 1 < trains ? pause_start[train_first[t + 1]] : stream_end;
      rate        = real'(ELEMENTS) * real'(accepted_by[closing] - accepted_by[opening]) / real'(closing - opening);
      period_most = 0.0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        int  pages;
        real period;

        period = window_page_period(lane, opening, closing, pages);
        if (pages < 4) begin
          fail($sformatf("window %0d: lane %0d sent fewer than 5 page headers", t, lane));
          period = 2.0 * tile_cycles;
        end
        if (period > period_most) period_most = period;
      end
      note($sformatf("window %0d, cycles %0d to %0d: %.3f elements per cycle, page period up to %.2f", t, opening,
                     closing, rate, period_most));
      if (rate < rate_lowest) rate_lowest = rate;
      if (period_most > period_highest) period_highest = period_most;
      if (rate < rate_floor || period_most > period_ceiling) begin
        windows_failing++;
        if (windows_failing <= 8) begin
          fail($sformatf("window %0d, cycles %0d to %0d: %.3f elements per cycle (floor %.2f), page period up to %.2f (ceiling %.2f)",
                         t, opening, closing, rate, rate_floor, period_most, period_ceiling));
        end
      end
    end

    $display("FIGURE %s_pauses %0d", workload, pauses);
    $display("FIGURE %s_trains %0d", workload, trains);
    $display("FIGURE %s_cycles_lost_per_pause_most %.1f", workload, lost_most);
    $display("FIGURE %s_trains_over_cost %0d", workload, trains_failing);
    $display("FIGURE %s_window_elements_per_cycle_lowest %.3f", workload, rate_lowest);
    $display("FIGURE %s_window_page_period_highest %.2f", workload, period_highest);
    $display("FIGURE %s_windows_failing %0d", workload, windows_failing);
    if (trains_failing > 8 || windows_failing > 8) begin
      fail($sformatf("%0d trains over their cost and %0d windows below R, of %0d", trains_failing, windows_failing,
                     trains));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0]  patterns [4];
    logic [11:0]  unmapped [12];
    logic [31:0]  value;
    logic [127:0] map_bits;
    bit           present [64];
    int           window_first;
    int           window_last;
    int           previous_open;
    int           counter_beat;
    int           stop_beat;
    int           beats_before;
    int           pages_before;
    int           request;
    int           ignored_before;
    logic [31:0]  beat_written;
    logic [31:0]  page_written;

    load_case("widths");
    credit_hold   = 1'b1;
    early_returns = 1'b1;
    start_block();

    // Reset values, before any credit is returned
    check_reset_values(0);
    credit_hold = 1'b0;
    wait_cycles(8);
    reg_expect(ADDR_CREDIT_COUNT, 32'(receiver_depth), "CREDIT_COUNT");

    // Read and write
    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000};
    foreach (patterns[p]) begin
      for (int i = 0; i < 4; i++) begin
        reg_write(ADDR_CODE_WIDTH0 + 12'(4 * i), patterns[p] ^ 32'(i));
        reg_write(ADDR_HEAD_MAP0 + 12'(4 * i), ~patterns[p] ^ 32'(i << 8));
      end
      reg_write(ADDR_BEAT_COUNT, patterns[p]);
      reg_write(ADDR_PAGE_COUNT, ~patterns[p]);
      reg_write(ADDR_ERROR_COUNT, patterns[p] ^ 32'h0F0F_0F0F);
      for (int i = 0; i < 4; i++) begin
        reg_read(ADDR_CODE_WIDTH0 + 12'(4 * i), value);
        reg_read(ADDR_HEAD_MAP0 + 12'(4 * i), value);
      end
      reg_read(ADDR_BEAT_COUNT, value);
      reg_read(ADDR_PAGE_COUNT, value);
      reg_expect(ADDR_ERROR_COUNT, patterns[p] ^ 32'h0F0F_0F0F, "ERROR_COUNT");
    end
    reg_write(ADDR_CTRL, 32'h0);
    reg_read(ADDR_CTRL, value);
    reg_write(ADDR_CTRL, 32'h1);
    reg_read(ADDR_CTRL, value);

    // Read-only registers ignore writes
    foreach (patterns[p]) begin
      reg_write(ADDR_ID, patterns[p]);
      reg_write(ADDR_STATUS, patterns[p]);
      reg_write(ADDR_CREDIT_COUNT, patterns[p]);
      reg_read(ADDR_ID, value);
      reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS");
      reg_expect(ADDR_CREDIT_COUNT, 32'(receiver_depth), "CREDIT_COUNT");
    end

    // Address bits 1:0, and addresses that are not listed
    reg_read(12'h001, value);
    reg_read(12'h002, value);
    reg_read(12'h003, value);
    reg_write(12'h013, 32'h1357_9BDF);
    reg_read(ADDR_CODE_WIDTH0, value);
    unmapped = '{12'h00C, 12'h030, 12'h03C, 12'h050, 12'h07C, 12'h080,
                 12'h100, 12'h440, 12'h800, 12'h84C, 12'hC10, 12'hFFC};
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_read(unmapped[i], value);
    reg_read(ADDR_ID, value);
    reg_read(ADDR_CTRL, value);
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_CODE_WIDTH0 + 12'(4 * i), value);
      reg_read(ADDR_HEAD_MAP0 + 12'(4 * i), value);
    end
    reg_read(ADDR_BEAT_COUNT, value);
    reg_read(ADDR_PAGE_COUNT, value);
    reg_expect(ADDR_ERROR_COUNT, 32'h0F0F_0F0F, "ERROR_COUNT");

    // A second pulse while a read is outstanding is ignored
    ignored_before   = requests_ignored;
    request          = cycle;
    reg_req          = 1'b1;
    reg_we           = 1'b0;
    reg_addr         = ADDR_ID;
    @(negedge clk);
    reg_we           = 1'b1;
    reg_addr         = ADDR_CODE_WIDTH0;
    reg_wdata        = 32'hDEAD_BEEF;
    @(negedge clk);
    reg_req          = 1'b0;
    wait_until(request + 5);
    if (requests_ignored != ignored_before + 1) fail("the pulse while a request was outstanding was not seen");
    reg_read(ADDR_CODE_WIDTH0, value);

    // Plan the traffic: the longest run of beats that open no tile, in the first half
    map_bits = {config_mem[7], config_mem[6], config_mem[5], config_mem[4]};
    if (analyse_tiles(map_bits) != int'(counts_mem[6])) fail("order errors of the case differ from counts.hex");
    window_first  = 0;
    window_last   = 0;
    previous_open = -1;
    for (int i = 0; i <= beat_count / 2; i++) begin
      if (tile_opens[i]) begin
        if (previous_open >= beat_count / 8 && i - previous_open - 1 > window_last - window_first) begin
          window_first = previous_open + 1;
          window_last  = i;
        end
        previous_open = i;
      end
    end
    if (window_last - window_first < 8) begin
      fail("case widths has no run of beats without a tile opening");
      return;
    end
    foreach (present[h]) present[h] = 1'b0;
    for (int i = window_first; i < window_last; i++) present[head_of(i)] = 1'b1;
    note($sformatf("configuration changes while beats %0d to %0d are sent", window_first, window_last - 1));

    // Wrong configuration until the first beat
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_CODE_WIDTH0 + 12'(4 * i), ~config_mem[i]);
      reg_write(ADDR_HEAD_MAP0 + 12'(4 * i), rotate_map(config_mem[4 + i], 16'hFFFF));
    end
    reg_write(ADDR_ERROR_COUNT, 32'h7);
    drive_hold_index    = 0;
    drive_release_cycle = NEVER;
    send_beats(0, beat_count);

    // Correct configuration, with the head map of the first beat written last
    for (int i = 0; i < 4; i++) begin
      if (i != int'(layer_of(0)) / 32) reg_write(ADDR_CODE_WIDTH0 + 12'(4 * i), config_mem[i]);
      if (i != int'(head_of(0)) / 16) reg_write(ADDR_HEAD_MAP0 + 12'(4 * i), config_mem[4 + i]);
    end
    reg_write(ADDR_CODE_WIDTH0 + 12'(4 * (int'(layer_of(0)) / 32)), config_mem[int'(layer_of(0)) / 32]);
    reg_write_release(ADDR_HEAD_MAP0 + 12'(4 * (int'(head_of(0)) / 16)), config_mem[4 + int'(head_of(0)) / 16]);
    drive_hold_index    = window_first;
    drive_release_cycle = NEVER;

    // Inverted code widths, and other lanes for heads that send nothing, while tiles are open
    wait_beats(window_first);
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_HEAD_MAP0 + 12'(4 * i), rotate_map(config_mem[4 + i], absent_heads(present, i)));
    end
    for (int i = 0; i < 3; i++) reg_write(ADDR_CODE_WIDTH0 + 12'(4 * i), ~config_mem[i]);
    reg_write_release(ADDR_CODE_WIDTH0 + 12'hC, ~config_mem[3]);
    drive_hold_index    = window_last;
    drive_release_cycle = NEVER;

    // Restore before the next tile opens, with its code width register last
    wait_beats(window_last);
    for (int i = 0; i < 4; i++) reg_write(ADDR_HEAD_MAP0 + 12'(4 * i), config_mem[4 + i]);
    for (int i = 0; i < 4; i++) begin
      if (i != int'(layer_of(window_last)) / 32) reg_write(ADDR_CODE_WIDTH0 + 12'(4 * i), config_mem[i]);
    end
    reg_write_release(ADDR_CODE_WIDTH0 + 12'(4 * (int'(layer_of(window_last)) / 32)),
                      config_mem[int'(layer_of(window_last)) / 32]);
    drive_hold_index = NEVER;

    // Counter writes during traffic
    counter_beat = beat_count / 2 + 8;
    stop_beat    = beat_count * 3 / 4;
    wait_beats(counter_beat);
    beats_before = beats_accepted;
    beat_written = 32'hFFFF_FF00;
    reg_write(ADDR_BEAT_COUNT, beat_written);
    repeat (3) begin
      wait_cycles(17);
      reg_read(ADDR_BEAT_COUNT, value);
    end
    pages_before = pages_total;
    page_written = 32'hFFFF_FFFE;
    reg_write(ADDR_PAGE_COUNT, page_written);
    repeat (3) begin
      wait_cycles(23);
      reg_read(ADDR_PAGE_COUNT, value);
    end
    if (drive_next >= stop_beat) fail("traffic ran past the CTRL step before it started");

    // CTRL bit 0 low stops the K/V input
    wait_beats(stop_beat);
    reg_write(ADDR_CTRL, 32'h0);
    wait_cycles(40);
    reg_read(ADDR_BEAT_COUNT, value);
    if (!kv_valid) fail("no beat offered while CTRL bit 0 was low");
    reg_write(ADDR_CTRL, 32'h1);

    wait_for_case();
    check_end_state(beat_written + 32'(beats_accepted - beats_before),
                    page_written + 32'(pages_total - pages_before), 32'h7 + counts_mem[6]);
  endtask

  // Moves the heads marked in select to the next lane
  function automatic logic [31:0] rotate_map(input logic [31:0] map, input logic [15:0] select);
    logic [31:0] result;
    result = map;
    for (int j = 0; j < 16; j++) begin
      if (select[j]) result[2 * j +: 2] = map[2 * j +: 2] + 2'd1;
    end
    return result;
  endfunction

  function automatic logic [15:0] absent_heads(input bit present [64], input int register);
    logic [15:0] select;
    for (int j = 0; j < 16; j++) select[j] = !present[16 * register + j];
    return select;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Head 0 beats for lane 0: rows of tokens 0x10 and 0x11, then a closed row of token 0x123
  task automatic build_probe_beats();
    for (int i = 0; i < 12; i++) begin
      logic [551:0] line;
      line = '0;
      for (int e = 0; e < ELEMENTS; e++) line[16 * e +: 16] = 16'h3F80;
      line[540:525] = i < 4 ? 16'h0010 : (i < 8 ? 16'h0011 : 16'h0123);
      line[543:542] = 2'(i % 4);
      line[544]     = i == 11;
      stim_mem[i]   = line;
    end
  endtask

  function automatic logic [31:0] crc32_capture(input int words);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int w = 0; w < words; w++) crc = crc32_word(crc, capture_data[w]);
    return ~crc;
  endfunction

  // One row of 1.0 in an INT8 key tile gives scales of 0x3C01 and code 127 in row 0 of every channel
  function automatic logic [511:0] probe_word(input int word);
    logic [511:0] expected;
    expected = '0;
    if (word == 0) begin
      expected[15:0]    = 16'h0123;
      expected[20:16]   = 5'd1;
      expected[151:144] = 8'd38;
    end else if (word <= 4) begin
      for (int e = 0; e < 32; e++) expected[16 * e +: 16] = 16'h3C01;
    end else if (word <= 36) begin
      for (int k = 0; k < 64; k += 16) expected[8 * k +: 8] = 8'h7F;
    end else begin
      expected[31:0] = crc32_capture(37);
    end
    return expected;
  endfunction

  task automatic check_probe_page();
    if (capture_count != 38) begin
      fail($sformatf("probe tile gave %0d words, expected 38", capture_count));
      return;
    end
    for (int w = 0; w < 38; w++) begin
      if (capture_lane[w] != 2'd0 || capture_sop[w] != (w == 0) || capture_eop[w] != (w == 37)) begin
        fail($sformatf("probe page word %0d: lane %0d sop %b eop %b", w, capture_lane[w], capture_sop[w],
                       capture_eop[w]));
      end
      if (capture_data[w] !== probe_word(w)) begin
        page_header[0] = probe_word(0);
        fail($sformatf("probe page word %0d: %s", w, w == 0 ? header_diff(capture_data[w], probe_word(0))
                                                          : data_diff(0, w, capture_data[w], probe_word(w))));
      end
    end
  endtask

  // A one-cycle reset while beats for lane 0 are in flight
  task automatic reset_during_burst(input int offset);
    int start;
    send_beats(0, 8);
    wait_beats(1);
    wait_cycles(offset);
    start            = cycle;
    rst_n            = 1'b0;
    drive_stop_cycle = start + 3;
    @(negedge clk);
    rst_n = 1'b1;

    // A request is first taken in cycle k + L + 3
    wait_until(start + 4);
    drive_run = 1'b0;
    note($sformatf("one-cycle reset with %0d beats for lane 0 accepted before it reached the logic", drive_next));
    reg_expect(ADDR_BEAT_COUNT, '0, "BEAT_COUNT after reset");
  endtask

  task automatic test_reset();
    int          start;
    logic [31:0] value;
    bit          acked;
    int          pages_before;

    // Mid-traffic reset of five cycles while a page is open, with credits returned while eg_active is low
    early_returns = 1'b1;
    gap_percent = 10;
    gap_max     = 6;
    chunk_max   = 4;
    run_start("reset_a");
    wait_beats(beat_count / 2);
    while (!(pages_total > 0 && page_in_progress())) @(negedge clk);
    pages_before     = pages_total;
    start            = cycle;
    rst_n            = 1'b0;
    drive_stop_cycle = start + 3;
    wait_until(start + 2);
    reg_access(1'b0, ADDR_ID, '0, value, acked);
    if (acked) fail("request two cycles before the reset reached the logic was acknowledged");
    rst_n = 1'b1;
    reg_access(1'b0, ADDR_HEAD_MAP0, '0, value, acked);
    if (acked) fail("request during reset was acknowledged");
    reg_access(1'b0, ADDR_CODE_WIDTH0, '0, value, acked);
    if (!acked) fail("request in the first cycle after reset got no acknowledge");
    drive_run = 1'b0;
    note($sformatf("reset after %0d pages, %0d open pages dropped", pages_before, pages_dropped));
    if (pages_before == 0) fail("no page completed before the mid-traffic reset");
    if (pages_dropped == 0) fail("the mid-traffic reset found no open page");
    wait_cycles(8);
    check_reset_values(receiver_depth);

    // One-cycle resets at several points of a burst to lane 0, each followed by a probe tile
    gap_percent    = 0;
    chunk_max      = 1;
    capture_enable = 1'b1;
    build_probe_beats();
    for (int offset = 0; offset < 12; offset++) begin
      capture_count = 0;
      reset_during_burst(offset);
      wait_cycles(8);
      if (capture_count != 0) fail($sformatf("%0d words sent after a reset that left no tile", capture_count));
      reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS");
      reg_expect(ADDR_ERROR_COUNT, '0, "ERROR_COUNT");
      reg_expect(ADDR_CREDIT_COUNT, 32'(receiver_depth), "CREDIT_COUNT");
      send_beats(8, 12);
      start = cycle;
      while (capture_count < 38 && cycle < start + 2000) @(negedge clk);
      wait_cycles(32);
      check_probe_page();
      reg_expect(ADDR_BEAT_COUNT, 32'd4, "BEAT_COUNT");
      reg_expect(ADDR_PAGE_COUNT, 32'd1, "PAGE_COUNT");
      reg_expect(ADDR_ERROR_COUNT, '0, "ERROR_COUNT");
      reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS");
    end

    // Last one-cycle reset, then reset_b from the start
    capture_count = 0;
    reset_during_burst(3);
    capture_enable = 1'b0;
    load_case("reset_b");
    program_config();
    send_beats(0, beat_count);
    wait_for_case();
    check_end_state(32'(beat_count), counts_mem[5], counts_mem[6]);
  endtask

  // ---------------------------------------------------------------------------
  // Reset rules
  // ---------------------------------------------------------------------------

  // A Verilator build inlines a task at each of its calls and unrolls a loop of
  // up to 64 constant steps. The steps of this test therefore share one call of
  // each long task, and each long loop has a bound known only at run time.

  function automatic void check(input bit condition, input string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  function automatic void expect_register(input logic [11:0] address, input logic [31:0] value,
                                          input string name);
    table_address[table_count] = address;
    table_value[table_count]   = value;
    table_name[table_count]    = name;
    table_count++;
  endfunction

  task automatic read_expected();
    for (int i = 0; i < table_count; i++) reg_expect(table_address[i], table_value[i], table_name[i]);
    table_count = 0;
  endtask

  function automatic logic [15:0] probe_token(input int round, input int lane);
    return 16'(32'h0100 + 16 * round + lane);
  endfunction

  // Elements of +-2^e give scales of 0x3C01 + (e << 7) and codes of +-127 in every channel
  function automatic int probe_exponent(input int round, input int lane);
    return (round + lane) % 6;
  endfunction

  function automatic bit probe_negative(input int round, input int lane);
    return (round / 2 + lane) % 2 == 1;
  endfunction

  function automatic logic [551:0] probe_line(input int round, input int lane, input int beat, input bit open_row);
    logic [551:0] line;
    logic [15:0]  element;

    element       = {probe_negative(round, lane), 15'(15'h3F80 + 15'(probe_exponent(round, lane) << 7))};
    line          = '0;
    line[511:0]   = {ELEMENTS{element}};
    line[517:512] = 6'(lane);
    line[540:525] = open_row ? probe_token(round, lane) + 16'h4000 : probe_token(round, lane);
    line[543:542] = 2'(beat);
    line[544]     = !open_row && beat == 3;
    return line;
  endfunction

  // A full round is a closed row on every lane, the cut lane's last. A cut
  // round is beat 0 of an open row on the three other lanes, the cut lane's
  // closed row, then beats 1 and 2 of the open rows, so that only the cut lane
  // sends a page.
  function automatic void build_probe_stimulus(input int round, input int cut, input bit open_rows);
    beat_count = open_rows ? 13 : PROBE_BEATS;
    for (int index = 0; index < beat_count; index++) begin
      int lane;

      lane = (cut + 1 + index % 3) % LANE_COUNT;
      if (!open_rows && index < PROBE_BEATS - 4) begin
        stim_mem[index] = probe_line(round, lane, index / 3, 1'b0);
      end else if (!open_rows) begin
        stim_mem[index] = probe_line(round, cut, index - (PROBE_BEATS - 4), 1'b0);
      end else if (index < 3) begin
        stim_mem[index] = probe_line(round, lane, 0, 1'b1);
      end else if (index < 7) begin
        stim_mem[index] = probe_line(round, cut, index - 3, 1'b0);
      end else begin
        stim_mem[index] = probe_line(round, (cut + 1 + (index - 7) % 3) % LANE_COUNT, 1 + (index - 7) / 3, 1'b1);
      end
    end
  endfunction

  // Bit by bit, byte 0 first and each byte from bit 0, as the reflected CRC-32 takes them
  function automatic logic [31:0] crc_word(input logic [31:0] start, input logic [511:0] data);
    logic [31:0] crc;

    crc = start;
    for (int b = 0; b < 512; b++) crc = crc[0] ^ data[b] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [511:0] probe_page_word(input int round, input int lane, input int word);
    logic [511:0] data;
    logic [15:0]  scale;
    logic [7:0]   code;

    data  = '0;
    scale = 16'h3C01 + 16'(probe_exponent(round, lane) << 7);
    code  = probe_negative(round, lane) ? 8'h81 : 8'h7F;
    if (word == 0) begin
      data[15:0]    = probe_token(round, lane);
      data[20:16]   = 5'd1;
      data[29:24]   = 6'(lane);
      data[49:48]   = 2'(lane);
      data[151:144] = 8'(PROBE_LENGTH);
    end else if (word <= 4) begin
      data = {32{scale}};
    end else begin
      data = {4{120'b0, code}};
    end
    return data;
  endfunction

  // Each probe round follows a reset, so every page has sequence number zero
  function automatic void build_probe_expect(input int round, input int cut, input bit open_rows);
    logic [31:0] crc;

    crc = '0;
    for (int index = 0; index < LANE_COUNT * PROBE_LENGTH; index++) begin
      int           lane;
      int           word;
      logic [511:0] data;

      lane = index / PROBE_LENGTH;
      word = index % PROBE_LENGTH;
      if (word == 0) crc = 32'hFFFF_FFFF;
      if (word < PROBE_LENGTH - 1) begin
        data = probe_page_word(round, lane, word);
        crc  = crc_word(crc, data);
        expect_mem[lane * MAX_WORDS + word] = {1'b0, word == 0, data};
      end else begin
        expect_mem[lane * MAX_WORDS + word] = {2'b10, 480'b0, ~crc};
      end
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) words_expected[lane] = !open_rows || lane == cut ? PROBE_LENGTH : 0;
    reset_scoreboard();
  endfunction

  function automatic void clear_expect();
    stream_tiles = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) words_expected[lane] = 0;
    reset_scoreboard();
  endfunction

  function automatic int pages_completed();
    int total;

    total = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) total += pages_done[lane];
    return total;
  endfunction

  task automatic finish_probe_round();
    int waited;

    drive_hold_index = NEVER;
    waited           = cycle;
    while (!all_words_received() && cycle < waited + 4000) @(negedge clk);
    check(all_words_received(), "probe pages not complete after 4000 cycles");
    wait_cycles(16);
    expect_register(ADDR_BEAT_COUNT, PROBE_BEATS, "BEAT_COUNT");
    expect_register(ADDR_PAGE_COUNT, LANE_COUNT, "PAGE_COUNT");
    expect_register(ADDR_ERROR_COUNT, '0, "ERROR_COUNT");
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS");
    expect_register(ADDR_CREDIT_COUNT, 32'(receiver_depth), "CREDIT_COUNT");
    read_expected();
    check(credits_out == receiver_depth, "receiver did not get its whole depth back");
  endtask

  // A reset of the given length from cycle start, with every port busy around it.
  // The register port carries the request under test in cycle start + shift, a
  // write in each cycle whose edge resets the logic, and a read of HEAD_MAP3 in
  // the cycle after edge k+L+2. The next probe round is offered from the cycle
  // after the reset reaches the logic, and the receiver restarts at next_depth.
  task automatic reset_around(input int start, input int length, input int shift, input bit write,
                              input logic [31:0] map_before, input logic [31:0] width_before,
                              input logic [31:0] width_after, input int next_round, input int next_cut,
                              input bit next_open, input int next_depth);
    int          last;
    int          junk;
    bit          first_read;
    bit          acked;
    bit          first_acked;
    logic [31:0] value;
    logic [31:0] first_value;
    bit          ack_expected;
    logic [31:0] value_expected;
    string       request_name;

    if (shift < -3 || cycle > start - 3) begin
      fail($sformatf("reset from cycle %0d with a request at offset %0d cannot start in cycle %0d",
                     start, shift, cycle));
      return;
    end
    wait_until(start - 3);
    foreach (dropped_words[lane]) dropped_words[lane] = -1;
    first_read  = shift <= length + 2;
    acked       = 1'b0;
    first_acked = 1'b0;
    value       = '0;
    first_value = '0;
    junk        = 0;
    last        = start + length + 8;
    resets_done++;
    reset_cycles_planned += length;

    while (cycle <= last) begin
      int c;

      c = cycle;

      // Acknowledges seen in this cycle
      if (reg_ack === 1'b1) begin
        if (c == start + shift + 2) begin
          acked = 1'b1;
          value = reg_rdata;
        end else if (first_read && c == start + length + 5) begin
          first_acked = 1'b1;
          first_value = reg_rdata;
        end else begin
          check(1'b0, $sformatf("reg_ack %0d cycles after the reset started, for no request", c - start));
        end
      end

      // Beats taken in the three cycles before the reset reaches the logic
      if (c >= start + 2 && c <= start + 4 && kv_taken) taken_near_reset[c - start - 2]++;

      // Reset pin, and a receiver that restarts with the block
      rst_n = !(c >= start && c < start + length);
      if (c == start) begin
        drive_stop_cycle = start + 4;
        credit_hold      = 1'b0;
        gap_percent      = 0;
      end

      // Register port
      reg_req   = 1'b0;
      reg_we    = 1'(junk_next());
      reg_addr  = 12'(junk_next());
      reg_wdata = junk_next();
      if (c == start + shift) begin
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = write ? ADDR_CODE_WIDTH3 : ADDR_HEAD_MAP3;
        reg_wdata = width_after;
      end else if (first_read && c == start + length + 3) begin
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = ADDR_HEAD_MAP3;
      end else if (c >= start + 3 && c <= start + length + 2 && !(shift <= 1 && c <= start + shift + 2)) begin
        // Writes that would stop or misroute the next round if the block took one
        reg_req = 1'b1;
        reg_we  = 1'b1;
        case (junk % 4)
          0:       begin reg_addr = ADDR_CTRL;        reg_wdata = '0;            end
          1:       begin reg_addr = ADDR_HEAD_MAP0;   reg_wdata = '0;            end
          2:       begin reg_addr = ADDR_CODE_WIDTH0; reg_wdata = '1;            end
          default: begin reg_addr = ADDR_BEAT_COUNT;  reg_wdata = 32'h5555_5555; end
        endcase
        junk++;
      end

      // Next round, offered while the logic is in reset
      if (c == start + 4) begin
        first_return = NEVER;
        if (next_depth > 0) receiver_depth = next_depth;
        if (next_round >= 0) begin
          build_probe_stimulus(next_round, next_cut, next_open);
          drive_hold_index    = next_open ? 3 : NEVER;
          drive_release_cycle = NEVER;
          send_beats(0, beat_count);
        end else begin
          drive_run = 1'b0;
        end
      end

      // Words of each lane's page seen before eg_active fell, then the new expectations
      if (c == start + 5) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          if (dropped_words[lane] >= 0) round_visible[lane] = dropped_words[lane];
          else round_visible[lane] = pages_done[lane] > 0 ? PROBE_LENGTH : 0;
        end
        if (next_round >= 0) build_probe_expect(next_round, next_cut, next_open);
        else clear_expect();
      end

      @(negedge clk);
    end
    reg_req = 1'b0;

    // Request under test and the read in the first cycle after reset
    request_name = write ? "write" : "read";
    ack_expected = shift <= 1 || shift >= length + 3;
    if (write) value_expected = shift <= 1 ? width_before : '0;
    else value_expected = shift <= 1 ? map_before : HEAD_MAP_RESET;
    check(acked == ack_expected, $sformatf("%s %0d cycles after a %0d-cycle reset started: acknowledge %0s",
                                           request_name, shift, length, acked ? "seen, expected none" : "missing"));
    if (acked && ack_expected) begin
      check(value === value_expected,
            $sformatf("%s %0d cycles after a %0d-cycle reset started returned 0x%08h, expected 0x%08h",
                      request_name, shift, length, value, value_expected));
    end
    if (first_read) begin
      check(first_acked, "read in the first cycle after reset got no acknowledge");
      if (first_acked) begin
        check(first_value === HEAD_MAP_RESET,
              $sformatf("HEAD_MAP3 read in the first cycle after reset returned 0x%08h", first_value));
      end
    end

    // First beat and first credit return after the reset
    if (next_round >= 0 && drive_next > 0) begin
      first_beats_seen++;
      check(accept_cycle[0] >= start + length + 4, "beat accepted before eg_active rose");
      if (accept_cycle[0] == start + length + 4) first_cycle_beats++;
    end
    check(first_return == start + length + 4,
          $sformatf("first credit return counted in cycle %0d, expected %0d", first_return, start + length + 4));

    // Register state after the reset
    expect_register(ADDR_CODE_WIDTH3, write && shift >= length + 3 ? width_after : '0, "CODE_WIDTH3 after reset");
    expect_register(ADDR_HEAD_MAP3, HEAD_MAP_RESET, "HEAD_MAP3 after reset");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
    expect_register(ADDR_CODE_WIDTH0, '0, "CODE_WIDTH0 after reset");
    expect_register(ADDR_HEAD_MAP0, HEAD_MAP_RESET, "HEAD_MAP0 after reset");
    expect_register(ADDR_PAGE_COUNT, '0, "PAGE_COUNT after reset");
    expect_register(ADDR_ERROR_COUNT, '0, "ERROR_COUNT after reset");
    expect_register(ADDR_CREDIT_COUNT, 32'(receiver_depth), "CREDIT_COUNT after reset");
    read_expected();

    // The beats of the next round so far, which the register model counts
    reg_read(ADDR_BEAT_COUNT, value);
    checks++;
  endtask

  // The cut lane's row is held until the register values for the reset to
  // clear are written. A point of NEVER lets the page complete and takes the
  // cycles of its words for the points that follow. The reset of point p is
  // timed from the latest word that comes at least 8 cycles before it, so that
  // it reaches the logic p cycles after the cut lane's last beat, as the words
  // came in that round. The open rows' beats start up to 13 cycles before.
  task automatic prepare_sweep(input int round, input int point, output int start,
                               output logic [31:0] map_before, output logic [31:0] width_before);
    int cut;
    int waited;
    int last_beat;
    int reference;

    cut   = round % LANE_COUNT;
    start = cycle + 3;

    // Values for the reset to clear
    map_before   = test_next();
    width_before = test_next() | 32'h1;
    reg_write(ADDR_HEAD_MAP3, map_before);
    reg_write(ADDR_CODE_WIDTH3, width_before);

    // Cut lane's row
    drive_hold_index = 7;
    waited           = cycle;
    while (drive_next < 7 && cycle < waited + 200) @(negedge clk);
    if (drive_next < 7) begin
      fail($sformatf("round %0d: %0d of 7 beats accepted", round, drive_next));
      return;
    end
    last_beat = accept_cycle[6];

    // Whole page
    if (point == NEVER) begin
      waited = cycle;
      while (pages_done[cut] == 0 && cycle < waited + 2000) @(negedge clk);
      check(pages_done[cut] > 0, $sformatf("round %0d: page not complete after 2000 cycles", round));
      for (int word = 0; word < PROBE_LENGTH; word++) word_offset[word] = word_cycle[cut][word] - last_beat;
      start = cycle + 3;
      drive_release_cycle = start + 3 - round % 14;
      return;
    end

    reference = -1;
    for (int word = 0; word < PROBE_LENGTH; word++) begin
      if (word_offset[word] <= point - 8) reference = word;
    end
    if (reference < 0) begin
      start = last_beat + point - 3;
    end else begin
      waited = cycle;
      while (expect_index[cut] <= reference && cycle < waited + 2000) @(negedge clk);
      check(expect_index[cut] > reference, $sformatf("round %0d: no word %0d after 2000 cycles", round, reference));
      start = word_cycle[cut][reference] + point - word_offset[reference] - 3;
    end
    check(cycle <= start - 3, $sformatf("round %0d: reset due in cycle %0d, too close to cycle %0d",
                                        round, start, cycle));
    drive_release_cycle = start + 3 - round % 14;
  endtask

  // Every lane busy, a page open and credits held by the block
  task automatic prepare_mid_traffic(output int start);
    int waited;
    bit ready;

    restart_block();
    gap_percent = 10;
    gap_max     = 6;
    chunk_max   = 4;
    load_case("reset_a");
    program_config();
    reg_write(ADDR_HEAD_MAP3, 32'h1B1B_1B1B);
    reg_write(ADDR_CODE_WIDTH3, 32'h8000_0001);
    send_beats(0, beat_count);
    wait_beats(beat_count / 3);
    waited = cycle;
    ready  = 1'b0;
    while (!ready && cycle < waited + 4000) begin
      @(negedge clk);
      ready = pages_completed() > 0 && page_in_progress() && drive_offering && credits_out > 0;
    end
    check(ready, "no cycle with a beat offered, a page open and credits held");
    note($sformatf("reset after %0d beats and %0d pages, with %0d credits held", drive_next, pages_completed(),
                   credits_out));
    start = cycle + 3;
  endtask

  // The page buffer full and the K/V input stopped by a credit stall. Case
  // reset_b alone fits in the block at 8 datapaths, so its first two tiles
  // on each lane are replayed on new tokens until the input stops. The stop
  // must outlast two tile periods, because a block with credits can stop
  // the input for a while as a tile buffer waits for its drain.
  task automatic prepare_stall(output int start);
    int          waited;
    int          stop_cycles;
    int          words_before;
    int          pages;
    logic [31:0] value;

    restart_block();
    load_case("reset_b");
    program_config();

    // Stream of whole rotating tiles
    pool_tiles = 2;
    void'(analyse_tiles({config_mem[7], config_mem[6], config_mem[5], config_mem[4]}));
    for (int i = 0; i < LANE_COUNT * TILE_BEATS * pool_tiles; i++) begin
      int step;

      step = i / LANE_COUNT;
      if (int'(head_of(i)) % LANE_COUNT != i % LANE_COUNT || gap_of(i) != 0 || int'(stim_mem[i][543:542]) != step % 4
          || tile_opens[i] != (step % TILE_BEATS == 0) || (tile_opens[i] && stim_mem[i][528:525] != 4'h0)) begin
        fail($sformatf("case reset_b: beat %0d breaks the rotation of whole tiles", i));
        return;
      end
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int page;

      page = 0;
      for (int i = 0; i < words_expected[lane] && page < pool_tiles; i++) begin
        if (expect_mem[lane * MAX_WORDS + i][512]) pool_page[lane][page++] = i;
      end
      for (int tile = 0; tile < MAX_PAGES; tile++) stream_head[lane][tile] = tile % 16;
    end
    stream_tiles = MAX_PAGES;

    // Credit stall
    credit_hold  = 1'b1;
    words_before = words_received;
    stop_cycles  = 2 * 2048 / DATAPATHS;
    send_beats(0, MAX_PAGES * LANE_COUNT * TILE_BEATS);
    waited = cycle;
    while (kv_blocked_run < stop_cycles && cycle < waited + 20000) @(negedge clk);
    check(kv_blocked_run >= stop_cycles, $sformatf("a credit stall did not stop the K/V input for %0d cycles",
                                                   stop_cycles));
    pages = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) pages += pages_done[lane];
    note($sformatf("credit stall: %0d beats accepted, %0d words and %0d pages sent, input stopped for %0d cycles",
                   drive_next, words_received - words_before, pages, kv_blocked_run));
    reg_read(ADDR_STATUS, value);
    check(value[5] === 1'b1, $sformatf("STATUS reads 0x%08h in a credit stall, with no held words", value));
    reg_expect(ADDR_CREDIT_COUNT, '0, "CREDIT_COUNT in a credit stall");
    start = cycle + 3;
  endtask

  // Traffic from one of three cases with register accesses, for a random time
  task automatic prepare_random(output int start);
    string       names [3];
    logic [11:0] readable [12];
    string       name;
    int          waited;
    int          run;
    logic [31:0] value;

    names       = '{"reset_a", "reset_b", "random"};
    readable    = '{ADDR_ID, ADDR_CTRL, ADDR_CODE_WIDTH0, ADDR_CODE_WIDTH0 + 12'h4, ADDR_CODE_WIDTH0 + 12'h8,
                    ADDR_CODE_WIDTH3, ADDR_HEAD_MAP0, ADDR_HEAD_MAP0 + 12'h4, ADDR_HEAD_MAP0 + 12'h8,
                    ADDR_HEAD_MAP3, ADDR_BEAT_COUNT, ADDR_PAGE_COUNT};
    restart_block();
    name        = names[test_below(3)];
    gap_percent = test_below(30);
    gap_max     = 1 + test_below(30);
    chunk_max   = 1 + test_below(16);
    load_case(name);
    program_config();
    send_beats(0, beat_count);
    run    = 20 + test_below(1500);
    waited = cycle;
    while (cycle < waited + run) begin
      case (test_below(6))
        0:       reg_read(readable[test_below(12)], value);
        1:       reg_write(ADDR_BEAT_COUNT, test_next());
        2:       reg_write(ADDR_PAGE_COUNT, test_next());
        3:       reg_write(ADDR_CTRL, {31'b0, test_below(3) != 0});
        default: wait_cycles(1 + test_below(40));
      endcase
    end
    note($sformatf("case %s for %0d cycles: %0d beats, %0d pages, CTRL 0x%08h, %0d credits held", name, run,
                   drive_next, pages_completed(), model_ctrl, credits_out));
    start = cycle + 3;
  endtask

  // Reset points of the sweep, in cycles after the cut lane's last beat: every
  // cycle from 4 before the header to the first code word, every cycle of one
  // code word's period, every cycle around the last code word and the CRC word,
  // and the middle of the gap before each other code word
  function automatic void add_point(input int point);
    if (sweep_count == MAX_SWEEP) fail("more sweep points than MAX_SWEEP");
    else sweep_point[sweep_count++] = point;
  endfunction

  function automatic void plan_sweep();
    sweep_count = 0;
    for (int point = word_offset[0] - 4; point <= word_offset[5]; point++) add_point(point);
    for (int word = 6; word < PROBE_LENGTH - 1; word++) begin
      if (word == PHASE_WORD + 1) begin
        for (int point = word_offset[PHASE_WORD]; point < word_offset[PHASE_WORD + 1]; point++) add_point(point);
      end else begin
        add_point((word_offset[word - 1] + word_offset[word]) / 2);
      end
    end
    for (int point = word_offset[PROBE_LENGTH - 2] - 1; point <= word_offset[PROBE_LENGTH - 1] + 1; point++) begin
      add_point(point);
    end
  endfunction

  task automatic test_reset_rules();
    int          covered [PROBE_LENGTH + 1];
    int          phases [64];
    int          depths [4];
    int          round;
    int          start;
    int          length;
    int          shift;
    bit          write;
    logic [31:0] map_before;
    logic [31:0] width_before;
    logic [31:0] width_after;
    int          next_round;
    bit          next_open;
    int          next_depth;
    int          dropped_before;
    int          phase;
    int          phase_count;
    string       kind;

    early_returns = 1'b1;
    foreach (covered[i]) covered[i] = 0;
    foreach (phases[i]) phases[i] = 0;
    depths      = '{8, 24, 64, 700};
    sweep_count = 0;
    round       = 0;
    start_block();

    // Probe round without a reset
    build_probe_stimulus(round, 0, 1'b0);
    build_probe_expect(round, 0, 1'b0);
    send_beats(0, beat_count);

    for (int step = 0; step < sweep_count + 5 + RANDOM_ROUNDS; step++) begin
      if (step == 0) kind = "warm-up";
      else if (step == 1) kind = "idle";
      else if (step < 3 + sweep_count) kind = "sweep";
      else if (step == 3 + sweep_count) kind = "mid-traffic";
      else if (step == 4 + sweep_count) kind = "stall";
      else kind = "random";

      // Reset and the traffic around it
      length         = 1;
      write          = 1'b0;
      map_before     = HEAD_MAP_RESET;
      width_before   = '0;
      width_after    = 32'h0000_0F00;
      next_round     = round + 1;
      next_open      = 1'b0;
      next_depth     = 0;
      dropped_before = pages_dropped;
      case (kind)
        "idle": begin
          start     = cycle + 6;
          shift     = 4;
          next_open = 1'b1;
        end
        "sweep": begin
          prepare_sweep(round, step == 2 ? NEVER : sweep_point[step - 3], start, map_before, width_before);
          if (step == 2) plan_sweep();
          shift       = (round - 1) / 2 % 10 - 3;
          write       = round % 2 == 0;
          width_after = ~width_before;
          next_open   = step < 2 + sweep_count;
        end
        "mid-traffic": begin
          prepare_mid_traffic(start);
          length       = 2 + test_below(7);
          shift        = test_below(length + 8) - 3;
          write        = test_below(2) == 1;
          map_before   = 32'h1B1B_1B1B;
          width_before = 32'h8000_0001;
        end
        "stall": begin
          prepare_stall(start);
          shift      = test_below(9) - 3;
          write      = test_below(2) == 1;
          next_round = -1;
        end
        "random": begin
          prepare_random(start);
          shift        = test_below(10) - 3;
          write        = test_below(2) == 1;
          map_before   = config_mem[7];
          width_before = config_mem[3];
          width_after  = ~config_mem[3];
          next_depth   = depths[test_below(4)];
        end
        default: ;
      endcase
      if (kind != "warm-up") begin
        if (kind != "sweep") begin
          note($sformatf("%s reset of %0d cycles from cycle %0d, request at offset %0d", kind, length, start, shift));
        end
        reset_around(start, length, shift, write, map_before, width_before, width_after, next_round,
                     next_round % LANE_COUNT, next_open, next_depth);
      end

      // Outcome
      if (kind == "sweep") begin
        covered[round_visible[round % LANE_COUNT]]++;
        phase = start + 3 - word_cycle[round % LANE_COUNT][PHASE_WORD];
        if (round_visible[round % LANE_COUNT] == PHASE_WORD + 1 && phase >= 0 && phase < 64) phases[phase]++;
      end
      if (kind == "mid-traffic") check(pages_dropped > dropped_before, "the mid-traffic reset dropped no open page");
      if (kind == "stall") begin
        // Any held word that survived would now be sent, against no expected word
        expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after a reset with held words");
        read_expected();
        wait_cycles(64);
        build_probe_stimulus(round + 1, (round + 1) % LANE_COUNT, 1'b0);
        build_probe_expect(round + 1, (round + 1) % LANE_COUNT, 1'b0);
        send_beats(0, beat_count);
      end
      if (kind != "warm-up") round++;

      // Rounds that no reset cuts are checked to the end
      if (!next_open) begin
        chunk_max = 1;
        finish_probe_round();
      end

      // The sweep must have cut the page after every word, at every cycle of one
      // code word's period, and caught beats in the cycles before the reset
      if (kind == "sweep" && !next_open) begin
        for (int words = 0; words <= PROBE_LENGTH; words++) begin
          if (covered[words] == 0) fail($sformatf("no reset of the sweep came after exactly %0d words of a page", words));
        end
        phase_count = word_offset[PHASE_WORD + 1] - word_offset[PHASE_WORD];
        if (phase_count < 1 || phase_count > 64) fail($sformatf("word %0d of the page lasts %0d cycles", PHASE_WORD, phase_count));
        for (int offset = 0; offset < phase_count && offset < 64; offset++) begin
          if (phases[offset] == 0) fail($sformatf("no reset of the sweep came %0d cycles after word %0d", offset, PHASE_WORD));
        end
        for (int i = 0; i < 3; i++) begin
          if (taken_near_reset[i] == 0) fail($sformatf("no reset of the sweep came with a beat accepted in cycle k+%0d", i + 1));
        end
      end
    end


    note($sformatf("%0d resets, %0d checks, %0d reset cycles checked, %0d words compared, %0d pages dropped",
                   resets_done, checks, reset_cycles_checked, words_received, pages_dropped));
    note($sformatf("%0d of %0d first beats after a reset accepted in the cycle after edge k+L+3",
                   first_cycle_beats, first_beats_seen));
    if (reset_cycles_checked < reset_cycles_planned) fail("fewer cycles in reset checked than were planned");
    if (checks < 10 * resets_done) fail($sformatf("%0d checks for %0d resets, fewer than planned", checks, resets_done));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("depth=%d", receiver_depth));
    void'($value$plusargs("workload=%s", workload));
    credit_state ^= 32'(seed) * 32'h2545_F491;
    test_state   ^= 32'(seed) * 32'h9E37_79B9;
    void'(credit_next());
    void'(test_next());
    if (receiver_depth < 1 || receiver_depth > MAX_CREDITS) begin
      fail($sformatf("receiver depth %0d outside 1 to %0d", receiver_depth, MAX_CREDITS));
      finish_run();
    end
    note($sformatf("test %s, seed %0d, receiver depth %0d, period %.3f ns", test_name, seed, receiver_depth,
                   period_ns));

    @(negedge clk);
    case (test_name)
      "workload":     test_workload();
      "widths":       run_case("widths");
      "short":        run_case("short");
      "order":        run_case("order");
      "burst":        test_burst();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "reset":        test_reset();
      "reset_rules":  test_reset_rules();
      "random":       test_random();
      "credits":      test_credits();
      "trickle":      test_trickle();
      "rate":         test_rate();
      "rate_pause":   test_rate_pause();
      "rate_pauses":  test_rate_pauses();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
