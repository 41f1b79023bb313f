// Enable rules of the weight tables and the mixing lanes (interface
// specification, Enable rules), checked in every partition.
//
// The checkers are bound to the macro of each weight table, to the clock-gate
// cell of each lane and to the register file of each grid bank, and not to
// the RTL modules around them. The mutant check simulates the RTL flattened
// by Yosys, where those modules are gone and only the instances of macros and
// cells keep their names, so binding to them covers the RTL and the
// flattened RTL alike. Each checker finds its partition, table, lane or bank
// in its own instance name, and a rule runs only where the units it refers
// to were found. The lanes' reset is modelled from the core reset port of
// llobregat_rgm.
//
// A bind reaches inside the design, which the design's own bench may not, so
// this file runs in the extra bench of signoff/llobregat_rgm.toml and
// signoff/rgm_carrier.toml, with the same testbench and runs.
//
// Each checker writes its pin into a history at the falling clock edge (bit 0
// is the current cycle) and judges the cycle that ends at the next rising
// edge, so no check reads a value that another process writes in the same
// time step. Every pin read is a function of registers on clk.

package rgm_enable_rules_pkg;

  localparam int PARTITIONS = 4;
  localparam int LANES = 8;
  localparam int BANKS = 16;
  localparam int DEPTH = 64;
  localparam int SCHEDULE = 32;   // cycles of a pair's lane schedule
  localparam int LANE_WORK = 11;  // cycles after a table read that lane 0 stays busy, 12 after a step 7 read

  typedef bit [DEPTH-1:0] history_t;

  history_t table_read [PARTITIONS][2];  // chip enable high with write enable low
  history_t bank_read [PARTITIONS][BANKS];
  history_t lane_enable [PARTITIONS][LANES];
  history_t lane_reset;                  // the lanes' reset, from the core reset port
  bit       ready;                       // the lanes' first reset has acted before this cycle

  int placed_tables;
  int placed_lanes;
  int placed_banks;
  bit table_placed [PARTITIONS][2];
  bit lane_placed [PARTITIONS][LANES];
  bit bank_placed [PARTITIONS][BANKS];

  // Whether partition P's two tables and all its grid banks were found.
  function automatic bit schedule_seen(int p);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!bank_placed[p][bank]) begin
        return 1'b0;
      end
    end
    return table_placed[p][0] && table_placed[p][1];
  endfunction
  longint table_reads_checked;
  longint lane_cycles_checked;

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

  // Cycles from the last grid read before the cycle AGO cycles back to that
  // cycle (1 to 32 within a lane schedule), or 0 if there is none in the
  // history.
  function automatic int since_schedule(int p, int ago);
    history_t any;
    any = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      any |= bank_read[p][bank];
    end
    for (int back = 1; ago + back < DEPTH; back++) begin
      if (any[ago + back]) begin
        return back;
      end
    end
    return 0;
  endfunction

  // Whether the lanes' reset, which is the partition's, was asserted in any
  // cycle from NEAR to FAR cycles back.
  function automatic bit reset_between(int near, int far);
    for (int ago = near; ago <= far; ago++) begin
      if (lane_reset[ago]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// The lanes' reset, modelled from the core reset port of the top: the port
// clears the three-stage synchroniser at once, which releases three edges
// after the port rises, and three registers follow it (reset_stage_n,
// carrier_reset_n and the partition's reset_n). The lanes are therefore in
// reset in cycle c (the cycle after edge c) exactly when the port was low at
// some time between the edges c-5 and c-2.
module rgm_enable_rules_reset (
  input logic clk,
  input logic rst_n
);
  import rgm_enable_rules_pkg::*;

  bit       low_since_edge;
  bit [4:0] low_before_edge;  // bit i: the port was low after edge k-i-1 and up to edge k-i
  bit       seen;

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

  always @(negedge clk) begin
    ready <= seen;
    lane_reset <= {lane_reset[DEPTH-2:0], |low_before_edge[4:2]};
    // Two cycles of reset, so that the registers have surely been reset even
    // where the simulator gives the port's first value no edge.
    if (|low_before_edge[4:2] && lane_reset[0] && !seen) begin
      $display("enable rules: %0d weight tables, %0d lanes and %0d grid banks checked from the first reset on",
               placed_tables, placed_lanes, placed_banks);
    end
    seen = seen || (|low_before_edge[4:2] && lane_reset[0]);
  end

  // The bench's last line must stay BENCH PASS, so the counts are printed
  // only on request.
  final begin
    if ($test$plusargs("enable_rules_counts")) begin
      $display("enable rules: %0d table reads and %0d lane cycles checked", table_reads_checked, lane_cycles_checked);
    end
  end

endmodule

// Weight table T of partition P (macro fakeram_256x128). Its chip enable is
// high only when the table is written (write enable high) or read for a
// lane. Reads come in the 32 cycles of a pair's lane schedule, which start
// in the cycle after the pair's grid read, and all reads of one schedule go
// to one table. A reset ends the schedule. A disabling strobe ends it too,
// which no pin shows, so the check allows reads to the end of a schedule.
module rgm_enable_rules_table (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  import rgm_enable_rules_pkg::*;

  int p = -1;
  int t = -1;
  int reported;

  initial begin
    p = number_after($sformatf("%m"), "u_carrier");
    t = number_after($sformatf("%m"), "u_table");
    if (p >= 0 && p < PARTITIONS && t >= 0 && t < 2) begin
      placed_tables++;
      table_placed[p][t] = 1'b1;
    end else begin
      p = -1;
      $display("enable rules: %m is not a weight table of a partition, and is not checked");
    end
  end

  always @(negedge clk) begin
    if (p >= 0) begin
      table_read[p][t] = {table_read[p][t][DEPTH-2:0], ce_in !== 1'b0 && we_in !== 1'b1};
    end
  end

  always @(posedge clk) begin
    if (p >= 0 && ready) begin
      if (we_in === 1'b1 && ce_in !== 1'b1 && reported < 4) begin
        reported++;
        $error("enable rules: partition %0d, weight table %0d: write enable high without chip enable (%m)", p, t);
      end
      if (table_read[p][t][0] && schedule_seen(p)) begin
        int since;
        table_reads_checked++;
        since = since_schedule(p, 0);
        if ((since == 0 || since > SCHEDULE || reset_between(1, since)) && reported < 4) begin
          reported++;
          $error("enable rules: partition %0d, weight table %0d: chip enable high with no write and no lane schedule (no grid read in the %0d cycles before, since the last reset) (%m)",
                 p, t, SCHEDULE);
        end else begin
          for (int ago = 0; ago < since; ago++) begin
            if (table_read[p][1-t][ago] && reported < 4) begin
              reported++;
              $error("enable rules: partition %0d, weight table %0d: read in a lane schedule that also reads table %0d (%0d cycles before this one) (%m)",
                     p, t, 1 - t, ago);
              break;
            end
          end
        end
      end
    end
  end

endmodule

// Grid bank of partition P (macro fakeregfile_128x64). Its reads start the
// lane schedules that the table rule and the rule of lane 0 refer to.
module rgm_enable_rules_bank (
  input logic rclk,
  input logic ren_in
);
  import rgm_enable_rules_pkg::*;

  int p = -1;
  int bank = -1;

  initial begin
    p = number_after($sformatf("%m"), "u_carrier");
    bank = number_after($sformatf("%m"), "u_bank");
    if (p >= 0 && p < PARTITIONS && bank >= 0 && bank < BANKS) begin
      placed_banks++;
      bank_placed[p][bank] = 1'b1;
    end else begin
      p = -1;
    end
  end

  always @(negedge rclk) begin
    if (p >= 0) begin
      bank_read[p][bank] = {bank_read[p][bank][DEPTH-2:0], ren_in === 1'b1};
    end
  end

endmodule

// Clock gate of lane J of partition P (cell ICGx1_ASAP7_75t_L). Its enable is
// high only while the lane's reset is asserted or the lane holds or receives
// work. Lane j takes its commands from lane j-1 a cycle later, so outside
// reset lane j's enable in a cycle equals lane j-1's in the cycle before.
// Lane 0 takes a command in the cycle after each table read, and its work on
// it lasts 11 cycles, 12 for the last step of a port, so its enable is high
// only in the 11 cycles after a table read, or the 12th after a read that
// was the eighth of its group in the schedule, with no reset since the read.
// (A disabling strobe clears the command of the last read, which no pin
// shows, so there the check allows the work of that read.)
module rgm_enable_rules_lane (
  input logic CLK,
  input logic ENA
);
  import rgm_enable_rules_pkg::*;

  int p = -1;
  int j = -1;
  int reported;

  initial begin
    p = number_after($sformatf("%m"), "u_carrier");
    j = number_after($sformatf("%m"), "g_lane");
    if (p >= 0 && p < PARTITIONS && j >= 0 && j < LANES) begin
      placed_lanes++;
      lane_placed[p][j] = 1'b1;
    end else begin
      p = -1;
      $display("enable rules: %m is not a lane's clock gate in a partition, and is not checked");
    end
  end

  always @(negedge CLK) begin
    if (p >= 0) begin
      lane_enable[p][j] = {lane_enable[p][j][DEPTH-2:0], ENA !== 1'b0};
    end
  end

  // whether lane 0's work explains its enable in the current cycle
  function automatic bit lane0_busy();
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

  always @(posedge CLK) begin
    if (p >= 0 && ready && !lane_reset[0]) begin
      lane_cycles_checked++;
      if (j > 0 && lane_placed[p][j-1] && !lane_reset[1] && lane_enable[p][j][0] != lane_enable[p][j-1][1] && reported < 4) begin
        reported++;
        $error("enable rules: partition %0d: lane %0d clock-gate enable is %0b, but lane %0d's was %0b in the cycle before (%m)",
               p, j, lane_enable[p][j][0], j - 1, lane_enable[p][j-1][1]);
      end
      if (j == 0 && schedule_seen(p) && lane_enable[p][0][0] && !lane0_busy() && reported < 4) begin
        reported++;
        $error("enable rules: partition %0d: lane 0 clock-gate enable high with no table read in the %0d cycles before (%m)",
               p, LANE_WORK + 1);
      end
    end
  end

endmodule

bind llobregat_rgm rgm_enable_rules_reset u_enable_rules_reset (.clk(clk), .rst_n(rst_n));
bind fakeram_256x128 rgm_enable_rules_table u_enable_rules (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeregfile_128x64 rgm_enable_rules_bank u_enable_rules (.rclk(rclk), .ren_in(ren_in));
bind ICGx1_ASAP7_75t_L rgm_enable_rules_lane u_enable_rules (.CLK(CLK), .ENA(ENA));
