package rgm_enable_rules_pkg;

  localparam int PARTITIONS = 4;
  localparam int LANES = 8;
  localparam int BANKS = 16;
  localparam int QUARTERS = 4;
  localparam int DEPTH = 64;
  localparam int SCHEDULE = 32;   // cycles of a pair's lane schedule
  localparam int LANE_WORK = 11;  // cycles after a table read that lane 0 stays busy, 12 after a step 7 read
  localparam int REPORTS = 4;     // errors printed per rule and partition

  typedef bit [DEPTH-1:0] history_t;

  typedef enum int {
    NOT_A_GATE = 0,
    LANE_GATE,
    BANK_WRITE_GATE,
    BANK_READ_GATE,
    TABLE_GATE,
    DATA_GATE,
    ROTATE_GATE,
    OPERAND_GATE,
    ENTRY_GATE
  } gate_kind_t;

  // PINS NOW
  // Written by the watchers whenever a pin moves.
  logic bank_read_now [PARTITIONS][BANKS];
  logic bank_write_now [PARTITIONS][BANKS];
  logic table_ce_now [PARTITIONS][2];
  logic table_we_now [PARTITIONS][2];
  logic lane_gate_now [PARTITIONS][LANES];
  logic bank_write_gate_now [PARTITIONS][BANKS];
  logic bank_read_gate_now [PARTITIONS][BANKS];
  logic table_gate_now [PARTITIONS][2];
  logic data_gate_now [PARTITIONS][BANKS];
  logic rotate_gate_now [PARTITIONS][2][8];
  logic operand_gate_now [PARTITIONS][2][16];
  logic entry_gate_now [PARTITIONS][LANES][QUARTERS];

  // HISTORIES
  history_t bank_read [PARTITIONS][BANKS];         // ren_in high
  history_t bank_write [PARTITIONS][BANKS];        // wen_in high
  history_t grid_read [PARTITIONS];                // any bank read
  history_t read_buffer [PARTITIONS];              // operand buffer of the grid read of that cycle
  history_t table_ce [PARTITIONS][2];              // ce_in high
  history_t table_we [PARTITIONS][2];              // we_in high
  history_t table_read [PARTITIONS][2];            // ce_in not low and we_in not high
  history_t lane_enable [PARTITIONS][LANES];       // gate enables: not low
  history_t bank_write_gate [PARTITIONS][BANKS];
  history_t bank_read_gate [PARTITIONS][BANKS];
  history_t table_gate [PARTITIONS][2];
  history_t data_gate [PARTITIONS][BANKS];
  history_t rotate_gate [PARTITIONS][2][8];
  history_t operand_gate [PARTITIONS][2][16];
  history_t entry_gate [PARTITIONS][LANES][QUARTERS];
  history_t lane_reset;                            // the partitions' reset, from the core reset port
  bit       next_buffer [PARTITIONS];              // buffer that the next grid read loads
  bit       ready;                                 // the first reset has acted before this cycle
  longint   ready_cycles;                          // cycles judged so far

  // PLACES
  bit    bank_placed [PARTITIONS][BANKS];
  bit    table_placed [PARTITIONS][2];
  bit    lane_placed [PARTITIONS][LANES];
  bit    bank_write_gate_placed [PARTITIONS][BANKS];
  bit    bank_read_gate_placed [PARTITIONS][BANKS];
  bit    table_gate_placed [PARTITIONS][2];
  bit    data_gate_placed [PARTITIONS][BANKS];
  bit    rotate_gate_placed [PARTITIONS][2][8];
  bit    operand_gate_placed [PARTITIONS][2][16];
  bit    entry_gate_placed [PARTITIONS][LANES][QUARTERS];
  localparam int KINDS = 9;
  int    gates_placed [KINDS];
  string gate_name [PARTITIONS][KINDS][64];        // instance name by partition, kind and unit

  longint table_reads_checked;
  longint lane_cycles_checked;
  longint gate_cycles_checked;

  // Whether partition P's two tables and all its grid banks were found.
  function automatic bit schedule_seen(int p);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!bank_placed[p][bank]) begin
        return 1'b0;
      end
    end
    return table_placed[p][0] && table_placed[p][1];
  endfunction

  // The number after KEY in PATH, as in u_carrier2 or g_lane[5], whether the
  // simulator shows the name as written, escaped or encoded; -1 if none.
  function automatic int number_after(string path, string key);
    int value;
    int found;
    found = -1;
    for (int at = 0; at + key.len() <= path.len(); at++) begin
      if (path.substr(at, at + key.len() - 1) == key) begin
        found = at + key.len();
      end
    end
    if (found < 0) begin
      return -1;
    end
    while (found < path.len() && !(path.getc(found) >= "0" && path.getc(found) <= "9")
           && (path.getc(found) == "[" || path.getc(found) == "_" || (path.getc(found) >= "A" && path.getc(found) <= "Z"))) begin
      found++;
    end
    if (found >= path.len() || !(path.getc(found) >= "0" && path.getc(found) <= "9")) begin
      return -1;
    end
    value = 0;
    while (found < path.len() && path.getc(found) >= "0" && path.getc(found) <= "9") begin
      value = 10 * value + int'(path.getc(found)) - int'("0");
      found++;
    end
    return value;
  endfunction

  function automatic bit contains(string path, string key);
    for (int at = 0; at + key.len() <= path.len(); at++) begin
      if (path.substr(at, at + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Cycles from the last grid read before the cycle AGO cycles back to that
  // cycle (1 to 32 within a lane schedule), or 0 if there is none in the
  // history.
  function automatic int since_schedule(int p, int ago);
    for (int back = 1; ago + back < DEPTH; back++) begin
      if (grid_read[p][ago + back]) begin
        return back;
      end
    end
    return 0;
  endfunction

  // Whether the partitions' reset was asserted in any cycle from NEAR to FAR
  // cycles back.
  function automatic bit reset_between(int near, int far);
    for (int ago = near; ago <= far; ago++) begin
      if (lane_reset[ago]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Whether a table of partition P was read AGO cycles back as the first of
  // a group of eight in its schedule (step 0, the read for lane 0's port).
  function automatic bit step0_read(int p, int ago);
    int since;
    if (!(table_read[p][0][ago] || table_read[p][1][ago])) begin
      return 1'b0;
    end
    since = since_schedule(p, ago);
    return since > 0 && (since - 1) % LANES == 0;
  endfunction

  // Whether the rules that look LOOKBACK cycles back may judge this cycle.
  function automatic bit judging(int lookback);
    return ready && ready_cycles > lookback;
  endfunction

endpackage

// CLOCK AND RESET
// The partitions' reset is modelled from the core reset port of the top: the
// port clears the three-stage synchroniser at once, which releases three
// edges after the port rises, and three registers follow it (reset_stage_n,
// carrier_reset_n and the partition's reset_n). The partitions are therefore
// in reset in cycle c (the cycle after edge c) exactly when the port was low
// at some time between the edges c-5 and c-2. The checkers run on this
// module's clock. Histories are written at the falling edge (bit 0 is the
// current cycle) and judged at the next rising edge. Every pin watched is a
// function of registers, so it has settled by the falling edge.
module rgm_enable_rules_clock (
  input logic clk,
  input logic rst_n
);
  import rgm_enable_rules_pkg::*;

  bit       low_since_edge;
  bit [4:0] low_before_edge;  // bit i: the port was low after edge k-i-1 and up to edge k-i
  bit       seen;
  bit       reset_now;

  initial begin
    low_since_edge = 1'b1;
  end

  always @(negedge rst_n) begin
    low_since_edge = 1'b1;
  end

  always @(posedge clk) begin
    low_before_edge = {low_before_edge[3:0], low_since_edge || rst_n !== 1'b1};
    low_since_edge = rst_n !== 1'b1;
  end

  function automatic history_t shifted(history_t history, logic value);
    return {history[DEPTH-2:0], value === 1'b1};
  endfunction

  function automatic history_t shifted_enable(history_t history, logic value);
    return {history[DEPTH-2:0], value !== 1'b0};
  endfunction

  // HISTORIES
  always @(negedge clk) begin
    reset_now = |low_before_edge[4:2];

    for (int p = 0; p < PARTITIONS; p++) begin
      bit any_read;
      any_read = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_read[p][bank] = shifted(bank_read[p][bank], bank_read_now[p][bank]);
        bank_write[p][bank] = shifted(bank_write[p][bank], bank_write_now[p][bank]);
        bank_write_gate[p][bank] = shifted_enable(bank_write_gate[p][bank], bank_write_gate_now[p][bank]);
        bank_read_gate[p][bank] = shifted_enable(bank_read_gate[p][bank], bank_read_gate_now[p][bank]);
        data_gate[p][bank] = shifted_enable(data_gate[p][bank], data_gate_now[p][bank]);
        any_read = any_read || (bank_placed[p][bank] && bank_read_now[p][bank] === 1'b1);
      end
      grid_read[p] = {grid_read[p][DEPTH-2:0], any_read};

      // Reads alternate between the operand buffers, and a reset makes the
      // next read load buffer 0.
      read_buffer[p] = {read_buffer[p][DEPTH-2:0], next_buffer[p]};
      if (any_read) begin
        next_buffer[p] = !next_buffer[p];
      end
      if (reset_now) begin
        next_buffer[p] = 1'b0;
      end

      for (int t = 0; t < 2; t++) begin
        table_ce[p][t] = shifted(table_ce[p][t], table_ce_now[p][t]);
        table_we[p][t] = shifted(table_we[p][t], table_we_now[p][t]);
        table_read[p][t] = {table_read[p][t][DEPTH-2:0], table_ce_now[p][t] !== 1'b0 && table_we_now[p][t] !== 1'b1};
        table_gate[p][t] = shifted_enable(table_gate[p][t], table_gate_now[p][t]);
      end
      for (int half = 0; half < 2; half++) begin
        for (int word = 0; word < 8; word++) begin
          rotate_gate[p][half][word] = shifted_enable(rotate_gate[p][half][word], rotate_gate_now[p][half][word]);
        end
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int layer = 0; layer < 16; layer++) begin
          operand_gate[p][buffer][layer] = shifted_enable(operand_gate[p][buffer][layer], operand_gate_now[p][buffer][layer]);
        end
      end
      for (int j = 0; j < LANES; j++) begin
        lane_enable[p][j] = shifted_enable(lane_enable[p][j], lane_gate_now[p][j]);
        for (int quarter = 0; quarter < QUARTERS; quarter++) begin
          entry_gate[p][j][quarter] = shifted_enable(entry_gate[p][j][quarter], entry_gate_now[p][j][quarter]);
        end
      end
    end

    // Two cycles of reset, so that the registers have surely been reset even
    // where the simulator gives the port's first value no edge.
    ready = seen;
    if (ready) begin
      ready_cycles++;
    end
    if (reset_now && lane_reset[0] && !seen) begin
      $display("enable rules: %0d weight tables, %0d grid banks and %0d clock gates checked from the first reset on",
               count_tables(), count_banks(), count_gates());
      check_places();
    end
    seen = seen || (reset_now && lane_reset[0]);
    lane_reset = {lane_reset[DEPTH-2:0], reset_now};
  end

  function automatic int count_tables();
    int count;
    count = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      count += int'(table_placed[p][0]) + int'(table_placed[p][1]);
    end
    return count;
  endfunction

  function automatic int count_banks();
    int count;
    count = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        count += int'(bank_placed[p][bank]);
      end
    end
    return count;
  endfunction

  function automatic int count_gates();
    int count;
    count = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      count += gates_placed[kind];
    end
    return count;
  endfunction

  // Every partition that shows any unit must show all of them, since a rule
  // runs only where its units were found.
  task automatic check_places();
    int found [KINDS + 2];
    int expected [KINDS + 2];
    string what [KINDS + 2];
    int units;
    expected = '{0, LANES, BANKS, BANKS, 2, BANKS, 16, 32, LANES * QUARTERS, BANKS, 2};
    what = '{"", "lane gates", "bank write gates", "bank read gates", "table gates", "read data gates",
             "rotator gates", "operand gates", "weight entry gates", "grid banks", "weight tables"};
    for (int p = 0; p < PARTITIONS; p++) begin
      found = '{default: 0};
      for (int bank = 0; bank < BANKS; bank++) begin
        found[KINDS] += int'(bank_placed[p][bank]);
        found[BANK_WRITE_GATE] += int'(bank_write_gate_placed[p][bank]);
        found[BANK_READ_GATE] += int'(bank_read_gate_placed[p][bank]);
        found[DATA_GATE] += int'(data_gate_placed[p][bank]);
      end
      for (int t = 0; t < 2; t++) begin
        found[KINDS + 1] += int'(table_placed[p][t]);
        found[TABLE_GATE] += int'(table_gate_placed[p][t]);
      end
      for (int index = 0; index < 16; index++) begin
        found[ROTATE_GATE] += int'(rotate_gate_placed[p][index/8][index%8]);
      end
      for (int index = 0; index < 32; index++) begin
        found[OPERAND_GATE] += int'(operand_gate_placed[p][index/16][index%16]);
      end
      for (int j = 0; j < LANES; j++) begin
        found[LANE_GATE] += int'(lane_placed[p][j]);
        for (int quarter = 0; quarter < QUARTERS; quarter++) begin
          found[ENTRY_GATE] += int'(entry_gate_placed[p][j][quarter]);
        end
      end
      units = 0;
      for (int kind = 0; kind < KINDS + 2; kind++) begin
        units += found[kind];
      end
      for (int kind = 1; kind < KINDS + 2 && units > 0; kind++) begin
        if (found[kind] != expected[kind]) begin
          $error("enable rules: partition %0d: %0d %s found, %0d expected", p, found[kind], what[kind], expected[kind]);
        end
      end
    end
  endtask

  // The bench's last line must stay BENCH PASS, so the counts are printed
  // only on request.
  final begin
    if ($test$plusargs("enable_rules_counts")) begin
      $display("enable rules: %0d table reads, %0d lane cycles and %0d gate cycles checked",
               table_reads_checked, lane_cycles_checked, gate_cycles_checked);
    end
  end

  // CHECKERS
  rgm_enable_rules_tables u_tables (.clk(clk));
  rgm_enable_rules_lanes u_lanes (.clk(clk));
  rgm_enable_rules_bank_write_gates u_bank_write_gates (.clk(clk));
  rgm_enable_rules_bank_read_gates u_bank_read_gates (.clk(clk));
  rgm_enable_rules_table_gates u_table_gates (.clk(clk));
  rgm_enable_rules_data_gates u_data_gates (.clk(clk));
  rgm_enable_rules_rotate_gates u_rotate_gates (.clk(clk));
  rgm_enable_rules_operand_gates u_operand_gates (.clk(clk));
  rgm_enable_rules_entry_gates u_entry_gates (.clk(clk));

endmodule

// WATCHERS
// Weight table T of partition P (macro fakeram_256x128).
module rgm_enable_rules_table (
  input logic ce_in,
  input logic we_in
);
  import rgm_enable_rules_pkg::*;

  int p = -1;
  int t = -1;

  initial begin
    p = number_after($sformatf("%m"), "u_carrier");
    t = number_after($sformatf("%m"), "u_table");
    if (p >= 0 && p < PARTITIONS && t >= 0 && t < 2) begin
      table_placed[p][t] = 1'b1;
    end else begin
      p = -1;
      $display("enable rules: %m is not a weight table of a partition, and is not checked");
    end
  end

  always @* begin
    if (p >= 0) begin
      table_ce_now[p][t] = ce_in;
      table_we_now[p][t] = we_in;
    end
  end

endmodule

// Grid bank of partition P (macro fakeregfile_128x64).
module rgm_enable_rules_bank (
  input logic ren_in,
  input logic wen_in
);
  import rgm_enable_rules_pkg::*;

  int p = -1;
  int bank = -1;

  initial begin
    p = number_after($sformatf("%m"), "u_carrier");
    bank = number_after($sformatf("%m"), "u_bank");
    if (p >= 0 && p < PARTITIONS && bank >= 0 && bank < BANKS) begin
      bank_placed[p][bank] = 1'b1;
    end else begin
      p = -1;
      $display("enable rules: %m is not a grid bank of a partition, and is not checked");
    end
  end

  always @* begin
    if (p >= 0) begin
      bank_read_now[p][bank] = ren_in;
      bank_write_now[p][bank] = wen_in;
    end
  end

endmodule

// Clock gate of a partition (cell ICGx1_ASAP7_75t_L). Its kind and unit come
// from the names of the instances around it: the lane's busy gate
// (g_lane[j].u_lane.u_clock_gate), a bank's write or read gate
// (u_bank[k].u_write_gate, u_read_gate), a table's gate
// (u_table<t>.u_clock_gate), a read data register's gate
// (g_bank[k].u_data_gate), the corner turn's rotator gates
// (g_half[h].g_word[i].u_rotate_gate) and operand gates
// (g_buffer[b].g_layer[l].u_operand_gate), and a lane's weight entry gates
// (g_lane[j].u_lane.g_quarter[q].u_entry_gate). A gate of any other name in
// a partition fails the run, since no rule would judge it.
module rgm_enable_rules_gate (
  input logic ENA
);
  import rgm_enable_rules_pkg::*;

  gate_kind_t kind = NOT_A_GATE;
  int         p = -1;
  int         unit = -1;
  int         major = -1;
  int         minor = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    p = number_after(path, "u_carrier");
    if (p < 0 || p >= PARTITIONS) begin
      p = -1;
      $display("enable rules: %m is not a clock gate of a partition, and is not checked");
    end else begin
      if (contains(path, "u_entry_gate")) begin
        kind = ENTRY_GATE;
        major = number_after(path, "g_lane");
        minor = number_after(path, "g_quarter");
        if (major >= 0 && major < LANES && minor >= 0 && minor < QUARTERS) begin
          unit = QUARTERS * major + minor;
          entry_gate_placed[p][major][minor] = 1'b1;
        end
      end else if (contains(path, "g_lane") && contains(path, "u_clock_gate")) begin
        kind = LANE_GATE;
        unit = number_after(path, "g_lane");
        if (unit >= 0 && unit < LANES) begin
          lane_placed[p][unit] = 1'b1;
        end else begin
          unit = -1;
        end
      end else if (contains(path, "u_write_gate") || contains(path, "u_read_gate")) begin
        kind = contains(path, "u_write_gate") ? BANK_WRITE_GATE : BANK_READ_GATE;
        unit = number_after(path, "u_bank");
        if (unit >= 0 && unit < BANKS && kind == BANK_WRITE_GATE) begin
          bank_write_gate_placed[p][unit] = 1'b1;
        end else if (unit >= 0 && unit < BANKS) begin
          bank_read_gate_placed[p][unit] = 1'b1;
        end else begin
          unit = -1;
        end
      end else if (contains(path, "u_table") && contains(path, "u_clock_gate")) begin
        kind = TABLE_GATE;
        unit = number_after(path, "u_table");
        if (unit >= 0 && unit < 2) begin
          table_gate_placed[p][unit] = 1'b1;
        end else begin
          unit = -1;
        end
      end else if (contains(path, "u_data_gate")) begin
        kind = DATA_GATE;
        unit = number_after(path, "g_bank");
        if (unit >= 0 && unit < BANKS) begin
          data_gate_placed[p][unit] = 1'b1;
        end else begin
          unit = -1;
        end
      end else if (contains(path, "u_rotate_gate")) begin
        kind = ROTATE_GATE;
        major = number_after(path, "g_half");
        minor = number_after(path, "g_word");
        if (major >= 0 && major < 2 && minor >= 0 && minor < 8) begin
          unit = 8 * major + minor;
          rotate_gate_placed[p][major][minor] = 1'b1;
        end
      end else if (contains(path, "u_operand_gate")) begin
        kind = OPERAND_GATE;
        major = number_after(path, "g_buffer");
        minor = number_after(path, "g_layer");
        if (major >= 0 && major < 2 && minor >= 0 && minor < 16) begin
          unit = 16 * major + minor;
          operand_gate_placed[p][major][minor] = 1'b1;
        end
      end
      if (unit < 0) begin
        $error("enable rules: %m is a clock gate of partition %0d that no rule covers", p);
        p = -1;
      end else begin
        gates_placed[int'(kind)]++;
        gate_name[p][int'(kind)][unit] = path;
      end
    end
  end

  always @* begin
    if (p >= 0) begin
      case (kind)
        LANE_GATE: lane_gate_now[p][unit] = ENA;
        BANK_WRITE_GATE: bank_write_gate_now[p][unit] = ENA;
        BANK_READ_GATE: bank_read_gate_now[p][unit] = ENA;
        TABLE_GATE: table_gate_now[p][unit] = ENA;
        DATA_GATE: data_gate_now[p][unit] = ENA;
        ROTATE_GATE: rotate_gate_now[p][major][minor] = ENA;
        OPERAND_GATE: operand_gate_now[p][major][minor] = ENA;
        ENTRY_GATE: entry_gate_now[p][major][minor] = ENA;
        default: ;
      endcase
    end
  end

endmodule

// RULES OF THE TABLES
// A table's chip enable is high only when the table is written (write enable
// high) or read for a lane. Reads come in the 32 cycles of a pair's lane
// schedule, which start in the cycle after the pair's grid read, and all
// reads of one schedule go to one table. A reset ends the schedule. A
// disabling strobe ends it too, which no pin shows, so the check allows
// reads to the end of a schedule.
module rgm_enable_rules_tables (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(0)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int t = 0; t < 2; t++) begin
          if (!table_placed[p][t]) begin
            continue;
          end
          if (table_we[p][t][0] && !table_ce[p][t][0] && reported[p] < REPORTS) begin
            reported[p]++;
            $error("enable rules: partition %0d, weight table %0d: write enable high without chip enable", p, t);
          end
          if (table_read[p][t][0] && schedule_seen(p)) begin
            int since;
            table_reads_checked++;
            since = since_schedule(p, 0);
            if ((since == 0 || since > SCHEDULE || reset_between(1, since)) && reported[p] < REPORTS) begin
              reported[p]++;
              $error("enable rules: partition %0d, weight table %0d: chip enable high with no write and no lane schedule (no grid read in the %0d cycles before, since the last reset)",
                     p, t, SCHEDULE);
            end else begin
              for (int ago = 0; ago < since; ago++) begin
                if (table_read[p][1-t][ago] && reported[p] < REPORTS) begin
                  reported[p]++;
                  $error("enable rules: partition %0d, weight table %0d: read in a lane schedule that also reads table %0d (%0d cycles before this one)",
                         p, t, 1 - t, ago);
                  break;
                end
              end
            end
          end
        end
      end
    end
  end

endmodule

// RULES OF THE LANES' BUSY GATES
// A lane's gate enable is high in every cycle in which the reset is asserted,
// and otherwise only while the lane holds or receives work. Lane j takes its commands from lane j-1 a cycle
// later, so outside reset lane j's enable in a cycle equals lane j-1's in the
// cycle before. Lane 0 takes a command in the cycle after each table read,
// and its work on it lasts 11 cycles, 12 for the last step of a port, so its
// enable is high only in the 11 cycles after a table read, or the 12th after
// a read that was the eighth of its group in the schedule, with no reset
// since the read. (A disabling strobe clears the command of the last read,
// which no pin shows, so there the check allows the work of that read.)
module rgm_enable_rules_lanes (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS][LANES];

  // whether lane 0's work explains its enable in the current cycle
  function automatic bit lane0_busy(int p);
    for (int ago = 1; ago <= LANE_WORK + 1; ago++) begin
      if ((table_read[p][0][ago] || table_read[p][1][ago]) && !reset_between(1, ago)) begin
        if (ago <= LANE_WORK) begin
          return 1'b1;
        end
        // the read's step is its place in the schedule, modulo 8
        if (since_schedule(p, ago) > 0 && (since_schedule(p, ago) - 1) % LANES == LANES - 1) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (judging(0)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int j = 0; j < LANES; j++) begin
          if (!lane_placed[p][j]) begin
            continue;
          end
          lane_cycles_checked++;
          // registers with a reset sit behind the gate
          if (lane_reset[0]) begin
            if (!lane_enable[p][j][0] && reported[p][j] < REPORTS) begin
              reported[p][j]++;
              $error("enable rules: partition %0d: lane %0d clock-gate enable low while the reset is asserted (%s)",
                     p, j, gate_name[p][int'(LANE_GATE)][j]);
            end
            continue;
          end
          if (j > 0 && lane_placed[p][j-1] && !lane_reset[1] && lane_enable[p][j][0] != lane_enable[p][j-1][1]
              && reported[p][j] < REPORTS) begin
            reported[p][j]++;
            $error("enable rules: partition %0d: lane %0d clock-gate enable is %0b, but lane %0d's was %0b in the cycle before (%s)",
                   p, j, lane_enable[p][j][0], j - 1, lane_enable[p][j-1][1], gate_name[p][int'(LANE_GATE)][j]);
          end
          if (j == 0 && schedule_seen(p) && lane_enable[p][0][0] && !lane0_busy(p) && reported[p][j] < REPORTS) begin
            reported[p][j]++;
            $error("enable rules: partition %0d: lane 0 clock-gate enable high with no table read in the %0d cycles before (%s)",
                   p, LANE_WORK + 1, gate_name[p][int'(LANE_GATE)][0]);
          end
        end
      end
    end
  end

endmodule

// RULES OF THE GRID BANKS' GATES
// Each bank's write gate follows the bank's write enable, and its read gate
// its read enable, in the same cycle.
module rgm_enable_rules_bank_write_gates (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(0)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (!bank_write_gate_placed[p][bank] || !bank_placed[p][bank]) begin
            continue;
          end
          gate_cycles_checked++;
          if (bank_write_gate[p][bank][0] != bank_write[p][bank][0] && reported[p] < REPORTS) begin
            reported[p]++;
            $error("enable rules: partition %0d, grid bank %0d: write gate enable is %0b, but wen_in is %0b (%s)",
                   p, bank, bank_write_gate[p][bank][0], bank_write[p][bank][0], gate_name[p][int'(BANK_WRITE_GATE)][bank]);
          end
        end
      end
    end
  end

endmodule

module rgm_enable_rules_bank_read_gates (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(0)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (!bank_read_gate_placed[p][bank] || !bank_placed[p][bank]) begin
            continue;
          end
          gate_cycles_checked++;
          if (bank_read_gate[p][bank][0] != bank_read[p][bank][0] && reported[p] < REPORTS) begin
            reported[p]++;
            $error("enable rules: partition %0d, grid bank %0d: read gate enable is %0b, but ren_in is %0b (%s)",
                   p, bank, bank_read_gate[p][bank][0], bank_read[p][bank][0], gate_name[p][int'(BANK_READ_GATE)][bank]);
          end
        end
      end
    end
  end

endmodule

// RULE OF THE TABLES' GATES
// A table's gate follows its chip enable in the same cycle.
module rgm_enable_rules_table_gates (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(0)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int t = 0; t < 2; t++) begin
          if (!table_gate_placed[p][t] || !table_placed[p][t]) begin
            continue;
          end
          gate_cycles_checked++;
          if (table_gate[p][t][0] != table_ce[p][t][0] && reported[p] < REPORTS) begin
            reported[p]++;
            $error("enable rules: partition %0d, weight table %0d: gate enable is %0b, but ce_in is %0b (%s)",
                   p, t, table_gate[p][t][0], table_ce[p][t][0], gate_name[p][int'(TABLE_GATE)][t]);
          end
        end
      end
    end
  end

endmodule

// RULE OF THE READ DATA REGISTERS' GATES
// A bank's read data register is clocked in the cycle after the bank's
// read, when the macro shows the new word, and in no other cycle.
module rgm_enable_rules_data_gates (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(1)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (!data_gate_placed[p][bank] || !bank_placed[p][bank]) begin
            continue;
          end
          gate_cycles_checked++;
          if (data_gate[p][bank][0] != bank_read[p][bank][1] && reported[p] < REPORTS) begin
            reported[p]++;
            $error("enable rules: partition %0d, grid bank %0d: read data gate enable is %0b, but ren_in was %0b in the cycle before (%s)",
                   p, bank, data_gate[p][bank][0], bank_read[p][bank][1], gate_name[p][int'(DATA_GATE)][bank]);
          end
        end
      end
    end
  end

endmodule

// RULE OF THE ROTATOR GATES
// The rotator registers of half h are clocked two cycles after a grid read of
// the banks of that half, unless the reset was asserted in the read's cycle
// or the next, and in no other cycle.
module rgm_enable_rules_rotate_gates (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(2)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int half = 0; half < 2; half++) begin
          for (int word = 0; word < 8; word++) begin
            bit expected;
            if (!rotate_gate_placed[p][half][word] || !bank_placed[p][8*half+word]) begin
              continue;
            end
            gate_cycles_checked++;
            expected = bank_read[p][8*half+word][2] && !reset_between(1, 2);
            if (rotate_gate[p][half][word][0] != expected && reported[p] < REPORTS) begin
              reported[p]++;
              $error("enable rules: partition %0d, half %0d, word %0d: rotator gate enable is %0b, but %0b from the grid read two cycles before (%s)",
                     p, half, word, rotate_gate[p][half][word][0], expected, gate_name[p][int'(ROTATE_GATE)][8*half+word]);
            end
          end
        end
      end
    end
  end

endmodule

// RULE OF THE OPERAND GATES
// Operand buffer b, layer l, is clocked three cycles after a grid read that
// loads buffer b, unless the reset was asserted in the read's cycle or the
// next, and in no other cycle. The first grid read after a reset loads
// buffer 0, and each further read the other buffer.
module rgm_enable_rules_operand_gates (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(3)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!schedule_seen(p)) begin
          continue;
        end
        for (int buffer = 0; buffer < 2; buffer++) begin
          for (int layer = 0; layer < 16; layer++) begin
            bit expected;
            if (!operand_gate_placed[p][buffer][layer]) begin
              continue;
            end
            gate_cycles_checked++;
            expected = grid_read[p][3] && read_buffer[p][3] == buffer[0] && !reset_between(2, 3);
            if (operand_gate[p][buffer][layer][0] != expected && reported[p] < REPORTS) begin
              reported[p]++;
              $error("enable rules: partition %0d, buffer %0d, layer %0d: operand gate enable is %0b, but %0b from the grid read three cycles before (%s)",
                     p, buffer, layer, operand_gate[p][buffer][layer][0], expected, gate_name[p][int'(OPERAND_GATE)][16*buffer+layer]);
            end
          end
        end
      end
    end
  end

endmodule

// RULE OF THE LANES' WEIGHT ENTRY GATES
// A lane's entry gates are clocked in the cycle after the lane takes the
// step 0 command of a port, unless the reset was asserted in the cycle
// before. Lane 0 takes it in the cycle after the table read of step 0, where
// a reset or a disabling strobe clears it together with the read of step 1,
// so lane 0's gates are enabled two cycles after a step 0 read that the
// step 1 read follows. Lane j takes the command from lane j-1 a cycle later.
module rgm_enable_rules_entry_gates (
  input logic clk
);
  import rgm_enable_rules_pkg::*;

  int reported [PARTITIONS];

  always @(posedge clk) begin
    if (judging(DEPTH)) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!schedule_seen(p)) begin
          continue;
        end
        for (int j = 0; j < LANES; j++) begin
          for (int quarter = 0; quarter < QUARTERS; quarter++) begin
            bit expected;
            if (!entry_gate_placed[p][j][quarter] || (j > 0 && !entry_gate_placed[p][j-1][quarter])) begin
              continue;
            end
            gate_cycles_checked++;
            if (j == 0) begin
              expected = step0_read(p, 2) && (table_read[p][0][1] || table_read[p][1][1]) && !lane_reset[1];
            end else begin
              expected = entry_gate[p][j-1][quarter][1] && !lane_reset[1];
            end
            if (entry_gate[p][j][quarter][0] != expected && reported[p] < REPORTS) begin
              reported[p]++;
              $error("enable rules: partition %0d, lane %0d, quarter %0d: weight entry gate enable is %0b, but %0b from %s (%s)",
                     p, j, quarter, entry_gate[p][j][quarter][0], expected,
                     j == 0 ? "the table reads two cycles and one cycle before" : "the lane before, one cycle before",
                     gate_name[p][int'(ENTRY_GATE)][QUARTERS*j+quarter]);
            end
          end
        end
      end
    end
  end

endmodule

// BINDS
// The watchers are bound to the macros and to the clock-gate cell, not to the
// RTL modules around them, because the mutant check simulates the RTL
// flattened by Yosys, where only the instances of macros and cells keep their
// names. A bind reaches inside the design, which the design's own bench may
// not, so this file runs in the extra bench of both levels.
bind llobregat_rgm rgm_enable_rules_clock u_enable_rules (.clk(clk), .rst_n(rst_n));
bind fakeram_256x128 rgm_enable_rules_table u_enable_rules (.ce_in(ce_in), .we_in(we_in));
bind fakeregfile_128x64 rgm_enable_rules_bank u_enable_rules (.ren_in(ren_in), .wen_in(wen_in));
bind ICGx1_ASAP7_75t_L rgm_enable_rules_gate u_enable_rules (.ENA(ENA));
