`timescale 1ns/1ps

module llobregat_rgm_tb;

  // SIZES AND MARGINS
  localparam int CARRIERS = 4;
  localparam int RING = 1 << 17;            // beats kept per carrier
  localparam int RECORDS = 64;              // symbol records per carrier
  localparam int PROGRAM = 256;             // source plan entries per carrier
  localparam int MAX_BUNDLES = 35;
  localparam int CASE_LM = 16384;
  localparam int CASE_WT = 2048;
  localparam int CASE_BP = 32768;

  // A symbol counts as ready at a strobe only with these margins on both
  // sides, because the port-to-partition latency is not part of the
  // specification. Strobes closer than that are not placed by the bench.
  localparam int READY_MARGIN = 200;
  localparam int FINISH_MARGIN = 16;
  localparam int BUSY_BEATS = 8;

  // Flags are compared only after this many quiet cycles, which covers two
  // crossing periods of 120 ns and the core's own path.
  localparam int QUIET = 600;

  localparam int RELEASE_LIMIT = 40;
  localparam int STOP_LIMIT = 7;            // last beat after a disabling strobe
  localparam int READY_RISE_LIMIT = 220;
  localparam int WT_READY_LIMIT = 16;
  localparam int GAP_MARGIN = 64;
  localparam int APB_FETCH_WAITS = 14;
  localparam real SYNC_LIMIT_NS = 300.0;

  localparam int HELD = 0;
  localparam int RELEASED = 1;
  localparam int DISCARDED = 2;

  localparam int LAND = 0;
  localparam int DROP = 1;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] ENABLE_ADDR = 12'h004;
  localparam logic [11:0] SYNC_ADDR = 12'h008;
  localparam int N_PRB_REG = 'h00;
  localparam int ROUND_SHIFT_REG = 'h04;
  localparam int STATUS_REG = 'h08;
  localparam int DROP_COUNT_REG = 'h0C;
  localparam int SYMBOL_COUNT_REG = 'h10;
  localparam int TABLE_OPEN_REG = 'h14;
  localparam logic [31:0] ID_VALUE = 32'h52474D01;

  function automatic logic [11:0] carrier_addr(int c, int register);
    return 12'(32'h100 + 32'h40 * c + register);
  endfunction

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real clk_half = 0.339;

  initial begin
    real period;
    period = 0.678;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // pclk runs at 10.006 ns from an odd start so that its edges drift against clk
  initial begin
    #3.217;
    forever #5.003 pclk = ~pclk;
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [3:0]  lm_valid = '0;
  wire  [3:0]  lm_ready;
  logic [63:0] lm_data [CARRIERS] = '{default: '0};
  logic [3:0]  lm_symbol_start = '0;
  logic [3:0]  lm_symbol_number [CARRIERS] = '{default: '0};
  logic [3:0]  lm_slot_parity = '0;
  logic [3:0]  lm_slot_end = '0;

  logic        wt_valid = 1'b0;
  wire         wt_ready;
  logic [63:0] wt_data = '0;
  logic        wt_header = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        bp_strobe = 1'b0;
  logic [3:0]  bp_strobe_symbol = '0;
  wire  [3:0]  bp_valid;
  wire  [255:0] bp_data;
  wire  [19:0] bp_port;
  wire  [23:0] bp_bundle;
  wire  [3:0]  bp_symbol_start;
  wire  [15:0] bp_symbol_number;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;

  llobregat_rgm dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .lm0_valid         (lm_valid[0]),
    .lm0_ready         (lm_ready[0]),
    .lm0_data          (lm_data[0]),
    .lm0_symbol_start  (lm_symbol_start[0]),
    .lm0_symbol_number (lm_symbol_number[0]),
    .lm0_slot_parity   (lm_slot_parity[0]),
    .lm0_slot_end      (lm_slot_end[0]),
    .lm1_valid         (lm_valid[1]),
    .lm1_ready         (lm_ready[1]),
    .lm1_data          (lm_data[1]),
    .lm1_symbol_start  (lm_symbol_start[1]),
    .lm1_symbol_number (lm_symbol_number[1]),
    .lm1_slot_parity   (lm_slot_parity[1]),
    .lm1_slot_end      (lm_slot_end[1]),
    .lm2_valid         (lm_valid[2]),
    .lm2_ready         (lm_ready[2]),
    .lm2_data          (lm_data[2]),
    .lm2_symbol_start  (lm_symbol_start[2]),
    .lm2_symbol_number (lm_symbol_number[2]),
    .lm2_slot_parity   (lm_slot_parity[2]),
    .lm2_slot_end      (lm_slot_end[2]),
    .lm3_valid         (lm_valid[3]),
    .lm3_ready         (lm_ready[3]),
    .lm3_data          (lm_data[3]),
    .lm3_symbol_start  (lm_symbol_start[3]),
    .lm3_symbol_number (lm_symbol_number[3]),
    .lm3_slot_parity   (lm_slot_parity[3]),
    .lm3_slot_end      (lm_slot_end[3]),
    .wt_valid          (wt_valid),
    .wt_ready          (wt_ready),
    .wt_data           (wt_data),
    .wt_header         (wt_header),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .bp_strobe         (bp_strobe),
    .bp_strobe_symbol  (bp_strobe_symbol),
    .bp_valid          (bp_valid),
    .bp_data           (bp_data),
    .bp_port           (bp_port),
    .bp_bundle         (bp_bundle),
    .bp_symbol_start   (bp_symbol_start),
    .bp_symbol_number  (bp_symbol_number),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Inputs change only at falling edges, from the values that the cycle's
  // rising-edge process left here, so no input races a sampling edge.
  logic [3:0]  next_lm_valid = '0;
  logic [63:0] next_lm_data [CARRIERS] = '{default: '0};
  logic [3:0]  next_lm_symbol_start = '0;
  logic [3:0]  next_lm_symbol_number [CARRIERS] = '{default: '0};
  logic [3:0]  next_lm_slot_parity = '0;
  logic [3:0]  next_lm_slot_end = '0;
  logic        next_bp_strobe = 1'b0;
  logic [3:0]  next_bp_strobe_symbol = '0;

  // RUN STATE
  longint cycle = 0;
  event   cycle_done;
  int     errors = 0;
  string  test_name = "";
  bit     checks_on = 1'b0;
  bit     reset_checks_on = 1'b0;
  bit     apb_reset_checks_on = 1'b0;
  bit     gap_check_on = 1'b0;
  int     error_limit = 12;                 // the ties run prints every mismatch

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
      $finish;
    end
  endfunction

  // A fault of the bench's own placement of events, not of the design.
  function automatic void bench_fault(string message);
    fail({"bench placement: ", message});
  endfunction

  // RANDOM NUMBERS
  longint unsigned rng = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned rand64();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return rng * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int urand(int n);
    longint unsigned value;
    value = rand64() >> 11;
    return int'(value % longint'(n));
  endfunction

  function automatic logic [15:0] random_element();
    int pick;
    logic [15:0] value;
    pick = urand(32);
    value = 16'(rand64());
    if (pick == 0)
      return 16'h8000;
    if (pick == 1)
      return 16'h7FFF;
    if (pick < 9)
      return value;
    return 16'($signed(value) >>> urand(12));
  endfunction

  function automatic logic [63:0] random_beat();
    logic [63:0] beat;
    for (int lane = 0; lane < 4; lane++)
      beat[16*lane +: 16] = random_element();
    return beat;
  endfunction

  function automatic logic [127:0] random_entry();
    logic [127:0] entry;
    entry = {rand64(), rand64()};
    for (int k = 0; k < 4; k++) begin
      case (urand(12))
        0: entry[20*k +: 10] = 10'h200;
        1: entry[20*k +: 10] = 10'h1FF;
        2: entry[20*k + 10 +: 10] = 10'h200;
        3: entry[20*k + 10 +: 10] = 10'h1FF;
        default: ;
      endcase
    end
    if (urand(16) == 0)
      entry[99:96] = 4'b0000;
    return entry;
  endfunction

  // SYMBOL GEOMETRY
  function automatic int bundle_count(int n_prb);
    return (n_prb + 7) / 8;
  endfunction

  function automatic int bundle_pairs(int n_prb, int bundle);
    if (bundle < bundle_count(n_prb) - 1 || n_prb % 8 == 0)
      return 48;
    return 6 * (n_prb % 8);
  endfunction

  // MIXING AND ROUNDING
  // Release 1.1: round half to even. Bit shift of the sum is the lowest bit
  // of the kept value, and it adds itself to half less one.
  function automatic logic [15:0] round_saturate(longint acc, int shift);
    longint value;
    if (shift == 0)
      value = acc;
    else
      value = (acc + (64'sd1 <<< (shift - 1)) - 64'sd1 + ((acc >>> shift) & 64'sd1)) >>> shift;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  // WEIGHT MODEL
  logic [127:0] table_mem [CARRIERS][2][256];
  bit           table_known [CARRIERS][2][256];
  bit           loader_header = 1'b0;
  int           loader_carrier = 0;
  int           loader_parity = 0;
  int           loader_addr = 0;
  bit           loader_half = 1'b0;
  logic [63:0]  loader_low = '0;
  int           wt_expect = LAND;           // outcome of the entry that the beat on wt completes
  int           wt_gate = -1;               // carrier whose held symbol start this beat lets go
  int           wt_beats_taken = 0;

  // SYMBOL RECORDS
  typedef struct {
    int     number;
    bit     parity;
    bit     slot_end;
    int     n_prb;
    int     shift;
    int     base;
    int     count;
    int     total;
    bit     closed;
    int     state;
    longint release_cycle;
    longint first_cycle;
    longint last_cycle;
    int     sent;
    bit     finished;
  } symbol_t;

  logic [63:0] beat_ring [CARRIERS][RING];
  int          ring_next [CARRIERS] = '{default: 0};
  symbol_t     sym [CARRIERS][RECORDS];
  longint      bundle_done [CARRIERS][RECORDS][MAX_BUNDLES];
  int          records [CARRIERS] = '{default: 0};
  int          in_sym [CARRIERS] = '{default: -1};
  bit          in_step [CARRIERS] = '{default: 1'b0};
  bit          long_run [CARRIERS] = '{default: 1'b0};
  bit          enabled [CARRIERS] = '{default: 1'b0};
  longint      disabled_since [CARRIERS] = '{default: 0};
  int          last_strobe [CARRIERS] = '{default: -1};
  longint      last_start_cycle [CARRIERS] = '{default: -1000};

  // output side
  bit          out_active [CARRIERS] = '{default: 1'b0};
  int          out_sym [CARRIERS] = '{default: -1};
  int          out_bundle [CARRIERS] = '{default: 0};
  int          out_pair [CARRIERS] = '{default: 0};
  int          out_port [CARRIERS] = '{default: 0};
  longint      out_last_beat [CARRIERS] = '{default: -1000};
  longint      out_finished_cycle [CARRIERS] = '{default: -1000};
  longint      out_stop [CARRIERS] = '{default: -1};
  longint      out_stopped [CARRIERS] = '{default: -1000000};
  longint      out_last_seen [CARRIERS] = '{default: 0};
  int          l_release = -1;
  int          beats_checked = 0;
  int          status_checks = 0;
  int          released_total [CARRIERS] = '{default: 0};

  // status as the core should hold it
  bit          st_framing [CARRIERS] = '{default: 1'b0};
  bit          st_late [CARRIERS] = '{default: 1'b0};
  bit          st_dropped [CARRIERS] = '{default: 1'b0};
  int          st_drops [CARRIERS] = '{default: 0};
  int          st_symbols [CARRIERS] = '{default: 0};
  longint      status_event = 0;
  bit          tbl_use [CARRIERS][2];
  int          tbl_pending [CARRIERS][2];
  bit          tbl_maybe [CARRIERS][2];
  longint      tbl_change [CARRIERS] = '{default: 0};

  // configuration on both sides of the crossing
  int          apb_n_prb [CARRIERS] = '{default: 273};
  int          apb_shift [CARRIERS] = '{default: 9};
  logic [3:0]  apb_enable = '0;
  int          core_n_prb [CARRIERS] = '{default: 273};
  int          core_shift [CARRIERS] = '{default: 9};
  logic [3:0]  core_enable = '0;
  int          apb_writes = 0;

  // resets
  bit          core_in_reset = 1'b1;
  int          reset_edges = 0;                  // rising edges seen inside the core reset
  longint      reset_end_cycle = 0;
  bit          landed [CARRIERS] = '{default: 1'b0};
  bit          landed_reported [CARRIERS] = '{default: 1'b0};
  longint      landed_cycle = 0;
  bit          all_landed = 1'b0;
  realtime     apb_fetch_until = 0;

  // strobe scheduler
  bit          auto_strobe = 1'b0;
  bit          hold_strobe = 1'b0;
  int          next_strobe = 0;
  int          strobe_min_period = 0;
  int          strobe_extra = 0;
  longint      strobe_ok_since = -1;
  logic [15:0] strobe_skip [CARRIERS] = '{default: '0};
  bit          manual_strobe = 1'b0;
  int          manual_number = 0;
  longint      last_strobe_cycle = -1000000;
  int          last_strobe_number = 0;
  int          strobes_taken = 0;
  bit          start_block = 1'b0;
  longint      start_block_until = 0;

  // layer-mapper sources
  typedef struct {
    int number;
    bit parity;
    bit slot_end;
    int beats;
    int delay;
    bit gated;
    int pause_at;
    int pause_len;
  } plan_t;

  plan_t    plan [CARRIERS][PROGRAM];
  int          plan_head [CARRIERS] = '{default: 0};
  int          plan_tail [CARRIERS] = '{default: 0};
  int          plan_beat [CARRIERS] = '{default: 0};
  bit          plan_delayed [CARRIERS] = '{default: 1'b0};
  int          src_wait [CARRIERS] = '{default: 0};
  int          gap_pct [CARRIERS] = '{default: 0};
  bit          gate_open [CARRIERS] = '{default: 1'b0};
  longint      gate_cycle [CARRIERS] = '{default: -1};
  logic [3:0]  hold_start = '0;
  bit          src_start [CARRIERS] = '{default: 1'b0};
  bit          src_gated [CARRIERS] = '{default: 1'b0};

  // case playback
  logic [71:0] case_lm [CARRIERS][CASE_LM];
  logic [79:0] case_bp [CARRIERS][CASE_BP];
  logic [71:0] load_lm [CASE_LM];
  logic [64:0] load_wt [CASE_WT];
  logic [79:0] load_bp [CASE_BP];
  logic [31:0] load_cfg [6];
  bit          case_mode [CARRIERS] = '{default: 1'b0};
  string       case_dir = "tests/cases/";     // +cases=DIR reads them from elsewhere
  string       case_name [CARRIERS];
  int          case_next [CARRIERS] = '{default: 0};
  int          case_lm_count [CARRIERS] = '{default: 0};
  int          case_bp_count [CARRIERS] = '{default: 0};
  int          case_bp_next [CARRIERS] = '{default: 0};

  // ties run: crafted layer data, the sums it aims at and the beats seen
  localparam int TIES_N_PRB = 2;
  localparam int TIES_PAIRS = 6 * TIES_N_PRB;
  localparam int TIES_BEATS = 16 * TIES_PAIRS;
  localparam int TIES_SLOTS = 4 * TIES_PAIRS;     // a pair's layer groups 0 to 3
  localparam int TIES_MAX = 4 * TIES_SLOTS;
  localparam int TIE_EVEN = 0;                    // at a tie, kept value even
  localparam int TIE_ODD = 1;                     // at a tie, kept value odd
  localparam int TIE_NEAR = 2;                    // one away from a tie
  localparam int TIE_EDGE = 3;                    // a tie at a saturation edge
  localparam int TIE_PLAIN = 4;                   // round shift 0
  bit           ties_mode [CARRIERS] = '{default: 1'b0};
  logic [63:0]  ties_lm [CARRIERS][TIES_BEATS];
  logic [127:0] ties_entry [32];
  longint       tie_acc [CARRIERS][TIES_MAX];
  int           tie_kind [CARRIERS][TIES_MAX];
  int           tie_beat [CARRIERS][TIES_MAX];
  int           tie_element [CARRIERS][TIES_MAX];
  int           tie_count [CARRIERS] = '{default: 0};
  int           tie_shift [CARRIERS] = '{default: 0};
  logic [63:0]  ties_seen [CARRIERS][32 * TIES_PAIRS];
  int           ties_seen_count [CARRIERS] = '{default: 0};
  int           ties_checked = 0;
  int           ties_at_tie = 0;
  int           ties_unlike_1_0 = 0;
  int           ties_wrong = 0;
  int           ties_shifts_done = 0;

  // RECORD LOOKUP
  function automatic int complete_bundles(int c, int r);
    int n;
    if (sym[c][r].count >= sym[c][r].total)
      return bundle_count(sym[c][r].n_prb);
    n = sym[c][r].count / 768;
    if (n > bundle_count(sym[c][r].n_prb) - 1)
      n = bundle_count(sym[c][r].n_prb) - 1;
    return n;
  endfunction

  // beats that a symbol sends: all of them, or the complete bundles once it is cut
  function automatic int output_beats(int c, int r);
    int total;
    int last;
    total = 0;
    last = sym[c][r].closed ? complete_bundles(c, r) : bundle_count(sym[c][r].n_prb);
    for (int b = 0; b < last; b++)
      total += 32 * bundle_pairs(sym[c][r].n_prb, b);
    return total;
  endfunction

  function automatic int beats_to_come(int c);
    if (!out_active[c])
      return 0;
    return output_beats(c, out_sym[c]) - sym[c][out_sym[c]].sent;
  endfunction

  function automatic int find_held(int c, int number);
    for (int i = records[c] - RECORDS; i < records[c]; i++) begin
      if (i >= 0 && sym[c][i % RECORDS].state == HELD && sym[c][i % RECORDS].number == number)
        return i % RECORDS;
    end
    return -1;
  endfunction

  function automatic int new_record(int c);
    int r;
    r = records[c] % RECORDS;
    if (records[c] >= RECORDS && (sym[c][r].state == HELD || (sym[c][r].state == RELEASED && !sym[c][r].finished)))
      $fatal(1, "bench: symbol records of carrier %0d overflow", c);
    records[c]++;
    return r;
  endfunction

  function automatic void note_table(int c);
    tbl_change[c] = cycle;
  endfunction

  // CORE RESET
  function automatic void flush_core();
    for (int c = 0; c < CARRIERS; c++) begin
      for (int r = 0; r < RECORDS; r++) begin
        if (sym[c][r].state == HELD)
          sym[c][r].state = DISCARDED;
        if (sym[c][r].state == RELEASED && !sym[c][r].finished) begin
          sym[c][r].finished = 1'b1;
          sym[c][r].last_cycle = out_last_beat[c];
        end
      end
      out_active[c] = 1'b0;
      out_stop[c] = -1;
      in_sym[c] = -1;
      in_step[c] = 1'b0;
      long_run[c] = 1'b0;
      enabled[c] = 1'b0;
      last_strobe[c] = -1;
      st_framing[c] = 1'b0;
      st_late[c] = 1'b0;
      st_dropped[c] = 1'b0;
      st_drops[c] = 0;
      st_symbols[c] = 0;
      for (int t = 0; t < 2; t++) begin
        tbl_use[c][t] = 1'b0;
        tbl_pending[c][t] = 0;
        tbl_maybe[c][t] = 1'b0;
      end
      note_table(c);
      landed[c] = 1'b0;
      landed_reported[c] = 1'b0;
    end
    loader_header = 1'b0;
    loader_half = 1'b0;
    all_landed = 1'b0;
    status_event = cycle;
  endfunction

  // OUTPUT FINISH
  function automatic void try_finish(int c);
    int r;
    if (!out_active[c])
      return;
    r = out_sym[c];
    if (!sym[c][r].closed || out_bundle[c] < complete_bundles(c, r))
      return;
    sym[c][r].finished = 1'b1;
    sym[c][r].last_cycle = out_last_beat[c];
    out_finished_cycle[c] = out_last_beat[c];
    out_active[c] = 1'b0;
    if (sym[c][r].slot_end) begin
      tbl_use[c][sym[c][r].parity] = 1'b0;
      tbl_maybe[c][sym[c][r].parity] = 1'b0;
      note_table(c);
    end
  endfunction

  function automatic void close_symbol(int c, int r);
    sym[c][r].closed = 1'b1;
    if (out_active[c] && out_sym[c] == r)
      try_finish(c);
  endfunction

  // LAYER-MAPPER BEAT TAKEN
  function automatic void store_beat(int c, int r);
    int earlier;
    int later;
    earlier = complete_bundles(c, r);
    if (sym[c][r].state != DISCARDED)
      beat_ring[c][(sym[c][r].base + sym[c][r].count) % RING] = lm_data[c];
    sym[c][r].count++;
    later = complete_bundles(c, r);
    for (int b = earlier; b < later; b++)
      bundle_done[c][r][b] = cycle;
    if (sym[c][r].count == sym[c][r].total)
      close_symbol(c, r);
  endfunction

  function automatic void lm_take(int c);
    int r;
    int diff;
    if (lm_symbol_start[c]) begin
      last_start_cycle[c] = cycle;
      if (gate_cycle[c] >= 0) begin
        $display("carrier %0d: symbol %0d taken %0d cycles after the last weight entry", c, lm_symbol_number[c], cycle - gate_cycle[c]);
        gate_cycle[c] = -1;
      end
    end
    if (!enabled[c])
      return;
    if (lm_symbol_start[c]) begin
      if (in_step[c] && in_sym[c] >= 0 && !sym[c][in_sym[c]].closed) begin
        st_framing[c] = 1'b1;
        status_event = cycle;
        close_symbol(c, in_sym[c]);
      end
      r = new_record(c);
      sym[c][r].number = int'(lm_symbol_number[c]);
      sym[c][r].parity = lm_slot_parity[c];
      sym[c][r].slot_end = lm_slot_end[c];
      sym[c][r].n_prb = core_n_prb[c];
      sym[c][r].shift = core_shift[c];
      sym[c][r].count = 0;
      sym[c][r].total = 96 * core_n_prb[c];
      sym[c][r].closed = 1'b0;
      sym[c][r].sent = 0;
      sym[c][r].finished = 1'b0;
      sym[c][r].release_cycle = -1;
      sym[c][r].first_cycle = -1;
      sym[c][r].last_cycle = -1;
      diff = (sym[c][r].number - last_strobe[c]) & 15;
      if (diff >= 1 && diff <= 8) begin
        sym[c][r].state = HELD;
        sym[c][r].base = ring_next[c];
        ring_next[c] += sym[c][r].total;
        tbl_pending[c][sym[c][r].parity]++;
      end
      else begin
        sym[c][r].state = DISCARDED;
        tbl_maybe[c][sym[c][r].parity] = 1'b1;
      end
      note_table(c);
      in_sym[c] = r;
      in_step[c] = 1'b1;
      long_run[c] = 1'b0;
      store_beat(c, r);
    end
    else if (in_step[c] && in_sym[c] >= 0 && !sym[c][in_sym[c]].closed) begin
      store_beat(c, in_sym[c]);
    end
    else if (in_step[c] && !long_run[c]) begin
      st_framing[c] = 1'b1;
      status_event = cycle;
      long_run[c] = 1'b1;
    end
  endfunction

  // WEIGHT BEAT TAKEN
  function automatic bit land_allowed(int c, int t);
    return !tbl_use[c][t] && tbl_pending[c][t] == 0 && !tbl_maybe[c][t];
  endfunction

  function automatic bit drop_certain(int c, int t);
    if (!out_active[c])
      return 1'b0;
    if (sym[c][out_sym[c]].parity != t || sym[c][out_sym[c]].sent == 0)
      return 1'b0;
    return beats_to_come(c) >= 33;
  endfunction

  function automatic void wt_take();
    logic [127:0] entry;
    int c;
    int t;
    wt_beats_taken++;
    if (wt_header) begin
      loader_header = 1'b1;
      loader_carrier = int'(wt_data[1:0]);
      loader_parity = int'(wt_data[2]);
      loader_addr = int'(wt_data[15:8]);
      loader_half = 1'b0;
    end
    else if (loader_header) begin
      if (!loader_half) begin
        loader_low = wt_data;
        loader_half = 1'b1;
      end
      else begin
        entry = {wt_data, loader_low};
        loader_half = 1'b0;
        c = loader_carrier;
        t = loader_parity;
        if (wt_expect == DROP) begin
          if (!drop_certain(c, t))
            bench_fault($sformatf("entry %0d of carrier %0d table %0d is not surely dropped", loader_addr, c, t));
          if (st_drops[c] < 65535)
            st_drops[c]++;
          st_dropped[c] = 1'b1;
          status_event = cycle;
        end
        else begin
          if (!land_allowed(c, t))
            bench_fault($sformatf("entry %0d of carrier %0d table %0d written outside the window", loader_addr, c, t));
          table_mem[c][t][loader_addr] = entry;
          table_known[c][t][loader_addr] = 1'b1;
        end
        loader_addr = (loader_addr + 1) % 256;
      end
    end
    if (wt_gate >= 0) begin
      gate_open[wt_gate] = 1'b1;
      gate_cycle[wt_gate] = cycle;
    end
  endfunction

  // STROBE TAKEN
  function automatic int release_class(int c, int number);
    int h;
    int previous;
    h = find_held(c, number);
    if (h < 0)
      return 0;
    if (out_active[c]) begin
      previous = out_sym[c];
      if (!sym[c][previous].closed)
        return 0;
      if (beats_to_come(c) >= BUSY_BEATS)
        return 0;
      return 2;
    end
    if (cycle - out_finished_cycle[c] < FINISH_MARGIN)
      return 2;
    if (complete_bundles(c, h) == 0)
      return 0;
    if (cycle - bundle_done[c][h][0] < READY_MARGIN)
      return 2;
    return 1;
  endfunction

  function automatic void disable_carrier(int c);
    for (int r = 0; r < RECORDS; r++) begin
      if (sym[c][r].state == HELD)
        sym[c][r].state = DISCARDED;
    end
    if (out_active[c])
      out_stop[c] = cycle;
    in_sym[c] = -1;
    in_step[c] = 1'b0;
    long_run[c] = 1'b0;
    for (int t = 0; t < 2; t++) begin
      tbl_use[c][t] = 1'b0;
      tbl_pending[c][t] = 0;
      tbl_maybe[c][t] = 1'b0;
    end
    note_table(c);
    disabled_since[c] = cycle;
  endfunction

  function automatic void strobe_take(int number);
    int h;
    int kind;
    int diff;
    status_event = cycle;
    last_strobe_cycle = cycle;
    last_strobe_number = number;
    strobes_taken++;
    for (int c = 0; c < CARRIERS; c++) begin
      if (!core_enable[c]) begin
        if (enabled[c])
          disable_carrier(c);
        enabled[c] = 1'b0;
        continue;
      end
      if (!enabled[c]) begin
        enabled[c] = 1'b1;
        in_step[c] = 1'b0;
        in_sym[c] = -1;
        long_run[c] = 1'b0;
        last_strobe[c] = number;
        continue;
      end
      kind = release_class(c, number);
      h = find_held(c, number);
      if (kind == 2)
        bench_fault($sformatf("strobe %0d too close to call for carrier %0d", number, c));
      if (kind == 1) begin
        sym[c][h].state = RELEASED;
        sym[c][h].release_cycle = cycle;
        out_active[c] = 1'b1;
        out_sym[c] = h;
        out_bundle[c] = 0;
        out_pair[c] = 0;
        out_port[c] = 0;
        out_stop[c] = -1;
        st_symbols[c]++;
        released_total[c]++;
      end
      else
        st_late[c] = 1'b1;
      for (int r = 0; r < RECORDS; r++) begin
        diff = (number - sym[c][r].number) & 15;
        if (sym[c][r].state == HELD && diff <= 7) begin
          sym[c][r].state = DISCARDED;
          tbl_pending[c][sym[c][r].parity]--;
          if (complete_bundles(c, r) > 0)
            tbl_maybe[c][sym[c][r].parity] = 1'b1;
          note_table(c);
        end
      end
      last_strobe[c] = number;
    end
  endfunction

  // EXPECTED BEAT
  function automatic logic [63:0] expected_data(int c, int r, int b, int q, int p);
    logic [127:0] entry;
    logic [63:0]  result;
    logic [63:0]  element;
    int           pairs;
    int           first;
    int           address;
    int           layer;
    longint       acc_i;
    longint       acc_q;
    longint       x_i;
    longint       x_q;
    longint       w_i;
    longint       w_q;
    pairs = bundle_pairs(sym[c][r].n_prb, b);
    first = sym[c][r].base + 768 * b;
    address = 32 * (b / 6) + p;
    if (!table_known[c][sym[c][r].parity][address])
      bench_fault($sformatf("carrier %0d table %0d entry %0d used before it was written", c, sym[c][r].parity, address));
    entry = table_mem[c][sym[c][r].parity][address];
    for (int half = 0; half < 2; half++) begin
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < 4; k++) begin
        if (entry[96 + k]) begin
          layer = int'(entry[80 + 4*k +: 4]);
          element = beat_ring[c][(first + layer * pairs + q) % RING];
          x_i = longint'($signed(element[32*half +: 16]));
          x_q = longint'($signed(element[32*half + 16 +: 16]));
          w_i = longint'($signed(entry[20*k +: 10]));
          w_q = longint'($signed(entry[20*k + 10 +: 10]));
          acc_i += x_i * w_i - x_q * w_q;
          acc_q += x_i * w_q + x_q * w_i;
        end
      end
      result[32*half +: 16] = round_saturate(acc_i, sym[c][r].shift);
      result[32*half + 16 +: 16] = round_saturate(acc_q, sym[c][r].shift);
    end
    return result;
  endfunction

  // BEAM-PORT MONITOR
  function automatic void bp_check(int c);
    int r;
    int b;
    int q;
    int p;
    logic [63:0] data;
    logic [79:0] seen;
    logic [79:0] wanted;
    if (!checks_on)
      return;
    if (out_active[c] && out_stop[c] >= 0 && cycle > out_stop[c] + STOP_LIMIT) begin
      $display("carrier %0d: disabled at the strobe of cycle %0d, last beat %0d cycles after it", c, out_stop[c], out_last_beat[c] - out_stop[c]);
      out_stopped[c] = out_stop[c];
      sym[c][out_sym[c]].finished = 1'b1;
      sym[c][out_sym[c]].last_cycle = out_last_beat[c];
      out_finished_cycle[c] = out_last_beat[c];
      out_active[c] = 1'b0;
    end
    if (bp_valid[c] !== 1'b1) begin
      if (bp_valid[c] !== 1'b0 && !core_in_reset)
        fail($sformatf("bp_valid[%0d] is unknown", c));
      if (!out_active[c] || out_stop[c] >= 0)
        return;
      r = out_sym[c];
      if (sym[c][r].sent == 0) begin
        if (cycle - sym[c][r].release_cycle > (l_release >= 0 ? l_release : RELEASE_LIMIT)) begin
          fail($sformatf("carrier %0d: first beat of symbol %0d missing %0d cycles after its strobe", c, sym[c][r].number, cycle - sym[c][r].release_cycle));
          out_active[c] = 1'b0;
          sym[c][r].finished = 1'b1;
        end
        return;
      end
      if (out_bundle[c] < complete_bundles(c, r) && cycle - out_last_seen[c] > 20000) begin
        fail($sformatf("carrier %0d: output of symbol %0d stalled in bundle %0d", c, sym[c][r].number, out_bundle[c]));
        out_active[c] = 1'b0;
        sym[c][r].finished = 1'b1;
        return;
      end
      if (gap_check_on && out_bundle[c] < complete_bundles(c, r) && cycle - bundle_done[c][r][out_bundle[c]] >= GAP_MARGIN)
        fail($sformatf("carrier %0d: gap in symbol %0d at bundle %0d pair %0d port %0d although the bundle is complete", c, sym[c][r].number, out_bundle[c], out_pair[c], out_port[c]));
      return;
    end
    if (core_in_reset)
      return;
    if (!out_active[c] && cycle - out_stopped[c] <= RELEASE_LIMIT) begin
      fail($sformatf("carrier %0d: beat %0d cycles after the strobe that disabled it, more than %0d", c, cycle - out_stopped[c], STOP_LIMIT));
      return;
    end
    if (!out_active[c]) begin
      fail($sformatf("carrier %0d: beat that no released symbol explains (bundle %0d port %0d number %0d)", c, bp_bundle[6*c +: 6], bp_port[5*c +: 5], bp_symbol_number[4*c +: 4]));
      return;
    end
    r = out_sym[c];
    out_last_seen[c] = cycle;
    if (sym[c][r].sent == 0) begin
      if (l_release < 0) begin
        l_release = int'(cycle - sym[c][r].release_cycle);
        if (l_release > RELEASE_LIMIT)
          fail($sformatf("L_release is %0d cycles, more than %0d", l_release, RELEASE_LIMIT));
      end
      else if (cycle - sym[c][r].release_cycle != l_release)
        fail($sformatf("carrier %0d: symbol %0d leaves %0d cycles after its strobe, not %0d", c, sym[c][r].number, cycle - sym[c][r].release_cycle, l_release));
      sym[c][r].first_cycle = cycle;
      tbl_pending[c][sym[c][r].parity]--;
      tbl_use[c][sym[c][r].parity] = 1'b1;
      tbl_use[c][!sym[c][r].parity] = 1'b0;
      tbl_maybe[c][!sym[c][r].parity] = 1'b0;
      note_table(c);
    end
    b = out_bundle[c];
    q = out_pair[c];
    p = out_port[c];
    if (b >= complete_bundles(c, r))
      fail($sformatf("carrier %0d: beat of bundle %0d of symbol %0d before that bundle was taken in", c, b, sym[c][r].number));
    data = expected_data(c, r, b, q, p);
    wanted = {(b == 0 && q == 0 && p == 0) ? 1'b1 : 1'b0, 4'(sym[c][r].number), 6'(b), 5'(p), data};
    seen = {bp_symbol_start[c], bp_symbol_number[4*c +: 4], bp_bundle[6*c +: 6], bp_port[5*c +: 5], bp_data[64*c +: 64]};
    if (seen !== wanted)
      fail($sformatf("carrier %0d symbol %0d bundle %0d pair %0d port %0d: saw start %0b number %0d bundle %0d port %0d data %016h, expected start %0b number %0d bundle %0d port %0d data %016h",
                     c, sym[c][r].number, b, q, p, seen[79], seen[78:75], seen[74:69], seen[68:64], seen[63:0],
                     wanted[79], wanted[78:75], wanted[74:69], wanted[68:64], wanted[63:0]));
    if (case_mode[c]) begin
      if (case_bp_next[c] >= case_bp_count[c])
        fail($sformatf("carrier %0d: case %s has no more beats", c, case_name[c]));
      else begin
        if (seen !== case_bp[c][case_bp_next[c]])
          fail($sformatf("carrier %0d: case %s beat %0d is %020h, expected %020h (bench model %020h)", c, case_name[c], case_bp_next[c], seen, case_bp[c][case_bp_next[c]], wanted));
        else if (wanted !== case_bp[c][case_bp_next[c]])
          fail($sformatf("carrier %0d: case %s beat %0d: the bench model gives %020h", c, case_name[c], case_bp_next[c], wanted));
        case_bp_next[c]++;
      end
    end
    sym[c][r].sent++;
    beats_checked++;
    out_last_beat[c] = cycle;
    out_port[c]++;
    if (out_port[c] == 32) begin
      out_port[c] = 0;
      out_pair[c]++;
      if (out_pair[c] == bundle_pairs(sym[c][r].n_prb, b)) begin
        out_pair[c] = 0;
        out_bundle[c]++;
      end
    end
    try_finish(c);
  endfunction

  // PORT CHECKS
  function automatic void port_checks();
    // the ports close at the first edge after the assertion
    if (core_in_reset) begin
      if (reset_checks_on && reset_edges >= 2) begin
        if (lm_ready !== 4'b0000)
          fail($sformatf("lm_ready is %b while the core is in reset", lm_ready));
        if (wt_ready !== 1'b0)
          fail("wt_ready is high while the core is in reset");
        if (bp_valid !== 4'b0000)
          fail($sformatf("bp_valid is %b while the core is in reset", bp_valid));
      end
      return;
    end
    if (!checks_on)
      return;
    if (scan_out !== '0)
      fail($sformatf("scan_out is %h in functional mode", scan_out));
    if ($isunknown(lm_ready) || $isunknown(wt_ready))
      fail("a ready output is unknown");
    if (cycle == reset_end_cycle && lm_ready !== 4'b0000)
      fail($sformatf("lm_ready is %b in the first cycle after the core reset", lm_ready));
    for (int c = 0; c < CARRIERS; c++) begin
      if (!landed[c] && lm_ready[c] === 1'b1) begin
        landed[c] = 1'b1;
        if (!all_landed && landed[0] && landed[1] && landed[2] && landed[3]) begin
          all_landed = 1'b1;
          landed_cycle = cycle;
        end
      end
      if (!landed[c] && !landed_reported[c] && cycle - reset_end_cycle > READY_RISE_LIMIT) begin
        fail($sformatf("lm%0d_ready still low %0d cycles after the core reset", c, READY_RISE_LIMIT));
        landed_reported[c] = 1'b1;
      end
      if (landed[c] && !enabled[c] && cycle - disabled_since[c] >= 64 && lm_ready[c] !== 1'b1)
        fail($sformatf("lm%0d_ready is low while the carrier is disabled", c));
    end
    if (cycle - reset_end_cycle >= WT_READY_LIMIT && wt_ready !== 1'b1)
      fail($sformatf("wt_ready is low %0d cycles after the core reset", cycle - reset_end_cycle));
  endfunction

  // LAYER-MAPPER SOURCES
  function automatic void add_symbol(int c, int number, bit parity, bit slot_end, int beats,
                                     int delay = 0, bit gated = 1'b0, int pause_at = -1, int pause_len = 0);
    plan_t entry;
    entry.number = number & 15;
    entry.parity = parity;
    entry.slot_end = slot_end;
    entry.beats = beats;
    entry.delay = delay;
    entry.gated = gated;
    entry.pause_at = pause_at;
    entry.pause_len = pause_len;
    if (plan_tail[c] - plan_head[c] >= PROGRAM)
      $fatal(1, "bench: source plan of carrier %0d overflows", c);
    plan[c][plan_tail[c] % PROGRAM] = entry;
    plan_tail[c]++;
  endfunction

  // keeps only the symbol now being sent
  function automatic void cut_plan(int c);
    if (plan_tail[c] == plan_head[c])
      return;
    if (plan_beat[c] == 0 && !src_start[c])
      plan_tail[c] = plan_head[c];
    else
      plan_tail[c] = plan_head[c] + 1;
  endfunction

  function automatic int last_plan_number(int c);
    return plan[c][(plan_tail[c] - 1) % PROGRAM].number;
  endfunction

  function automatic bit source_idle(int c);
    return plan_head[c] == plan_tail[c] && !(case_mode[c] && case_next[c] < case_lm_count[c]);
  endfunction

  // number of the next symbol start that the source will offer
  function automatic int next_start_number(int c);
    if (case_mode[c]) begin
      for (int i = case_next[c]; i < case_lm_count[c]; i++)
        if (case_lm[c][i][68])
          return int'(case_lm[c][i][67:64]);
      return -1;
    end
    if (plan_head[c] == plan_tail[c])
      return -1;
    if (plan_beat[c] == 0 && !src_start[c])
      return plan[c][plan_head[c] % PROGRAM].number;
    if (plan_head[c] + 1 == plan_tail[c])
      return -1;
    return plan[c][(plan_head[c] + 1) % PROGRAM].number;
  endfunction

  function automatic void drive_idle(int c);
    next_lm_valid[c] = 1'b0;
    next_lm_data[c] = rand64();
    next_lm_symbol_start[c] = 1'(rand64());
    next_lm_symbol_number[c] = 4'(rand64());
    next_lm_slot_parity[c] = 1'(rand64());
    next_lm_slot_end[c] = 1'(rand64());
  endfunction

  // random data, or the crafted beats of the ties run
  function automatic logic [63:0] source_data(int c);
    if (ties_mode[c])
      return ties_lm[c][plan_beat[c] % TIES_BEATS];
    return random_beat();
  endfunction

  function automatic void source_step(int c, bit taken);
    plan_t entry;
    logic [71:0] beat;
    bit start;
    if (taken) begin
      src_start[c] = 1'b0;
      if (case_mode[c])
        case_next[c]++;
      else begin
        plan_beat[c]++;
        if (plan_beat[c] == plan[c][plan_head[c] % PROGRAM].beats) begin
          plan_head[c]++;
          plan_beat[c] = 0;
          plan_delayed[c] = 1'b0;
        end
        else if (plan_beat[c] == plan[c][plan_head[c] % PROGRAM].pause_at)
          src_wait[c] = plan[c][plan_head[c] % PROGRAM].pause_len;
      end
    end
    else if (lm_valid[c] === 1'b1)
      return;
    if (src_wait[c] > 0) begin
      src_wait[c]--;
      drive_idle(c);
      return;
    end
    if (case_mode[c] && case_next[c] < case_lm_count[c]) begin
      beat = case_lm[c][case_next[c]];
      start = beat[68];
      if (start && (hold_start[c] || start_block)) begin
        drive_idle(c);
        return;
      end
    end
    else if (!case_mode[c] && plan_head[c] != plan_tail[c]) begin
      entry = plan[c][plan_head[c] % PROGRAM];
      start = plan_beat[c] == 0;
      if (start && !plan_delayed[c]) begin
        plan_delayed[c] = 1'b1;
        if (entry.delay > 0) begin
          src_wait[c] = entry.delay - 1;
          drive_idle(c);
          return;
        end
      end
      if (start && (hold_start[c] || start_block || (entry.gated && !gate_open[c]))) begin
        drive_idle(c);
        return;
      end
      if (start && entry.gated)
        gate_open[c] = 1'b0;
      if (start)
        beat = {1'b0, entry.slot_end, entry.parity, 1'b1, 4'(entry.number), source_data(c)};
      else
        beat = {1'b0, 2'(rand64()), 1'b0, 4'(rand64()), source_data(c)};
    end
    else begin
      drive_idle(c);
      return;
    end
    if (gap_pct[c] > 0 && urand(100) < gap_pct[c]) begin
      drive_idle(c);
      return;
    end
    src_start[c] = start;
    next_lm_valid[c] = 1'b1;
    next_lm_data[c] = beat[63:0];
    next_lm_symbol_number[c] = beat[67:64];
    next_lm_symbol_start[c] = beat[68];
    next_lm_slot_parity[c] = beat[69];
    next_lm_slot_end[c] = beat[70];
  endfunction

  // STROBE SCHEDULER
  function automatic void strobe_step();
    bit ok;
    bit enabling;
    int kind;
    next_bp_strobe = 1'b0;
    next_bp_strobe_symbol = 4'(rand64());
    if (start_block && cycle >= start_block_until)
      start_block = 1'b0;
    if (manual_strobe) begin
      manual_strobe = 1'b0;
      next_bp_strobe = 1'b1;
      next_bp_strobe_symbol = 4'(manual_number);
      return;
    end
    if (!auto_strobe || hold_strobe || core_in_reset || !all_landed || cycle - landed_cycle < 32)
      return;
    if (core_enable == 4'h0)
      return;
    if (cycle + 1 - last_strobe_cycle < strobe_min_period)
      return;
    ok = 1'b1;
    enabling = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (!core_enable[c])
        continue;
      if (!enabled[c]) begin
        enabling = 1'b1;
        if (src_start[c] || cycle - last_start_cycle[c] < 32)
          ok = 1'b0;
        continue;
      end
      kind = release_class(c, next_strobe & 15);
      if (kind == 2)
        ok = 1'b0;
      if (kind != 1 && !strobe_skip[c][next_strobe & 15])
        ok = 1'b0;
    end
    if (enabling) begin
      start_block = 1'b1;
      start_block_until = cycle + 64;
    end
    if (!ok) begin
      strobe_ok_since = -1;
      return;
    end
    if (strobe_ok_since < 0)
      strobe_ok_since = cycle;
    if (cycle - strobe_ok_since < strobe_extra)
      return;
    for (int c = 0; c < CARRIERS; c++)
      strobe_skip[c][next_strobe & 15] = 1'b0;
    next_bp_strobe = 1'b1;
    next_bp_strobe_symbol = 4'(next_strobe);
    next_strobe = (next_strobe + 1) & 15;
    strobe_ok_since = -1;
    strobe_extra = 0;
  endfunction

  // CYCLE
  bit lm_taken [CARRIERS];
  bit wt_taken;
  logic [3:0] lm_valid_after_reset = '0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int c = 0; c < CARRIERS; c++)
      lm_taken[c] = lm_valid[c] === 1'b1 && lm_ready[c] === 1'b1;
    wt_taken = wt_valid === 1'b1 && wt_ready === 1'b1;

    if (rst_n === 1'b0) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_edges = 0;
        flush_core();
      end
      reset_edges++;
    end
    else if (core_in_reset) begin
      core_in_reset = 1'b0;
      reset_end_cycle = cycle;
      for (int c = 0; c < CARRIERS; c++) begin
        core_n_prb[c] = apb_n_prb[c];
        core_shift[c] = apb_shift[c];
        disabled_since[c] = cycle;
      end
      core_enable = apb_enable;
      lm_valid_after_reset = lm_valid;
    end

    if (!core_in_reset) begin
      for (int c = 0; c < CARRIERS; c++)
        if (lm_taken[c])
          lm_take(c);
      if (wt_taken)
        wt_take();
      if (bp_strobe === 1'b1)
        strobe_take(int'(bp_strobe_symbol));
    end
    else if (wt_taken) begin
      wt_beats_taken++;
      if (wt_gate >= 0)
        gate_open[wt_gate] = 1'b1;
    end

    for (int c = 0; c < CARRIERS; c++)
      bp_check(c);
    port_checks();

    for (int c = 0; c < CARRIERS; c++)
      source_step(c, lm_taken[c]);
    strobe_step();
    -> cycle_done;
  end

  // weight beats wait here for the falling-edge driver
  logic [64:0] wt_queue [$];
  int          wt_queue_expect [$];
  int          wt_queue_gate [$];
  int          wt_queued = 0;

  always @(negedge clk) begin
    lm_valid = next_lm_valid;
    lm_symbol_start = next_lm_symbol_start;
    lm_slot_parity = next_lm_slot_parity;
    lm_slot_end = next_lm_slot_end;
    for (int c = 0; c < CARRIERS; c++) begin
      lm_data[c] = next_lm_data[c];
      lm_symbol_number[c] = next_lm_symbol_number[c];
    end
    bp_strobe = next_bp_strobe;
    bp_strobe_symbol = next_bp_strobe_symbol;
    if (wt_valid !== 1'b1 || wt_taken) begin
      if (wt_queue.size() > 0) begin
        wt_valid = 1'b1;
        wt_header = wt_queue[0][64];
        wt_data = wt_queue[0][63:0];
        wt_expect = wt_queue_expect[0];
        wt_gate = wt_queue_gate[0];
        wt_queue.pop_front();
        wt_queue_expect.pop_front();
        wt_queue_gate.pop_front();
      end
      else begin
        wt_valid = 1'b0;
        wt_header = 1'(rand64());
        wt_data = rand64();
        wt_expect = LAND;
        wt_gate = -1;
      end
    end
  end

  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    apb_reset_edges = presetn === 1'b0 ? apb_reset_edges + 1 : 0;
    if (apb_reset_edges >= 2 && apb_reset_checks_on && apb_pready !== 1'b0)
      fail("apb_pready is high after the first pclk edge of an APB reset");
  end

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // APB MASTER
  bit apb_last_error;

  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, input bit now = 1'b0);
    int waits;
    int limit;
    logic ready;
    if (!now)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    limit = $realtime < apb_fetch_until ? APB_FETCH_WAITS : 0;
    waits = 0;
    forever begin
      #4.0;
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr === 1'b1;
      if (ready === 1'b1) begin
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
          fail("apb_pslverr is unknown");
        break;
      end
      if (ready !== 1'b0)
        fail("apb_pready is unknown");
      waits++;
      if (waits > APB_FETCH_WAITS + 20) begin
        fail($sformatf("APB transfer to %03h never completes", addr));
        break;
      end
      @(negedge pclk);
    end
    if (waits > limit)
      fail($sformatf("APB transfer to %03h took %0d wait states, %0d allowed", addr, waits, limit));
    if (!write && $isunknown(rdata))
      fail($sformatf("read of %03h gives unknown bits", addr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(rand64());
    apb_paddr = 12'(rand64());
    apb_pwdata = 32'(rand64());
    if (write && !error)
      apb_writes++;
    apb_last_error = error;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, addr, '0, data, error);
    if (error != expect_error)
      fail($sformatf("read of %03h: pslverr %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, addr, data, ignored, error);
    if (error != expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %0b, expected %0b", data, addr, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic wait_synced();
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(SYNC_ADDR, data);
      if (data[0] === 1'b0)
        break;
      if ($realtime - start > SYNC_LIMIT_NS) begin
        fail($sformatf("SYNC.PENDING still set %0.0f ns after a write", $realtime - start));
        break;
      end
    end
  endtask

  // CONFIGURATION WRITES
  // Symbol starts and strobes are held while a write crosses, so that every
  // symbol and strobe sees a known copy in the core.
  task automatic cfg_write(logic [11:0] addr, logic [31:0] value);
    hold_start = 4'hF;
    while (src_start[0] || src_start[1] || src_start[2] || src_start[3])
      @(cycle_done);
    hold_strobe = 1'b1;
    wait_cycles(4);
    apb_write(addr, value);
    if (addr == ENABLE_ADDR)
      apb_enable = value[3:0];
    for (int c = 0; c < CARRIERS; c++) begin
      if (addr == carrier_addr(c, N_PRB_REG))
        apb_n_prb[c] = int'(value[8:0]);
      if (addr == carrier_addr(c, ROUND_SHIFT_REG))
        apb_shift[c] = int'(value[3:0]);
    end
    wait_synced();
    wait_cycles(32);
    for (int c = 0; c < CARRIERS; c++) begin
      core_n_prb[c] = apb_n_prb[c];
      core_shift[c] = apb_shift[c];
    end
    core_enable = apb_enable;
    hold_strobe = 1'b0;
    hold_start = 4'h0;
  endtask

  // STATUS CHECKS
  function automatic int table_open_state(int c, int t);
    int r;
    if (cycle - tbl_change[c] < QUIET)
      return 2;
    if (!tbl_use[c][t] && tbl_pending[c][t] == 0 && !tbl_maybe[c][t])
      return 1;
    if (tbl_use[c][t] && tbl_pending[c][!t] == 0 && !tbl_maybe[c][!t]) begin
      if (out_active[c]) begin
        r = out_sym[c];
        if (sym[c][r].slot_end && sym[c][r].parity == t && beats_to_come(c) < QUIET)
          return 2;
      end
      return 0;
    end
    return 2;
  endfunction

  task automatic check_status(int c, string where);
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] symbols;
    logic [31:0] open;
    longint start;
    int state;
    for (int attempt = 0; attempt < 40; attempt++) begin
      while (core_in_reset || cycle - status_event < QUIET)
        @(cycle_done);
      start = cycle;
      apb_read(carrier_addr(c, STATUS_REG), status);
      apb_read(carrier_addr(c, DROP_COUNT_REG), drops);
      apb_read(carrier_addr(c, SYMBOL_COUNT_REG), symbols);
      apb_read(carrier_addr(c, TABLE_OPEN_REG), open);
      if (status_event >= start || core_in_reset)
        continue;
      if (status !== {29'd0, st_dropped[c], st_late[c], st_framing[c]})
        fail($sformatf("%s: carrier %0d STATUS reads %08h, expected dropped %0b late %0b framing %0b", where, c, status, st_dropped[c], st_late[c], st_framing[c]));
      if (drops !== 32'(st_drops[c] > 65535 ? 65535 : st_drops[c]))
        fail($sformatf("%s: carrier %0d DROP_COUNT reads %0d, expected %0d", where, c, drops, st_drops[c]));
      if (symbols !== 32'(st_symbols[c] & 16'hFFFF))
        fail($sformatf("%s: carrier %0d SYMBOL_COUNT reads %0d, expected %0d", where, c, symbols, st_symbols[c]));
      status_checks++;
      if (open[31:2] !== '0)
        fail($sformatf("%s: carrier %0d TABLE_OPEN reads %08h", where, c, open));
      for (int t = 0; t < 2; t++) begin
        state = table_open_state(c, t);
        if (state < 2 && open[t] !== state[0])
          fail($sformatf("%s: carrier %0d TABLE_OPEN bit %0d reads %0b, expected %0b", where, c, t, open[t], state[0]));
      end
      return;
    end
    fail($sformatf("%s: carrier %0d status never quiet long enough to read", where, c));
  endtask

  task automatic check_all_status(string where);
    for (int c = 0; c < CARRIERS; c++)
      check_status(c, where);
  endtask

  // clears flags at a quiet moment, so that no flag is set while the clear crosses
  task automatic clear_status(int c, logic [2:0] bits);
    while (core_in_reset || cycle - status_event < QUIET)
      @(cycle_done);
    apb_write(carrier_addr(c, STATUS_REG), {29'd0, bits});
    if (bits[0])
      st_framing[c] = 1'b0;
    if (bits[1])
      st_late[c] = 1'b0;
    if (bits[2]) begin
      st_dropped[c] = 1'b0;
      st_drops[c] = 0;
    end
    status_event = cycle;
  endtask

  task automatic check_config_readback(string where);
    apb_expect(ENABLE_ADDR, {28'd0, apb_enable}, {where, ": ENABLE"});
    for (int c = 0; c < CARRIERS; c++) begin
      apb_expect(carrier_addr(c, N_PRB_REG), 32'(apb_n_prb[c]), $sformatf("%s: N_PRB of carrier %0d", where, c));
      apb_expect(carrier_addr(c, ROUND_SHIFT_REG), 32'(apb_shift[c]), $sformatf("%s: ROUND_SHIFT of carrier %0d", where, c));
    end
  endtask

  // WEIGHT SOURCE
  // queues a beat and returns when it has been taken; a beat queued at a
  // rising edge is offered at the next falling edge
  function automatic int wt_post(bit header, logic [63:0] data, int expect_outcome = LAND, int gate = -1);
    wt_queue.push_back({header, data});
    wt_queue_expect.push_back(expect_outcome);
    wt_queue_gate.push_back(gate);
    wt_queued++;
    return wt_queued;
  endfunction

  task automatic wt_put(bit header, logic [63:0] data, int expect_outcome = LAND, int gate = -1);
    int ticket;
    ticket = wt_post(header, data, expect_outcome, gate);
    while (wt_beats_taken < ticket)
      @(cycle_done);
  endtask

  function automatic logic [63:0] header_word(int c, int t, int address);
    logic [63:0] word;
    word = rand64();
    word[1:0] = 2'(c);
    word[2] = t[0];
    word[15:8] = 8'(address);
    return word;
  endfunction

  task automatic wt_gap(int percent);
    while (percent > 0 && urand(100) < percent)
      @(cycle_done);
  endtask

  task automatic load_table(int c, int t, int start, int count, int percent = 0);
    logic [127:0] entry;
    wt_gap(percent);
    wt_put(1'b1, header_word(c, t, start));
    for (int i = 0; i < count; i++) begin
      entry = random_entry();
      wt_gap(percent);
      wt_put(1'b0, entry[63:0]);
      wt_gap(percent);
      wt_put(1'b0, entry[127:64]);
    end
  endtask

  task automatic load_all_tables(int percent = 0);
    for (int c = 0; c < CARRIERS; c++)
      for (int t = 0; t < 2; t++)
        load_table(c, t, 0, 192, percent);
  endtask

  // one entry whose second beat is held back until the caller lets it go
  task automatic entry_head(int c, int t, int address, output logic [127:0] entry);
    entry = random_entry();
    wt_put(1'b1, header_word(c, t, address));
    wt_put(1'b0, entry[63:0]);
  endtask

  // RESETS
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #60.0;
    apb_reset_checks_on = 1'b1;
    #41.3;
    presetn = 1'b1;
    apb_fetch_until = $realtime + 400.0;
    wait_cycles(40);
    reset_checks_on = 1'b1;
    wait_cycles(16);
    #(clk_half * 0.7);
    rst_n = 1'b1;
    checks_on = 1'b1;
    wait_landed();
  endtask

  task automatic wait_landed();
    @(cycle_done);
    while (core_in_reset || !all_landed)
      @(cycle_done);
    wait_cycles(32);
  endtask

  // asserts rst_n between clock edges and releases it the same way; an APB
  // read of ROUND_SHIFT starts in the first pclk cycle after the release
  task automatic core_reset_assert();
    auto_strobe = 1'b0;
    @(cycle_done);
    #(clk_half * 0.37);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int read_carrier);
    logic [31:0] data;
    bit error;
    #(clk_half * 1.41);
    rst_n = 1'b1;
    apb_transfer(1'b0, carrier_addr(read_carrier, ROUND_SHIFT_REG), '0, data, error, 1'b1);
    if (error || data !== 32'(apb_shift[read_carrier]))
      fail($sformatf("read in the first cycle after the core reset gives %08h (pslverr %0b), expected %0d", data, error, apb_shift[read_carrier]));
  endtask

  task automatic core_reset(int low_cycles, int read_carrier = 0);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release(read_carrier);
  endtask

  // the source waits at a held symbol start
  task automatic wait_at_gate(int c);
    forever begin
      if (plan_head[c] != plan_tail[c] && plan_beat[c] == 0 && !src_start[c] && src_wait[c] == 0 &&
          plan[c][plan_head[c] % PROGRAM].gated && !gate_open[c])
        return;
      @(cycle_done);
    end
  endtask

  // asserts presetn between pclk edges; an APB read of N_PRB starts in the
  // first pclk cycle after the release and must return what the core uses
  task automatic apb_reset(int low_cycles, int read_carrier, int expected);
    logic [31:0] data;
    bit error;
    @(posedge pclk);
    #2.71;
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #3.9;
    presetn = 1'b1;
    apb_fetch_until = $realtime + 200.0;
    apb_transfer(1'b0, carrier_addr(read_carrier, N_PRB_REG), '0, data, error, 1'b1);
    if (error || data !== 32'(expected))
      fail($sformatf("read in the first cycle after the APB reset gives %08h (pslverr %0b), expected %0d", data, error, expected));
  endtask

  // Enables the carriers with a strobe numbered just below the next symbol
  // that the sources offer. Starts are held around it, because a start that
  // meets the enabling strobe could fall on either side of it.
  task automatic enable_by_strobe();
    int lowest;
    int number;
    int diff;
    auto_strobe = 1'b0;
    hold_start = 4'hF;
    while (src_start[0] || src_start[1] || src_start[2] || src_start[3])
      @(cycle_done);
    while (core_in_reset || !all_landed || cycle - landed_cycle < 32)
      @(cycle_done);
    wait_cycles(40);
    lowest = -1;
    for (int c = 0; c < CARRIERS; c++) begin
      number = next_start_number(c);
      if (number < 0 || !core_enable[c])
        continue;
      if (lowest < 0 || ((number - lowest) & 15) > 8)
        lowest = number;
    end
    if (lowest < 0)
      lowest = 1;
    manual_number = (lowest - 1) & 15;
    manual_strobe = 1'b1;
    wait_cycles(48);
    for (int c = 0; c < CARRIERS; c++) begin
      strobe_skip[c] = '0;
      number = next_start_number(c);
      if (number < 0 || !core_enable[c])
        continue;
      diff = (number - lowest) & 15;
      for (int k = 0; k < diff; k++)
        strobe_skip[c][(lowest + k) & 15] = 1'b1;
    end
    next_strobe = lowest;
    strobe_ok_since = -1;
    auto_strobe = 1'b1;
    hold_start = 4'h0;
  endtask

  // ending: all released symbols out, nothing more on the bus
  task automatic drain(int limit = 400000);
    longint start;
    start = cycle;
    forever begin
      @(cycle_done);
      if (!(out_active[0] || out_active[1] || out_active[2] || out_active[3]))
        break;
      if (cycle - start > limit) begin
        fail("output did not drain");
        break;
      end
    end
    wait_cycles(200);
  endtask

  task automatic wait_released(int c, int count, int limit = 400000);
    longint start;
    start = cycle;
    while (released_total[c] < count) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        fail($sformatf("carrier %0d released %0d symbols, %0d expected", c, released_total[c], count));
        return;
      end
    end
  endtask

  // every carrier in the mask releases this many more symbols
  task automatic wait_more_released(int more, logic [3:0] mask = 4'hF);
    int target [CARRIERS];
    for (int c = 0; c < CARRIERS; c++)
      target[c] = released_total[c] + more;
    for (int c = 0; c < CARRIERS; c++)
      if (mask[c])
        wait_released(c, target[c]);
  endtask

  function automatic int record_of(int c, int number, int nth = 0);
    int seen;
    seen = 0;
    for (int i = records[c] - 1; i >= 0 && i >= records[c] - RECORDS; i--) begin
      if (sym[c][i % RECORDS].number == (number & 15)) begin
        if (seen == nth)
          return i % RECORDS;
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic wait_output_of(int c, int number, int sent_at_least);
    int r;
    forever begin
      @(cycle_done);
      r = out_sym[c];
      if (out_active[c] && sym[c][r].number == (number & 15) && sym[c][r].sent >= sent_at_least)
        return;
    end
  endtask

  task automatic wait_input_of(int c, int number, int count_at_least);
    int r;
    forever begin
      @(cycle_done);
      r = in_sym[c];
      if (r >= 0 && sym[c][r].number == (number & 15) && sym[c][r].count >= count_at_least)
        return;
    end
  endtask

  // common start: configuration, weights, enables and the enabling strobe
  task automatic bring_up(int n_prb [CARRIERS], int shift [CARRIERS], int wt_percent = 0);
    power_on();
    for (int c = 0; c < CARRIERS; c++) begin
      if (n_prb[c] != 273)
        cfg_write(carrier_addr(c, N_PRB_REG), n_prb[c]);
      if (shift[c] != 9)
        cfg_write(carrier_addr(c, ROUND_SHIFT_REG), shift[c]);
    end
    load_all_tables(wt_percent);
    cfg_write(ENABLE_ADDR, 32'hF);
  endtask

  function automatic void add_slot_symbols(int c, int first, int count, int n_prb, bit parity, bit slot_end_last);
    for (int i = 0; i < count; i++)
      add_symbol(c, first + i, parity, slot_end_last && i == count - 1, 96 * n_prb);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    longint first_strobe;
    real worst;
    real figure;
    int r;
    n_prb = '{273, 273, 273, 273};
    shift = '{9, 9, 9, 9};
    bring_up(n_prb, shift);
    for (int c = 0; c < CARRIERS; c++) begin
      gap_pct[c] = 0;
      add_slot_symbols(c, 1, 3, 273, 1'b0, 1'b0);
    end
    enable_by_strobe();
    wait_released(0, 1);
    first_strobe = last_strobe_cycle;
    strobe_min_period = 52608;
    wait_released(0, 2);
    if (last_strobe_cycle - first_strobe != 52608)
      fail($sformatf("symbol 2 was not ready at the nominal strobe period (strobe %0d cycles after the first)", last_strobe_cycle - first_strobe));
    auto_strobe = 1'b0;
    drain();
    worst = 0.0;
    for (int c = 0; c < CARRIERS; c++) begin
      for (int number = 1; number <= 2; number++) begin
        r = record_of(c, number);
        if (r < 0 || !sym[c][r].finished || sym[c][r].sent != 52416) begin
          fail($sformatf("carrier %0d symbol %0d did not leave whole", c, number));
          continue;
        end
        figure = real'(sym[c][r].last_cycle - sym[c][r].first_cycle + 1) / 3276.0;
        $display("carrier %0d symbol %0d: %0d cycles from first to last beat, %0.3f per subcarrier",
                 c, number, sym[c][r].last_cycle - sym[c][r].first_cycle + 1, figure);
        if (figure > worst)
          worst = figure;
      end
    end
    $display("FIGURE cycles_per_subcarrier %0.2f", worst);
    check_all_status("workload end");
  endtask

  // STALLS
  task automatic test_stalls();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    logic [127:0] entry;
    for (int c = 0; c < CARRIERS; c++) begin
      n_prb[c] = 9 + urand(16);
      shift[c] = urand(16);
      $display("carrier %0d: n_prb %0d, round shift %0d", c, n_prb[c], shift[c]);
    end
    bring_up(n_prb, shift, 30);

    // a load that wraps from 255 to 0, and a header after an odd beat count
    load_table(1, 1, 192, 256, 40);
    entry = random_entry();
    wt_put(1'b1, header_word(2, 0, 10));
    wt_put(1'b0, entry[63:0]);
    wt_put(1'b0, entry[127:64]);
    wt_put(1'b0, random_beat());
    load_table(2, 0, 20, 1, 50);

    for (int c = 0; c < CARRIERS; c++) begin
      gap_pct[c] = 20 + 15 * c;
      add_slot_symbols(c, 1, 2, n_prb[c], 1'b0, 1'b1);
      add_slot_symbols(c, 3, 2, n_prb[c], 1'b1, 1'b1);
      add_slot_symbols(c, 5, 1, n_prb[c], 1'b0, 1'b0);
      add_slot_symbols(c, 6, 2, n_prb[c], 1'b1, 1'b1);
    end
    enable_by_strobe();
    for (int c = 0; c < CARRIERS; c++)
      wait_released(c, 7);
    auto_strobe = 1'b0;
    drain();
    check_all_status("stalls end");
  endtask

  // APB REGISTERS
  task automatic check_reset_values(string where);
    apb_expect(ID_ADDR, ID_VALUE, {where, ": ID"});
    apb_expect(ENABLE_ADDR, 32'h0, {where, ": ENABLE"});
    apb_expect(SYNC_ADDR, 32'h0, {where, ": SYNC"});
    for (int c = 0; c < CARRIERS; c++) begin
      apb_expect(carrier_addr(c, N_PRB_REG), 32'd273, $sformatf("%s: N_PRB %0d", where, c));
      apb_expect(carrier_addr(c, ROUND_SHIFT_REG), 32'd9, $sformatf("%s: ROUND_SHIFT %0d", where, c));
      apb_expect(carrier_addr(c, STATUS_REG), 32'h0, $sformatf("%s: STATUS %0d", where, c));
      apb_expect(carrier_addr(c, DROP_COUNT_REG), 32'h0, $sformatf("%s: DROP_COUNT %0d", where, c));
      apb_expect(carrier_addr(c, SYMBOL_COUNT_REG), 32'h0, $sformatf("%s: SYMBOL_COUNT %0d", where, c));
      apb_expect(carrier_addr(c, TABLE_OPEN_REG), 32'h3, $sformatf("%s: TABLE_OPEN %0d", where, c));
    end
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [12];
    logic [31:0] data;
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    logic [127:0] entry;

    power_on();
    check_reset_values("after reset");

    // read and write, with the unlisted bits ignored
    apb_write(ENABLE_ADDR, 32'hFFFF_FFF0);
    apb_enable = 4'h0;
    apb_expect(ENABLE_ADDR, 32'h0, "ENABLE after writing FFFFFFF0");
    apb_write(ENABLE_ADDR, 32'h5);
    apb_enable = 4'h5;
    apb_expect(ENABLE_ADDR, 32'h5, "ENABLE after writing 5");
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write(carrier_addr(c, N_PRB_REG), 32'd1);
      apb_expect(carrier_addr(c, N_PRB_REG), 32'd1, "N_PRB after writing 1");
      apb_write(carrier_addr(c, N_PRB_REG), 32'd273);
      apb_expect(carrier_addr(c, N_PRB_REG), 32'd273, "N_PRB after writing 273");
      apb_write(carrier_addr(c, N_PRB_REG), 32'(100 + c));
      apb_expect(carrier_addr(c, N_PRB_REG), 32'(100 + c), "N_PRB after writing 100+c");
      apb_n_prb[c] = 100 + c;
      apb_write(carrier_addr(c, ROUND_SHIFT_REG), 32'hFFFF_FFF0 | 32'(c + 3));
      apb_expect(carrier_addr(c, ROUND_SHIFT_REG), 32'(c + 3), "ROUND_SHIFT with upper bits written");
      apb_shift[c] = c + 3;
    end

    // illegal N_PRB leaves the register alone
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write(carrier_addr(c, N_PRB_REG), 32'd0, 1'b1);
      apb_write(carrier_addr(c, N_PRB_REG), 32'd274, 1'b1);
      apb_write(carrier_addr(c, N_PRB_REG), 32'd511, 1'b1);
      apb_expect(carrier_addr(c, N_PRB_REG), 32'(100 + c), "N_PRB after illegal writes");
    end

    // read-only registers take writes without error and without effect
    apb_write(ID_ADDR, 32'h0);
    apb_write(SYNC_ADDR, 32'hFFFF_FFFF);
    for (int c = 0; c < CARRIERS; c++) begin
      apb_write(carrier_addr(c, STATUS_REG), 32'h0);
      apb_write(carrier_addr(c, DROP_COUNT_REG), 32'hFFFF);
      apb_write(carrier_addr(c, SYMBOL_COUNT_REG), 32'hFFFF);
      apb_write(carrier_addr(c, TABLE_OPEN_REG), 32'h0);
    end
    wait_synced();
    apb_expect(ID_ADDR, ID_VALUE, "ID after a write");
    for (int c = 0; c < CARRIERS; c++) begin
      apb_expect(carrier_addr(c, STATUS_REG), 32'h0, "STATUS after writes");
      apb_expect(carrier_addr(c, DROP_COUNT_REG), 32'h0, "DROP_COUNT after a write");
      apb_expect(carrier_addr(c, SYMBOL_COUNT_REG), 32'h0, "SYMBOL_COUNT after a write");
      apb_expect(carrier_addr(c, TABLE_OPEN_REG), 32'h3, "TABLE_OPEN after a write");
    end

    // unmapped addresses
    unmapped = '{12'h00C, 12'h010, 12'h002, 12'h0FC, 12'h118, 12'h13C, 12'h158, 12'h1FC, 12'h200, 12'h204, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("unmapped read of %03h gives %08h", unmapped[i], data));
      apb_write(unmapped[i], 32'h0000_0007, 1'b1);
    end
    check_config_readback("after unmapped writes");
    apb_expect(ID_ADDR, ID_VALUE, "ID after unmapped writes");

    // PENDING rises with a write and clears within two crossings
    apb_write(ENABLE_ADDR, 32'h0);
    apb_enable = 4'h0;
    apb_read(SYNC_ADDR, data);
    if (data !== 32'h1)
      fail($sformatf("SYNC reads %08h right after a write, expected 1", data));
    wait_synced();

    // traffic that sets each flag
    n_prb = '{9, 10, 11, 12};
    shift = '{9, 7, 5, 3};
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_write(carrier_addr(c, N_PRB_REG), n_prb[c]);
      cfg_write(carrier_addr(c, ROUND_SHIFT_REG), shift[c]);
    end
    load_all_tables();
    cfg_write(ENABLE_ADDR, 32'hF);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 1, 1'b0, 1'b0, 96 * n_prb[c]);
      add_symbol(c, 2, 1'b0, 1'b0, c == 0 ? 800 : 96 * n_prb[c]);
      add_symbol(c, 3, 1'b0, 1'b1, 96 * n_prb[c]);
    end
    enable_by_strobe();
    check_all_status("after the enabling strobe");

    // carrier 2 writes its table in use twice
    wait_output_of(2, 2, 200);
    entry_head(2, 0, 5, entry);
    wt_put(1'b0, entry[127:64], DROP);
    entry = random_entry();
    wt_put(1'b0, entry[63:0]);
    wt_put(1'b0, entry[127:64], DROP);
    for (int c = 0; c < CARRIERS; c++)
      wait_released(c, 3);
    auto_strobe = 1'b0;
    drain();

    // a strobe that repeats the last number finds nothing to release
    manual_number = last_strobe_number;
    manual_strobe = 1'b1;
    wait_cycles(8);
    check_all_status("flags set");

    // writing one clears exactly that flag
    clear_status(0, 3'b010);
    check_status(0, "LATE cleared");
    clear_status(0, 3'b000);
    check_status(0, "nothing cleared");
    clear_status(2, 3'b100);
    check_status(2, "WEIGHT_DROPPED cleared");
    for (int c = 0; c < CARRIERS; c++)
      clear_status(c, 3'b111);
    check_all_status("all cleared");
  endtask

  // CORE RESET
  task automatic set_write_parity(bit odd);
    if ((apb_writes % 2 == 1) != odd)
      cfg_write(carrier_addr(3, ROUND_SHIFT_REG), apb_shift[3]);
  endtask

  task automatic test_core_reset();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    for (int c = 0; c < CARRIERS; c++) begin
      n_prb[c] = 10 + urand(7);
      shift[c] = 2 + urand(6);
    end
    bring_up(n_prb, shift);
    for (int c = 0; c < CARRIERS; c++)
      add_slot_symbols(c, 1, 12, n_prb[c], 1'b0, 1'b1);
    enable_by_strobe();

    // first reset after an odd number of writes, in the middle of symbol 2
    set_write_parity(1'b1);
    wait_output_of(0, 2, 700);
    $display("core reset after %0d writes", apb_writes);
    core_reset(7, 1);
    if (lm_valid_after_reset !== 4'hF)
      fail("bench: sources not offering a beat in the first cycle after the reset");
    wait_landed();
    check_config_readback("after the first core reset");
    enable_by_strobe();
    check_all_status("after the first core reset");
    wait_more_released(1);

    // second reset after an even number of writes, just after a strobe
    for (int c = 0; c < CARRIERS; c++)
      cut_plan(c);
    cfg_write(carrier_addr(1, N_PRB_REG), 9);
    cfg_write(carrier_addr(2, ROUND_SHIFT_REG), 11);
    set_write_parity(1'b0);
    for (int c = 0; c < CARRIERS; c++)
      add_slot_symbols(c, last_plan_number(c) + 1, 12, c == 1 ? 9 : n_prb[c], 1'b1, 1'b1);
    $display("core reset after %0d writes", apb_writes);
    wait_cycles(3000);
    while (bp_strobe !== 1'b1)
      @(cycle_done);
    wait_cycles(3);
    core_reset(5, 2);
    wait_landed();
    check_config_readback("after the second core reset");
    enable_by_strobe();
    check_all_status("after the second core reset");
    wait_more_released(2);

    // a reset that spans a single clock edge while the lanes mix
    wait_output_of(0, sym[0][out_sym[0]].number, 300);
    core_reset(1, 0);
    wait_landed();
    enable_by_strobe();
    check_all_status("after the one-edge core reset");
    wait_more_released(2);
    auto_strobe = 1'b0;
    drain();
    check_all_status("core_reset end");
  endtask

  // APB RESET
  task automatic test_apb_reset();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    logic [31:0] data;
    int old_shift;
    int earlier [CARRIERS];
    for (int c = 0; c < CARRIERS; c++) begin
      n_prb[c] = 9 + urand(8);
      shift[c] = 3 + urand(5);
    end
    n_prb[1] = 12;
    bring_up(n_prb, shift);
    for (int c = 0; c < CARRIERS; c++)
      add_slot_symbols(c, 1, 14, n_prb[c], 1'b0, 1'b1);
    enable_by_strobe();

    // odd, then even write counts before an APB reset in mid-traffic
    set_write_parity(1'b1);
    wait_output_of(0, 2, 500);
    $display("APB reset after %0d writes", apb_writes);
    apb_reset(4, 1, 12);
    check_config_readback("after the first APB reset");
    apb_expect(SYNC_ADDR, 32'h0, "SYNC after the APB reset");
    check_all_status("after the first APB reset");
    cfg_write(carrier_addr(2, ROUND_SHIFT_REG), 12);
    set_write_parity(1'b0);
    wait_output_of(0, 4, 300);
    $display("APB reset after %0d writes", apb_writes);
    apb_reset(3, 2, apb_n_prb[2]);
    check_config_readback("after the second APB reset");
    check_all_status("after the second APB reset");

    // a write that may not have crossed when the APB reset comes: the
    // readback must then be what the core uses
    hold_start[3] = 1'b1;
    while (src_start[3])
      @(cycle_done);
    wait_cycles(4);
    old_shift = apb_shift[3];
    apb_write(carrier_addr(3, ROUND_SHIFT_REG), 32'(old_shift ^ 10));
    #11.7;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    apb_fetch_until = $realtime + 200.0;
    apb_transfer(1'b0, carrier_addr(3, ROUND_SHIFT_REG), '0, data, apb_last_error, 1'b1);
    if (data !== 32'(old_shift) && data !== 32'(old_shift ^ 10))
      fail($sformatf("ROUND_SHIFT reads %0d after the APB reset, neither the old %0d nor the new %0d", data, old_shift, old_shift ^ 10));
    $display("write just before the APB reset: the core holds %0d", data);
    apb_shift[3] = int'(data[3:0]);
    core_shift[3] = apb_shift[3];
    wait_cycles(64);
    hold_start[3] = 1'b0;

    // the crossing still works afterwards
    wait_output_of(0, 7, 100);
    for (int c = 0; c < CARRIERS; c++)
      cut_plan(c);
    cfg_write(carrier_addr(0, ROUND_SHIFT_REG), 0);
    cfg_write(carrier_addr(1, N_PRB_REG), 10);
    for (int c = 0; c < CARRIERS; c++)
      add_slot_symbols(c, last_plan_number(c) + 1, 3, c == 1 ? 10 : n_prb[c], 1'b1, 1'b1);
    wait_more_released(3);
    auto_strobe = 1'b0;
    drain();
    check_all_status("before the overlapping resets");

    // APB reset while the core is in reset: both sides take the reset values
    core_reset_assert();
    wait_cycles(20);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #4.1;
    presetn = 1'b1;
    apb_fetch_until = $realtime + 200.0;
    for (int c = 0; c < CARRIERS; c++) begin
      apb_n_prb[c] = 273;
      apb_shift[c] = 9;
    end
    apb_enable = 4'h0;
    apb_transfer(1'b0, carrier_addr(0, N_PRB_REG), '0, data, apb_last_error, 1'b1);
    if (data !== 32'd273)
      fail($sformatf("N_PRB reads %0d after an APB reset during a core reset, expected 273", data));
    check_config_readback("APB reset during a core reset");
    wait_cycles(30);
    core_reset_release(0);
    wait_landed();

    // the core now runs with every carrier disabled
    for (int c = 0; c < CARRIERS; c++) begin
      earlier[c] = released_total[c];
      add_symbol(c, last_plan_number(c) + 1, 1'b0, 1'b1, 960);
    end
    for (int k = 0; k < 3; k++) begin
      manual_number = k;
      manual_strobe = 1'b1;
      wait_cycles(700);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (released_total[c] != earlier[c] || enabled[c])
        fail($sformatf("carrier %0d is enabled after both resets", c));
      if (!source_idle(c))
        fail($sformatf("carrier %0d did not take and discard its beats while disabled", c));
    end
    check_all_status("core running on the reset values");
  endtask

  // FRAMING
  task automatic test_framing();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    n_prb = '{57, 12, 12, 12};
    for (int c = 0; c < CARRIERS; c++)
      shift[c] = 4 + urand(8);
    bring_up(n_prb, shift);

    // 0: symbol 2 cut in bundle 7, symbol 3 must start again at subband 0
    add_symbol(0, 1, 1'b0, 1'b0, 96 * 57);
    add_symbol(0, 2, 1'b0, 1'b0, 7 * 768 + 50);
    add_symbol(0, 3, 1'b0, 1'b0, 96 * 57);
    add_slot_symbols(0, 4, 3, 12, 1'b0, 1'b1);
    // 1: symbol 2 runs long, symbol 4 is cut before its first bundle
    add_symbol(1, 1, 1'b0, 1'b0, 96 * 12);
    add_symbol(1, 2, 1'b0, 1'b0, 96 * 12 + 40);
    add_symbol(1, 3, 1'b0, 1'b0, 96 * 12);
    add_symbol(1, 4, 1'b0, 1'b0, 300);
    add_slot_symbols(1, 5, 2, 12, 1'b0, 1'b1);
    // 2: N_PRB written in the middle of symbol 2
    add_slot_symbols(2, 1, 2, 12, 1'b0, 1'b0);
    add_slot_symbols(2, 3, 4, 10, 1'b0, 1'b1);
    // 3: symbol 2 cut after its first bundle
    add_symbol(3, 1, 1'b0, 1'b0, 96 * 12);
    add_symbol(3, 2, 1'b0, 1'b0, 900);
    add_slot_symbols(3, 3, 4, 12, 1'b0, 1'b1);
    enable_by_strobe();
    strobe_skip[1][4] = 1'b1;

    fork
      begin
        wait_input_of(2, 2, 400);
        cfg_write(carrier_addr(2, N_PRB_REG), 10);
      end
      begin
        wait_input_of(0, 3, 1000);
        cfg_write(carrier_addr(0, N_PRB_REG), 12);
      end
      begin
        // the symbol after the cut one is ready long before its strobe
        while (next_strobe != 3)
          @(cycle_done);
        strobe_extra = 800;
      end
    join

    for (int c = 0; c < CARRIERS; c++)
      wait_released(c, c == 1 ? 5 : 6);
    auto_strobe = 1'b0;
    drain();
    check_all_status("after the framing errors");

    // every carrier: a symbol cut while its carrier waits for the next
    // bundle, a long symbol, a symbol cut before its first bundle
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 7, 1'b1, 1'b0, 96 * 12);
      add_symbol(c, 8, 1'b1, 1'b0, 768 + 150, 0, 1'b0, 768 + 100, 3000);
      add_symbol(c, 9, 1'b1, 1'b0, 96 * 12 + 30);
      add_symbol(c, 10, 1'b1, 1'b0, 200 + 60 * c);
      add_symbol(c, 11, 1'b1, 1'b0, 768);
      add_symbol(c, 12, 1'b1, 1'b0, 96 * 12);
      add_symbol(c, 13, 1'b1, 1'b1, 96 * 12);
      strobe_skip[c][10] = 1'b1;
    end
    next_strobe = 7;
    auto_strobe = 1'b1;
    wait_more_released(6);
    auto_strobe = 1'b0;
    drain();
    check_all_status("after the framing errors on every carrier");

    // every carrier: nine symbols cut inside their first bundle while
    // symbol 14 waits for its strobe, more than the read side has tags
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 14, 1'b0, 1'b0, 96 * 12);
      for (int k = 0; k < 9; k++)
        add_symbol(c, 14, 1'b0, 1'b0, 2 + k);
      add_symbol(c, 15, 1'b0, 1'b1, 96 * 12);
    end
    next_strobe = 14;
    strobe_extra = 800;
    auto_strobe = 1'b1;
    wait_more_released(2);
    auto_strobe = 1'b0;
    drain();
    check_all_status("after the cuts behind a held symbol");

    // core reset with the sources running on
    for (int c = 0; c < CARRIERS; c++)
      add_slot_symbols(c, 16, 3, 12, 1'b1, 1'b1);
    next_strobe = 16;
    auto_strobe = 1'b1;
    wait_input_of(0, 17, 500);
    core_reset(6);
    wait_landed();
    enable_by_strobe();
    wait_more_released(1);
    auto_strobe = 1'b0;
    drain();
    check_all_status("framing end");
  endtask

  // CARRIERS
  task automatic test_carriers();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    int target;
    n_prb = '{10, 10, 10, 10};
    for (int c = 0; c < CARRIERS; c++)
      shift[c] = 4 + urand(8);
    bring_up(n_prb, shift);
    for (int c = 0; c < CARRIERS; c++)
      for (int k = 1; k <= 4; k++)
        add_symbol(c, k, k > 2, k == 2 || k == 4, 960);
    enable_by_strobe();
    check_all_status("the enabling strobe sets no LATE");
    strobe_min_period = 10 * 192 + 192;
    wait_released(0, 2);

    // carrier 2 disabled at strobes 3 and 4, enabled again at strobe 5
    cfg_write(ENABLE_ADDR, 32'hB);
    wait_released(0, 4);
    cut_plan(2);
    add_symbol(2, 5, 1'b0, 1'b0, 960);
    add_symbol(2, 6, 1'b0, 1'b0, 960, 0, 1'b1);
    for (int k = 7; k <= 12; k++)
      add_symbol(2, k, k > 8, k == 8 || k == 12, 960);
    for (int c = 0; c < CARRIERS; c++)
      if (c != 2)
        for (int k = 5; k <= 12; k++)
          add_symbol(c, k, k > 8, k == 8 || k == 12, 960, 0, c == 1 && k == 8);
    strobe_skip[1][8] = 1'b1;
    cfg_write(ENABLE_ADDR, 32'hF);
    wait_released(0, 5);
    if (enabled[2] !== 1'b1)
      fail("bench: carrier 2 not enabled at strobe 5");
    wait_cycles(60);
    gate_open[2] = 1'b1;
    check_status(2, "carrier 2 enabled again");

    // carrier 1 misses strobe 8 and rejoins at 9
    wait_released(0, 8);
    wait_cycles(60);
    gate_open[1] = 1'b1;
    wait_released(0, 9);
    if (released_total[1] != 8)
      fail($sformatf("carrier 1 released %0d symbols by strobe 9, 8 expected", released_total[1]));

    // an early strobe while symbol 10 is sent, with carrier 3 disabled at it
    wait_released(0, 10);
    cfg_write(ENABLE_ADDR, 32'h7);
    wait_output_of(0, 10, 600);
    auto_strobe = 1'b0;
    manual_number = 11;
    manual_strobe = 1'b1;
    wait_cycles(4);
    next_strobe = 12;
    strobe_ok_since = -1;
    auto_strobe = 1'b1;

    // carrier 3 comes back at strobe 12 and sends symbol 13 with the others
    cut_plan(3);
    cfg_write(ENABLE_ADDR, 32'hF);
    for (int c = 0; c < CARRIERS; c++)
      add_symbol(c, 13, 1'b0, 1'b1, 960, 0, c == 3);
    wait_released(0, 11);
    wait_cycles(60);
    if (enabled[3] !== 1'b1)
      fail("bench: carrier 3 not enabled at strobe 12");
    gate_open[3] = 1'b1;
    wait_released(3, released_total[3] + 1);
    check_all_status("after the early strobe");

    // after a core reset carriers 2 and 3 pick up an older symbol than 0 and 1
    auto_strobe = 1'b0;
    drain();
    cfg_write(ENABLE_ADDR, 32'hF);
    for (int c = 0; c < CARRIERS; c++) begin
      cut_plan(c);
      add_symbol(c, c < 2 ? 15 : 14, 1'b0, 1'b0, 960, 0, 1'b1);
      for (int k = (c < 2 ? 16 : 15); k <= 19; k++)
        add_symbol(c, k, 1'b0, k == 19, 960);
    end
    for (int c = 0; c < CARRIERS; c++)
      wait_at_gate(c);
    core_reset(9, 3);
    wait_landed();
    strobe_min_period = 0;
    enable_by_strobe();
    for (int c = 0; c < CARRIERS; c++)
      gate_open[c] = 1'b1;
    // carriers 2 and 3 send 14 to 19, carriers 0 and 1 send 15 to 19
    target = released_total[0] + 5;
    wait_released(2, released_total[2] + 6);
    wait_released(0, target);
    auto_strobe = 1'b0;
    drain();
    check_all_status("after the core reset");

    // carrier 0 disabled at an early strobe while it sends symbol 20
    for (int c = 0; c < CARRIERS; c++)
      for (int k = 20; k <= 21; k++)
        add_symbol(c, k, 1'b0, k == 21, 960);
    strobe_min_period = 10 * 192 + 192;
    auto_strobe = 1'b1;
    wait_released(0, released_total[0] + 1);
    cfg_write(ENABLE_ADDR, 32'hE);
    wait_output_of(0, 20, 600);
    auto_strobe = 1'b0;
    manual_number = 21;
    manual_strobe = 1'b1;
    wait_cycles(4);
    drain();
    check_all_status("carriers end");
  endtask

  // SLOT SWITCH
  // E1 and E2: one entry dropped 32 cycles before the last beat of the
  // slot's last symbol, and the same entry written just after that beat
  task automatic edge_before_end(int t, int number, int address);
    logic [127:0] entry;
    longint taken;
    int distance [7];
    distance = '{96, 80, 64, 48, 40, 36, 32};
    for (int c = 0; c < CARRIERS; c++) begin
      wt_put(1'b1, header_word(c, t, address - 6));
      foreach (distance[i]) begin
        entry = random_entry();
        wt_put(1'b0, entry[63:0]);
        forever begin
          @(cycle_done);
          if (out_active[c] && sym[c][out_sym[c]].number == (number & 15) && sym[c][out_sym[c]].sent > 0 && beats_to_come(c) == distance[i] + 1)
            break;
        end
        wt_put(1'b0, entry[127:64], DROP);
      end
      taken = cycle;
      entry_head(c, t, address, entry);
      entry_head(c, t, address, entry);
      forever begin
        @(cycle_done);
        if (!out_active[c] && out_last_beat[c] == cycle && sym[c][out_sym[c]].number == (number & 15))
          break;
      end
      $display("carrier %0d: entry dropped %0d cycles before the last beat of symbol %0d", c, cycle - taken, number);
      wt_put(1'b0, entry[127:64], LAND);
      $display("carrier %0d: entry written %0d cycle after it", c, cycle - out_last_beat[c]);
    end
  endtask

  // E4 and E5: an entry just after the first beat of a symbol
  task automatic edge_after_first(int t, int number, int address, int expect_outcome);
    logic [127:0] entry;
    int r;
    for (int c = 0; c < CARRIERS; c++) begin
      entry = random_entry();
      forever begin
        r = out_sym[c];
        if (r >= 0 && sym[c][r].number == (number & 15) && sym[c][r].sent > 0)
          break;
        @(cycle_done);
      end
      wt_put(1'b1, header_word(c, t, address));
      wt_put(1'b0, entry[63:0]);
      wt_put(1'b0, entry[127:64], expect_outcome);
      $display("carrier %0d: entry %s %0d cycles after the first beat of symbol %0d", c, expect_outcome == DROP ? "dropped" : "written", cycle - sym[c][r].first_cycle, number);
    end
  endtask

  // E3: an entry written in the cycle before the layer mapper starts the slot
  task automatic edge_before_start(int t, int address);
    logic [127:0] entry;
    for (int c = 0; c < CARRIERS; c++) begin
      wait_at_gate(c);
      entry_head(c, t, address, entry);
      wt_put(1'b0, entry[127:64], LAND, c);
    end
  endtask

  task automatic test_slot_switch();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    n_prb = '{9, 10, 11, 12};
    for (int c = 0; c < CARRIERS; c++)
      shift[c] = 5 + urand(6);
    bring_up(n_prb, shift);
    for (int c = 0; c < CARRIERS; c++) begin
      add_slot_symbols(c, 1, 2, n_prb[c], 1'b0, 1'b1);
      add_symbol(c, 3, 1'b1, 1'b0, 96 * n_prb[c], 0, 1'b1);
      add_symbol(c, 4, 1'b1, 1'b1, 96 * n_prb[c]);
      add_symbol(c, 5, 1'b0, 1'b0, 96 * n_prb[c], 0, 1'b1);
      add_symbol(c, 6, 1'b0, 1'b1, 96 * n_prb[c]);
      add_symbol(c, 7, 1'b0, 1'b0, 96 * n_prb[c], 0, 1'b1);
      add_symbol(c, 8, 1'b0, 1'b1, 96 * n_prb[c]);
      add_slot_symbols(c, 9, 2, n_prb[c], 1'b1, 1'b0);
      add_slot_symbols(c, 11, 2, n_prb[c], 1'b0, 1'b1);
      add_symbol(c, 13, 1'b1, 1'b1, 96 * n_prb[c], 0, 1'b1);
    end
    enable_by_strobe();

    // slot A (parity 0) and B (parity 1)
    edge_before_start(1, 7);
    edge_before_end(0, 2, 20);
    edge_after_first(1, 3, 7, DROP);
    edge_before_start(0, 12);
    edge_before_end(1, 4, 28);

    // an empty slot of parity 1 between slots C and E: table 0 reloaded whole
    for (int c = 0; c < CARRIERS; c++)
      wait_released(c, 6);
    drain();
    check_all_status("both tables free after slot C");
    for (int c = 0; c < CARRIERS; c++)
      load_table(c, 0, 0, 192);
    edge_before_start(0, 14);
    edge_after_first(0, 7, 14, DROP);
    wait_output_of(3, 7, 700);
    check_status(3, "table 0 in use in slot E");

    // slot F ends without slot_end: table 1 opens with slot G's first beat
    edge_after_first(1, 11, 15, LAND);
    edge_before_start(1, 16);
    for (int c = 0; c < CARRIERS; c++)
      wait_released(c, 13);
    auto_strobe = 1'b0;
    drain();
    check_all_status("slot_switch end");
  endtask

  // CASE SWEEP
  task automatic load_case(int c, string name);
    int lm_count;
    int wt_count;
    int bp_count;
    for (int i = 0; i < 6; i++)
      load_cfg[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, name, ".cfg.hex"}, load_cfg);
    if (load_cfg[5] === 32'hFFFF_FFFF || $isunknown(load_cfg[5]))
      $fatal(1, "case %s: configuration file missing or short", name);
    lm_count = int'(load_cfg[2]);
    wt_count = int'(load_cfg[3]);
    bp_count = int'(load_cfg[4]);
    if (lm_count > CASE_LM || wt_count > CASE_WT || bp_count > CASE_BP)
      $fatal(1, "case %s is larger than the bench holds", name);
    load_lm[lm_count - 1] = 'x;
    load_bp[bp_count - 1] = 'x;
    load_wt[wt_count - 1] = 'x;
    $readmemh({case_dir, name, ".lm.hex"}, load_lm);
    $readmemh({case_dir, name, ".bp.hex"}, load_bp);
    $readmemh({case_dir, name, ".wt.hex"}, load_wt);
    if ($isunknown(load_lm[lm_count - 1]) || $isunknown(load_bp[bp_count - 1]) || $isunknown(load_wt[wt_count - 1]))
      $fatal(1, "case %s: a data file is short", name);
    for (int i = 0; i < lm_count; i++)
      case_lm[c][i] = load_lm[i];
    for (int i = 0; i < bp_count; i++)
      case_bp[c][i] = load_bp[i];
    case_name[c] = name;
    case_lm_count[c] = lm_count;
    case_bp_count[c] = bp_count;
    case_next[c] = 0;
    case_bp_next[c] = 0;
    if (int'(load_cfg[0]) != apb_n_prb[c])
      cfg_write(carrier_addr(c, N_PRB_REG), load_cfg[0]);
    if (int'(load_cfg[1]) != apb_shift[c])
      cfg_write(carrier_addr(c, ROUND_SHIFT_REG), load_cfg[1]);
    for (int i = 0; i < wt_count; i++)
      wt_put(load_wt[i][64], load_wt[i][64] ? {load_wt[i][63:2], 2'(c)} : load_wt[i][63:0]);
    $display("case %s on carrier %0d: %0d layer-mapper beats, %0d beam-port beats", name, c, lm_count, bp_count);
  endtask

  task automatic play_round(string names [CARRIERS], int count);
    logic [3:0] used;
    used = '0;
    for (int c = 0; c < count; c++)
      used[c] = 1'b1;
    for (int c = 0; c < count; c++)
      load_case(c, names[c]);
    if (apb_enable != used)
      cfg_write(ENABLE_ADDR, 32'(used));
    for (int c = 0; c < count; c++)
      case_mode[c] = 1'b1;
    enable_by_strobe();
    wait_more_released(2, used);
    auto_strobe = 1'b0;
    drain();
    for (int c = 0; c < count; c++) begin
      if (case_bp_next[c] != case_bp_count[c])
        fail($sformatf("case %s: %0d of %0d beam-port beats seen", names[c], case_bp_next[c], case_bp_count[c]));
      if (case_next[c] != case_lm_count[c])
        fail($sformatf("case %s: %0d of %0d layer-mapper beats taken", names[c], case_next[c], case_lm_count[c]));
      case_mode[c] = 1'b0;
    end
  endtask

  task automatic test_nprb_sweep();
    string first [CARRIERS];
    string second [CARRIERS];
    string third [CARRIERS];
    first = '{"prb78", "prb3", "prb9", "prb10"};
    second = '{"prb38", "prb12", "prb13", "prb15"};
    third = '{"prb16", "", "", ""};
    $display("cases from %s", case_dir);
    power_on();
    play_round(first, 4);
    check_all_status("first round");
    core_reset(4);
    wait_landed();
    play_round(second, 4);
    check_all_status("second round");
    core_reset(4);
    wait_landed();
    play_round(third, 1);
    check_all_status("third round");
  endtask

  // LATENCY
  task automatic test_latency();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    logic [127:0] entry;
    int ticket;
    n_prb = '{11, 12, 13, 14};
    shift = '{9, 9, 6, 9};
    bring_up(n_prb, shift);
    gap_check_on = 1'b1;
    for (int c = 0; c < CARRIERS; c++)
      add_slot_symbols(c, 1, 4, n_prb[c], 1'b0, 1'b1);
    enable_by_strobe();

    // ROUND_SHIFT of carrier 1 written while symbol 2 is taken in and sent
    wait_input_of(1, 2, 600);
    cfg_write(carrier_addr(1, ROUND_SHIFT_REG), 4);
    for (int c = 0; c < CARRIERS; c++)
      wait_released(c, 4);
    auto_strobe = 1'b0;
    drain();
    check_all_status("before the weight reset");

    // a load of carrier 1 table 0 cut by a core reset between the halves of
    // entry 10, with the second half held on wt through the reset; entries 0
    // to 31 are read at these sizes
    wt_put(1'b1, header_word(1, 0, 0));
    for (int i = 0; i < 10; i++) begin
      entry = random_entry();
      wt_put(1'b0, entry[63:0]);
      wt_put(1'b0, entry[127:64]);
    end
    entry = random_entry();
    wt_put(1'b0, entry[63:0]);
    wait_cycles(32);
    core_reset_assert();
    wait_cycles(1);
    ticket = wt_post(1'b0, entry[127:64]);
    wait_cycles(6);
    if (wt_valid !== 1'b1)
      fail("bench: the held weight beat is not offered during the reset");
    core_reset_release(1);
    while (wt_beats_taken < ticket)
      @(cycle_done);
    for (int i = 0; i < 30; i++) begin
      entry = random_entry();
      wt_put(1'b0, entry[63:0]);
      wt_put(1'b0, entry[127:64]);
    end
    wt_put(1'b0, random_beat());
    load_table(2, 1, 0, 10);
    wait_landed();

    for (int c = 0; c < CARRIERS; c++) begin
      add_slot_symbols(c, 5, 2, n_prb[c], 1'b0, 1'b1);
      add_slot_symbols(c, 7, 2, n_prb[c], 1'b1, 1'b1);
    end
    enable_by_strobe();
    for (int c = 0; c < CARRIERS; c++)
      wait_released(c, 8);
    auto_strobe = 1'b0;
    drain();
    check_all_status("latency end");
  endtask

  // TIES (release 1.1)
  // Each carrier sends one symbol of 2 PRBs for each round shift: carrier c
  // takes shifts c + 1, c + 5, c + 9 and c + 13, and carrier 3 takes 0 last.
  // Weights and layer data are crafted so that chosen sums fall exactly on a
  // tie, one away from it, or on a tie at a saturation edge. Port g (0 to 3)
  // has terms on layers 4g to 4g + 3 with wi = -512, -512, -512, 1 and
  // wq = 0, so each element of its beat is a sum of its own,
  // -512 * (x0 + x1 + x2) + x3. Port 4 + g has the same layers with
  // wi = wq = -512, whose I sums 512 * sum(xq - xi) reach the edges of the
  // large shifts in steps of 512. A slot is one layer group of one pair,
  // read by one of these ports. The other ports hold random entries. Every
  // beat is checked by the bench's model as in every run, and each aimed
  // sum is checked once more here, from the specification's words: the
  // nearest integer, a tie to the even one, then saturation.
  function automatic longint tie_saturate(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint nearest_even(longint acc, int shift);
    longint kept;
    longint rest;
    longint half;
    if (shift == 0)
      return tie_saturate(acc);
    kept = acc >>> shift;
    rest = acc - (kept <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (rest > half || (rest == half && kept[0]))
      kept = kept + 1;
    return tie_saturate(kept);
  endfunction

  // release 1.0, for the report only
  function automatic longint half_up(longint acc, int shift);
    if (shift == 0)
      return tie_saturate(acc);
    return tie_saturate((acc + (64'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  function automatic logic [127:0] tie_entry(int g, bit coarse);
    logic [127:0] entry;
    entry = {rand64(), rand64()};
    for (int k = 0; k < 4; k++) begin
      entry[20*k +: 10] = (coarse || k < 3) ? 10'h200 : 10'h001;
      entry[20*k + 10 +: 10] = coarse ? 10'h200 : 10'h000;
      entry[80 + 4*k +: 4] = 4'(4 * g + k);
      entry[96 + k] = 1'b1;
    end
    return entry;
  endfunction

  function automatic void tie_put(int c, int q, int layer, int field, longint value);
    ties_lm[c][layer * TIES_PAIRS + q][16*field +: 16] = 16'(value);
  endfunction

  // splits value into count parts from low to high each, or returns 0
  function automatic bit tie_split(longint value, int count, longint low, longint high, output longint parts [4]);
    longint rest;
    rest = value;
    for (int k = 0; k < count; k++) begin
      parts[k] = rest / (count - k);
      rest -= parts[k];
      if (parts[k] > high || parts[k] < low)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void tie_add(int c, longint acc, int kind);
    tie_acc[c][tie_count[c]] = acc;
    tie_kind[c][tie_count[c]] = kind;
    tie_count[c]++;
  endfunction

  // the sum that the crafted data and the entry give, from the formula
  function automatic longint tie_sum(int c, int beat, int element);
    logic [127:0] entry;
    logic [63:0]  word;
    longint       acc_i;
    longint       acc_q;
    longint       x_i;
    longint       x_q;
    longint       w_i;
    longint       w_q;
    int           q;
    int           half;
    q = beat / 32;
    half = element / 2;
    entry = ties_entry[beat % 32];
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < 4; k++) begin
      if (!entry[96 + k])
        continue;
      word = ties_lm[c][int'(entry[80 + 4*k +: 4]) * TIES_PAIRS + q];
      x_i = longint'($signed(word[32*half +: 16]));
      x_q = longint'($signed(word[32*half + 16 +: 16]));
      w_i = longint'($signed(entry[20*k +: 10]));
      w_q = longint'($signed(entry[20*k + 10 +: 10]));
      acc_i += x_i * w_i - x_q * w_q;
      acc_q += x_i * w_q + x_q * w_i;
    end
    return element % 2 == 0 ? acc_i : acc_q;
  endfunction

  // the aimed sums of one symbol and the layer data that reach them
  function automatic void ties_prepare(int c, int shift);
    int kept [10];
    int edges [5];
    int fine_slot;
    int fine_used;
    int coarse_slot;
    int coarse_used;
    int placed;
    longint acc;
    longint coarse;
    longint parts [4];
    longint d;
    int q;
    int g;
    int field;
    kept = '{0, -1, 2, 3, -2, -3, 682, 683, -682, -683};
    edges = '{32766, 32767, -32767, -32768, -32769};
    tie_count[c] = 0;
    tie_shift[c] = shift;
    if (shift == 0) begin
      tie_add(c, 5, TIE_PLAIN);
      tie_add(c, -5, TIE_PLAIN);
      tie_add(c, 32767, TIE_PLAIN);
      tie_add(c, 32768, TIE_PLAIN);
      tie_add(c, -32768, TIE_PLAIN);
      tie_add(c, -32769, TIE_PLAIN);
    end
    else begin
      foreach (kept[i]) begin
        acc = longint'(kept[i]) * (64'sd1 <<< shift) + (64'sd1 <<< (shift - 1));
        tie_add(c, acc, kept[i] % 2 == 0 ? TIE_EVEN : TIE_ODD);
        if (kept[i] == 2 || kept[i] == -3) begin
          tie_add(c, acc - 1, TIE_NEAR);
          tie_add(c, acc + 1, TIE_NEAR);
        end
      end
      foreach (edges[i])
        tie_add(c, longint'(edges[i]) * (64'sd1 <<< shift) + (64'sd1 <<< (shift - 1)), TIE_EDGE);
    end

    for (int i = 0; i < TIES_BEATS; i++)
      ties_lm[c][i] = random_beat();
    fine_slot = 0;
    fine_used = 0;
    coarse_slot = TIES_SLOTS - 1;
    coarse_used = 0;
    placed = 0;
    for (int i = 0; i < tie_count[c]; i++) begin
      acc = tie_acc[c][i];
      // fine: x3 takes the rest of a multiple of 512
      coarse = -((acc + 256) >>> 9);
      if (fine_slot < coarse_slot && tie_split(coarse, 3, -32768, 32767, parts)) begin
        q = fine_slot / 4;
        g = fine_slot % 4;
        field = fine_used;
        for (int k = 0; k < 3; k++)
          tie_put(c, q, 4*g + k, field, parts[k]);
        tie_put(c, q, 4*g + 3, field, acc + 512 * coarse);
        tie_beat[c][placed] = 32 * q + g;
        tie_element[c][placed] = field;
        fine_used++;
        if (fine_used == 4) begin
          fine_used = 0;
          fine_slot++;
        end
      end
      // coarse: each term gives 512 * (xq - xi), an I sum and its Q beside it
      else if (acc % 512 == 0 && coarse_slot > fine_slot && tie_split(acc / 512, 4, -65535, 65535, parts)) begin
        q = coarse_slot / 4;
        g = coarse_slot % 4;
        for (int k = 0; k < 4; k++) begin
          d = parts[k];
          tie_put(c, q, 4*g + k, 2 * coarse_used, d >= 0 ? -32768 : -32768 - d);
          tie_put(c, q, 4*g + k, 2 * coarse_used + 1, d >= 0 ? d - 32768 : -32768);
        end
        tie_beat[c][placed] = 32 * q + 4 + g;
        tie_element[c][placed] = 2 * coarse_used;
        coarse_used++;
        if (coarse_used == 2) begin
          coarse_used = 0;
          coarse_slot--;
        end
      end
      else begin
        $display("ties: carrier %0d round shift %0d: sum %0d is beyond the largest sum that the formats give (2^27 - 2048), not sent", c, shift, acc);
        continue;
      end
      tie_acc[c][placed] = acc;
      tie_kind[c][placed] = tie_kind[c][i];
      placed++;
    end
    tie_count[c] = placed;
  endfunction

  function automatic void ties_check(int c);
    longint acc;
    longint seen;
    longint wanted;
    longint old_rule;
    int shift;
    int differ;
    int wrong;
    int beat;
    string kinds [5];
    kinds = '{"tie, kept value even", "tie, kept value odd", "one away from a tie", "tie at a saturation edge", "no shift"};
    shift = tie_shift[c];
    differ = 0;
    wrong = 0;
    if (ties_seen_count[c] != 32 * TIES_PAIRS)
      fail($sformatf("ties: carrier %0d sent %0d beats at round shift %0d, %0d expected", c, ties_seen_count[c], shift, 32 * TIES_PAIRS));
    for (int i = 0; i < tie_count[c]; i++) begin
      beat = tie_beat[c][i];
      acc = tie_sum(c, beat, tie_element[c][i]);
      if (acc != tie_acc[c][i])
        bench_fault($sformatf("ties: crafted sum is %0d, %0d aimed at", acc, tie_acc[c][i]));
      seen = longint'($signed(ties_seen[c][beat][16*tie_element[c][i] +: 16]));
      wanted = nearest_even(acc, shift);
      old_rule = half_up(acc, shift);
      ties_checked++;
      if (tie_kind[c][i] != TIE_NEAR && tie_kind[c][i] != TIE_PLAIN)
        ties_at_tie++;
      if (wanted != old_rule) begin
        differ++;
        ties_unlike_1_0++;
      end
      if (seen != wanted) begin
        wrong++;
        ties_wrong++;
        fail($sformatf("ties: carrier %0d round shift %0d sum %0d (%s, pair %0d port %0d element %0d): saw %0d, expected %0d (release 1.0 gives %0d)",
                       c, shift, acc, kinds[tie_kind[c][i]], beat / 32, beat % 32, tie_element[c][i], seen, wanted, old_rule));
      end
    end
    $display("ties: carrier %0d round shift %0d: %0d sums checked, %0d where release 1.0 rounds otherwise, %0d wrong",
             c, shift, tie_count[c], differ, wrong);
    ties_shifts_done++;
  endfunction

  // beats of the symbol that each carrier sends in the ties run
  always @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (ties_mode[c] && rst_n === 1'b1 && bp_valid[c] === 1'b1) begin
        if (bp_symbol_start[c] === 1'b1)
          ties_seen_count[c] = 0;
        if (ties_seen_count[c] < 32 * TIES_PAIRS)
          ties_seen[c][ties_seen_count[c]] = bp_data[64*c +: 64];
        ties_seen_count[c]++;
      end
    end
  end

  task automatic test_ties();
    int shift;
    error_limit = 1000;
    for (int p = 0; p < 32; p++)
      ties_entry[p] = p < 8 ? tie_entry(p % 4, p >= 4) : random_entry();
    power_on();
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), TIES_N_PRB);
    for (int c = 0; c < CARRIERS; c++) begin
      wt_put(1'b1, header_word(c, 0, 0));
      for (int p = 0; p < 32; p++) begin
        wt_put(1'b0, ties_entry[p][63:0]);
        wt_put(1'b0, ties_entry[p][127:64]);
      end
    end
    cfg_write(ENABLE_ADDR, 32'hF);
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        shift = (round == 3 && c == 3) ? 0 : 4 * round + c + 1;
        cfg_write(carrier_addr(c, ROUND_SHIFT_REG), shift);
        ties_prepare(c, shift);
        ties_mode[c] = 1'b1;
        add_symbol(c, round + 1, 1'b0, 1'b0, 96 * TIES_N_PRB);
      end
      if (round == 0)
        enable_by_strobe();
      else
        auto_strobe = 1'b1;
      for (int c = 0; c < CARRIERS; c++)
        wait_released(c, round + 1);
      auto_strobe = 1'b0;
      drain();
      for (int c = 0; c < CARRIERS; c++)
        ties_check(c);
    end
    if (ties_shifts_done != 16)
      fail($sformatf("ties: %0d symbols checked, 16 expected", ties_shifts_done));
    $display("ties: %0d sums checked over round shifts 0 to 15, %0d of them at a tie, %0d where release 1.0 rounds otherwise, %0d wrong",
             ties_checked, ties_at_tie, ties_unlike_1_0, ties_wrong);
    check_all_status("ties end");
  endtask

  // RELEASE ORDER
  // Every carrier holds symbols that arrive out of step with the
  // strobes, which come ORDER_PERIOD cycles apart. Cases 1 and 2 run at 8
  // PRBs. Case 1: after an enabling strobe 0, symbol 5 and then symbol 2,
  // and strobes 1 to 5. Symbol 2 leaves at strobe 2 although symbol 5 came
  // first, and symbol 5 waits for strobe 5. Case 2: after an enabling strobe
  // 3, symbol 4 and then symbol 5, the last of its slot, and strobes 5 and
  // 6. Strobe 5 releases symbol 5 and discards symbol 4. Cases 3 and 4 run
  // at 9 PRBs, one full bundle and one of 1 PRB per symbol, so that the held
  // symbol that came first keeps a grid region that the other one needs.
  // Case 3: after an enabling strobe 4, symbol 5 and then symbol 6, and
  // strobes 6 and 7. Strobe 6 releases symbol 6 and discards symbol 5, and
  // strobe 7 is late. Case 4: after an enabling strobe 5, symbol 7 and then
  // symbol 6, and strobes 6 and 7. Symbol 6 leaves at strobe 6 while symbol
  // 7 waits for strobe 7. Case 5 runs at 9 PRBs: after an enabling strobe
  // 4, symbols 5, 7, 8, 6, 4 and 9, and strobes 6 to 9. Strobe 6 finds no
  // symbol 6 and discards symbol 5 while symbol 7 waits, and the second
  // bundle of symbol 7 comes in only after that. Symbols 6 and 4 come in
  // stale. Symbols 7, 8 and 9 can leave whole at their strobes only if
  // every region of the discarded symbols was freed. Case 6 mixes 5 and 9
  // PRBs so that five tags wait at once: after an enabling strobe 3, symbol
  // 6 of 5 PRBs, symbols 9, 5 and 8 of 9 PRBs, each cut after its first
  // bundle, and symbol 7 of 5 PRBs. Strobe 4 finds nothing, and strobes 5
  // to 9 each release a symbol from behind the tags of the others. Case 7
  // runs at 17 PRBs: after an enabling strobe 3, symbol 5 cut after two
  // bundles and symbol 4. Strobe 5 releases symbol 5, symbol 4 comes in
  // stale while symbol 5 is still sent, and the strobes 3 and 4 that follow
  // must not bring it back. Case 8 runs at 9 PRBs: after an enabling strobe
  // 4, symbols 2, 3 and 4 come in stale, so the tag of each partial bundle
  // arrives after its symbol's first bundle was discarded, and symbols 6
  // and 7 follow. Strobe 5 is late, and symbols 6 and 7 can leave whole at
  // strobes 6 and 7 only if the three partial bundles freed their regions.
  // Case 9 runs at 9 PRBs, with 5 PRBs for symbols that must hold P, and
  // queues the partial bundle of a stale symbol behind three, two and one
  // waiting tags: after an enabling strobe 4, symbol 6, symbol 7 cut after
  // its first bundle and the stale symbol 3, and strobes 6 and 7; then symbol
  // 9 cut the same way and the stale symbol 5, and strobe 9; then symbol 10,
  // the stale symbol 8 and symbol 11, and strobes 10 and 11. A partial bundle
  // left in the queue would be sent with a later symbol. Case 10 runs at 16
  // PRBs, two full bundles per symbol, with strobes ORDER_STREAM_PERIOD
  // apart: after an enabling strobe 3, the stale symbol 2 and symbols 4, 5
  // and 6, and strobes 4 to 6. The second bundle of symbol 2 is taken in
  // with nothing else waiting. If its region were kept, each symbol would
  // send its second bundle only after its first had been read, and the
  // strobe after it would find the carrier still busy.
  // A core reset comes between the cases. Beats and flags are judged as in
  // every run. The status is also read after strobe 2, with the LATE of
  // strobe 1 cleared, and after the first releasing strobe of cases 2 to 4,
  // so that a LATE of that strobe shows. At the end of each case every
  // symbol due must have left whole at the strobe with its number.
  localparam int ORDER_N_PRB = 8;
  localparam int ORDER_SPLIT_N_PRB = 9;     // one full bundle and one of 1 PRB
  localparam int ORDER_SMALL_N_PRB = 5;     // one bundle, placed in P
  localparam int ORDER_LONG_N_PRB = 17;     // two full bundles and one of 1 PRB
  localparam int ORDER_FULL_N_PRB = 16;     // two full bundles, no partial one

  // The source of case 7 pauses after the first bundle of symbol 5, so that
  // the second lands about 400 cycles after the first has been read. Symbol
  // 4 then comes in before strobe 3, and symbol 5 is still sent after it.
  localparam int ORDER_PAUSE = 3400;
  localparam int ORDER_PERIOD = 3044;

  // A 16-PRB symbol sends for 3,072 cycles after L_release. With one full
  // region it stalls about 750 cycles between its bundles, while the
  // second bundle is taken in, so the period is set midway between.
  localparam int ORDER_STREAM_PERIOD = 3500;
  longint order_strobe_at [16];

  // a strobe with this number, a period after the last one unless it
  // enables the carriers
  task automatic order_strobe(int number, bit enabling = 1'b0, int period = ORDER_PERIOD);
    if (!enabling) begin
      if (cycle + 2 > last_strobe_cycle + period)
        bench_fault($sformatf("strobe %0d comes %0d cycles after the last one", number, cycle + 2 - last_strobe_cycle));
      while (cycle + 2 < last_strobe_cycle + period)
        @(cycle_done);
    end
    manual_number = number;
    manual_strobe = 1'b1;
    wait_cycles(2);
    if (last_strobe_cycle != cycle || last_strobe_number != number)
      bench_fault($sformatf("strobe %0d not taken when placed", number));
    order_strobe_at[number] = last_strobe_cycle;
  endtask

  // counts the carriers whose last symbol with this number left whole at its strobe
  function automatic int order_released(string where, int number);
    int r;
    int good;
    good = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      r = record_of(c, number);
      if (r < 0 || sym[c][r].state != RELEASED || sym[c][r].release_cycle != order_strobe_at[number])
        fail($sformatf("%s: carrier %0d did not release symbol %0d at strobe %0d", where, c, number, number));
      else if (!sym[c][r].finished || sym[c][r].sent != output_beats(c, r))
        fail($sformatf("%s: carrier %0d sent %0d of the %0d beats of symbol %0d", where, c, sym[c][r].sent, output_beats(c, r), number));
      else
        good++;
    end
    return good;
  endfunction

  // counts the carriers whose last symbol with this number was discarded
  function automatic int order_discarded(string where, int number);
    int r;
    int good;
    good = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      r = record_of(c, number);
      if (r < 0 || sym[c][r].state != DISCARDED || sym[c][r].sent != 0)
        fail($sformatf("%s: carrier %0d did not discard symbol %0d", where, c, number));
      else
        good++;
    end
    return good;
  endfunction

  // the sources have taken every symbol in before the first strobe that judges them
  task automatic order_inputs_taken(string where);
    for (int c = 0; c < CARRIERS; c++)
      if (!source_idle(c) || in_sym[c] < 0 || !sym[c][in_sym[c]].closed)
        bench_fault($sformatf("%s: carrier %0d has not taken its symbols in", where, c));
  endtask

  // Only first bundles are required before the strobe, because at 9 PRBs
  // the second bundle of the symbol that came last waits for a grid region
  // that the strobe frees.
  task automatic order_first_bundle_taken(string where, int number);
    int r;
    for (int c = 0; c < CARRIERS; c++) begin
      r = find_held(c, number);
      if (r < 0 || complete_bundles(c, r) == 0)
        bench_fault($sformatf("%s: carrier %0d has not taken in the first bundle of symbol %0d", where, c, number));
    end
  endtask

  task automatic order_released_since(string where, int earlier [CARRIERS], int count);
    for (int c = 0; c < CARRIERS; c++)
      if (released_total[c] - earlier[c] != count)
        fail($sformatf("%s: carrier %0d released %0d symbols, %0d expected", where, c, released_total[c] - earlier[c], count));
  endtask

  task automatic test_release_order();
    int n_prb [CARRIERS];
    int shift [CARRIERS];
    int earlier [CARRIERS];
    int first;
    int second;
    int third;
    error_limit = 64;                       // every case reports on every carrier
    n_prb = '{ORDER_N_PRB, ORDER_N_PRB, ORDER_N_PRB, ORDER_N_PRB};
    for (int c = 0; c < CARRIERS; c++)
      shift[c] = 4 + urand(8);
    bring_up(n_prb, shift);

    // case 1: symbol 2 held behind symbol 5
    earlier = released_total;
    order_strobe(0, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 5, 1'b0, 1'b0, 96 * ORDER_N_PRB);
      add_symbol(c, 2, 1'b0, 1'b0, 96 * ORDER_N_PRB);
    end
    wait_cycles(ORDER_PERIOD - 100);
    order_inputs_taken("release_order case 1");
    order_strobe(1);
    for (int c = 0; c < CARRIERS; c++)
      clear_status(c, 3'b010);
    order_strobe(2);
    check_all_status("release_order case 1, strobe 2");
    for (int number = 3; number <= 5; number++)
      order_strobe(number);
    drain();
    order_released_since("release_order case 1", earlier, 2);
    first = order_released("release_order case 1", 2);
    second = order_released("release_order case 1", 5);
    $display("release_order case 1: symbol 2 left whole at strobe 2 on %0d of 4 carriers, symbol 5 at strobe 5 on %0d of 4", first, second);
    check_all_status("release_order case 1 end");

    // case 2: strobe 5 after an enabling strobe 3 skips symbol 4
    core_reset(4);
    wait_landed();
    earlier = released_total;
    order_strobe(3, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 4, 1'b0, 1'b0, 96 * ORDER_N_PRB);
      add_symbol(c, 5, 1'b0, 1'b1, 96 * ORDER_N_PRB);
    end
    wait_cycles(ORDER_PERIOD - 100);
    order_inputs_taken("release_order case 2");
    order_strobe(5);
    check_all_status("release_order case 2, strobe 5");
    order_strobe(6);
    drain();
    order_released_since("release_order case 2", earlier, 1);
    first = order_discarded("release_order case 2", 4);
    second = order_released("release_order case 2", 5);
    $display("release_order case 2: symbol 4 discarded on %0d of 4 carriers, symbol 5 left whole at strobe 5 on %0d of 4", first, second);
    check_all_status("release_order case 2 end");

    // case 3: strobe 6 after an enabling strobe 4 skips symbol 5
    core_reset(4);
    wait_landed();
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SPLIT_N_PRB);
    earlier = released_total;
    order_strobe(4, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 5, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 6, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
    end
    wait_cycles(ORDER_PERIOD - 100);
    order_first_bundle_taken("release_order case 3", 5);
    order_first_bundle_taken("release_order case 3", 6);
    order_strobe(6);
    check_all_status("release_order case 3, strobe 6");
    order_strobe(7);
    // The output gets one strobe period to finish, because a bundle that
    // never gets a grid region would otherwise hold drain() past the watchdog.
    drain(ORDER_PERIOD);
    order_released_since("release_order case 3", earlier, 1);
    first = order_discarded("release_order case 3", 5);
    second = order_released("release_order case 3", 6);
    $display("release_order case 3: symbol 5 discarded on %0d of 4 carriers, symbol 6 left whole at strobe 6 on %0d of 4", first, second);
    check_all_status("release_order case 3 end");

    // case 4: symbol 6 released from behind a held symbol 7
    core_reset(4);
    wait_landed();
    earlier = released_total;
    order_strobe(5, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 7, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 6, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
    end
    wait_cycles(ORDER_PERIOD - 100);
    order_first_bundle_taken("release_order case 4", 7);
    order_first_bundle_taken("release_order case 4", 6);
    order_strobe(6);
    check_all_status("release_order case 4, strobe 6");
    order_strobe(7);
    drain(ORDER_PERIOD);
    order_released_since("release_order case 4", earlier, 2);
    first = order_released("release_order case 4", 6);
    second = order_released("release_order case 4", 7);
    $display("release_order case 4: symbol 6 left whole at strobe 6 on %0d of 4 carriers, symbol 7 at strobe 7 on %0d of 4", first, second);
    check_all_status("release_order case 4 end");

    // case 5: symbol 5 discarded by strobe 6 while symbol 7 waits
    core_reset(4);
    wait_landed();
    earlier = released_total;
    order_strobe(4, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 5, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 7, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 8, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 6, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 4, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 9, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
    end
    wait_cycles(ORDER_PERIOD - 100);
    order_first_bundle_taken("release_order case 5", 5);
    order_first_bundle_taken("release_order case 5", 7);
    order_strobe(6);
    check_all_status("release_order case 5, strobe 6");
    for (int number = 7; number <= 9; number++)
      order_strobe(number);
    drain(ORDER_PERIOD);
    order_released_since("release_order case 5", earlier, 3);
    first = order_discarded("release_order case 5", 5) + order_discarded("release_order case 5", 6) + order_discarded("release_order case 5", 4);
    second = order_released("release_order case 5", 7);
    third = order_released("release_order case 5", 8) + order_released("release_order case 5", 9);
    $display("release_order case 5: symbols 5, 6 and 4 discarded in %0d of 12, symbol 7 left whole at strobe 7 on %0d of 4 carriers, symbols 8 and 9 at their strobes in %0d of 8", first, second, third);
    check_all_status("release_order case 5 end");

    // case 6: cut symbols released from behind other tags
    core_reset(4);
    wait_landed();
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SMALL_N_PRB);
    earlier = released_total;
    order_strobe(3, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 6, 1'b0, 1'b0, 96 * ORDER_SMALL_N_PRB);
      add_symbol(c, 9, 1'b0, 1'b0, 768);
      add_symbol(c, 5, 1'b0, 1'b0, 768);
      add_symbol(c, 8, 1'b0, 1'b0, 768);
      add_symbol(c, 7, 1'b0, 1'b0, 96 * ORDER_SMALL_N_PRB);
    end

    // symbols 9, 5 and 8 at 9 PRBs
    for (int c = 0; c < CARRIERS; c++)
      wait_input_of(c, 6, 1);
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SPLIT_N_PRB);
    order_strobe(4);
    order_first_bundle_taken("release_order case 6", 5);
    order_strobe(5);

    // symbol 7 at 5 PRBs
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SMALL_N_PRB);
    for (int number = 6; number <= 9; number++)
      order_strobe(number);
    drain(ORDER_PERIOD);
    order_released_since("release_order case 6", earlier, 5);
    first = 0;
    for (int number = 5; number <= 9; number++)
      first += order_released("release_order case 6", number);
    $display("release_order case 6: symbols 5 to 9 left whole at their strobes in %0d of 20", first);
    check_all_status("release_order case 6 end");

    // case 7: symbol 4 comes in stale while symbol 5 is sent, then strobe 3
    core_reset(4);
    wait_landed();
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_LONG_N_PRB);
    earlier = released_total;
    order_strobe(3, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 5, 1'b0, 1'b0, 2 * 768, 0, 1'b0, 768, ORDER_PAUSE);
      add_symbol(c, 4, 1'b0, 1'b0, 96 * ORDER_LONG_N_PRB);
    end
    wait_cycles(ORDER_PERIOD - 100);
    order_first_bundle_taken("release_order case 7", 5);
    order_strobe(5);
    order_strobe(3);
    order_strobe(4);
    drain(ORDER_PERIOD);
    order_released_since("release_order case 7", earlier, 1);
    first = order_released("release_order case 7", 5);
    second = order_discarded("release_order case 7", 4);
    $display("release_order case 7: symbol 5 left whole at strobe 5 on %0d of 4 carriers, symbol 4 discarded on %0d of 4", first, second);
    check_all_status("release_order case 7 end");

    // case 8: three stale symbols ahead of symbols 6 and 7
    core_reset(4);
    wait_landed();
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SPLIT_N_PRB);
    earlier = released_total;
    order_strobe(4, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      for (int number = 2; number <= 4; number++)
        add_symbol(c, number, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 6, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 7, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
    end
    order_strobe(5);
    check_all_status("release_order case 8, strobe 5");
    order_strobe(6);
    order_strobe(7);
    drain(ORDER_PERIOD);
    order_released_since("release_order case 8", earlier, 2);
    first = 0;
    for (int number = 2; number <= 4; number++)
      first += order_discarded("release_order case 8", number);
    second = order_released("release_order case 8", 6) + order_released("release_order case 8", 7);
    $display("release_order case 8: symbols 2, 3 and 4 discarded in %0d of 12, symbols 6 and 7 left whole at their strobes in %0d of 8", first, second);
    check_all_status("release_order case 8 end");

    // case 9: partial bundles of stale symbols behind three, two and one tags
    core_reset(4);
    wait_landed();
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SMALL_N_PRB);
    earlier = released_total;
    order_strobe(4, 1'b1);
    wait_cycles(46);

    // symbols 6 and 7 waiting, symbol 3 stale
    for (int c = 0; c < CARRIERS; c++)
      add_symbol(c, 6, 1'b0, 1'b0, 96 * ORDER_SMALL_N_PRB);
    for (int c = 0; c < CARRIERS; c++)
      wait_input_of(c, 6, 1);
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SPLIT_N_PRB);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 7, 1'b0, 1'b0, 768);
      add_symbol(c, 3, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
    end
    order_strobe(6);
    order_strobe(7);

    // symbol 9 waiting, symbol 5 stale
    // Symbol 9 starts 1,000 cycles after strobe 7, so that the marker of
    // symbol 7, taken about 1,500 cycles after that strobe, has left before
    // symbol 5 comes in.
    wait_cycles(1000);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 9, 1'b0, 1'b0, 768);
      add_symbol(c, 5, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
    end
    order_strobe(9);

    // symbol 10 waiting, symbol 8 stale, then symbol 11
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SMALL_N_PRB);
    for (int c = 0; c < CARRIERS; c++)
      add_symbol(c, 10, 1'b0, 1'b0, 96 * ORDER_SMALL_N_PRB);
    for (int c = 0; c < CARRIERS; c++)
      wait_input_of(c, 10, 1);
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_SPLIT_N_PRB);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 8, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
      add_symbol(c, 11, 1'b0, 1'b0, 96 * ORDER_SPLIT_N_PRB);
    end
    order_strobe(10);
    order_strobe(11);
    drain(ORDER_PERIOD);
    order_released_since("release_order case 9", earlier, 5);
    first = order_discarded("release_order case 9", 3) + order_discarded("release_order case 9", 5) + order_discarded("release_order case 9", 8);
    second = order_released("release_order case 9", 6) + order_released("release_order case 9", 7);
    for (int number = 9; number <= 11; number++)
      second += order_released("release_order case 9", number);
    $display("release_order case 9: symbols 3, 5 and 8 discarded in %0d of 12, symbols 6, 7 and 9 to 11 left whole at their strobes in %0d of 20", first, second);
    check_all_status("release_order case 9 end");

    // case 10: the stale symbol 2 ahead of symbols that stream back to back
    core_reset(4);
    wait_landed();
    for (int c = 0; c < CARRIERS; c++)
      cfg_write(carrier_addr(c, N_PRB_REG), ORDER_FULL_N_PRB);
    earlier = released_total;
    order_strobe(3, 1'b1);
    wait_cycles(46);
    for (int c = 0; c < CARRIERS; c++) begin
      add_symbol(c, 2, 1'b0, 1'b0, 96 * ORDER_FULL_N_PRB);
      for (int number = 4; number <= 6; number++)
        add_symbol(c, number, 1'b0, 1'b0, 96 * ORDER_FULL_N_PRB);
    end
    wait_cycles(ORDER_STREAM_PERIOD - 100);
    for (int number = 4; number <= 6; number++) begin
      order_first_bundle_taken("release_order case 10", number);
      order_strobe(number, 1'b0, ORDER_STREAM_PERIOD);
      if (number < 6)
        wait_cycles(ORDER_STREAM_PERIOD - 100);
    end
    drain(ORDER_STREAM_PERIOD);
    order_released_since("release_order case 10", earlier, 3);
    first = order_discarded("release_order case 10", 2);
    second = 0;
    for (int number = 4; number <= 6; number++)
      second += order_released("release_order case 10", number);
    $display("release_order case 10: symbol 2 discarded on %0d of 4 carriers, symbols 4 to 6 left whole at their strobes in %0d of 12", first, second);
    check_all_status("release_order case 10 end");
  endtask

  // WATCHDOG
  initial begin
    string name;
    real limit_ns;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    limit_ns = name == "workload" ? 150000.0 : 100000.0;
    #(limit_ns);
    $display("ERROR watchdog: %s still running after %0.0f ns", name, limit_ns);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // MAIN
  bit started = 1'b0;

  initial begin
    int seed;
    for (int c = 0; c < CARRIERS; c++) begin
      for (int r = 0; r < RECORDS; r++) begin
        sym[c][r].state = DISCARDED;
        sym[c][r].finished = 1'b1;
        sym[c][r].number = -1;
      end
    end
    for (int c = 0; c < CARRIERS; c++)
      for (int t = 0; t < 2; t++) begin
        tbl_use[c][t] = 1'b0;
        tbl_pending[c][t] = 0;
        tbl_maybe[c][t] = 1'b0;
        for (int a = 0; a < 256; a++)
          table_known[c][t][a] = 1'b0;
      end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("cases=%s", case_dir) && case_dir.len() > 0 &&
        case_dir.substr(case_dir.len() - 1, case_dir.len() - 1) != "/")
      case_dir = {case_dir, "/"};
    rng = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'hD1B54A32D192ED03;
    void'(rand64());
    $display("test %s, seed %0d", test_name, seed);

    started = 1'b1;
  end

  // One process for each run keeps each translated sequence small, which
  // keeps the simulator's build short.
  task automatic finish_run();
    if (l_release >= 0)
      $display("L_release %0d cycles", l_release);
    $display("%0d cycles, %0d strobes, %0d weight beats, %0d beam-port beats checked, %0d status reads compared",
             cycle, strobes_taken, wt_beats_taken, beats_checked, status_checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    $finish;
  endtask

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "framing") begin
      test_framing();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "carriers") begin
      test_carriers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "slot_switch") begin
      test_slot_switch();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "nprb_sweep") begin
      test_nprb_sweep();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ties") begin
      test_ties();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "release_order") begin
      test_release_order();
      finish_run();
    end
  end

  initial begin
    string names [12];
    bit known;
    wait (started);
    names = '{"workload", "stalls", "apb", "core_reset", "apb_reset", "framing", "carriers", "slot_switch", "nprb_sweep", "latency", "ties", "release_order"};
    known = 1'b0;
    foreach (names[i])
      if (names[i] == test_name)
        known = 1'b1;
    if (!known) begin
      $display("ERROR unknown test %s", test_name);
      $display("BENCH FAIL (unknown test)");
      $finish;
    end
  end

endmodule
