// Spine bus latency of every beat and strobe, measured per carrier.
module rgm_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int CARRIERS = 4;
  localparam int SYMBOLS = 4;
  localparam int N_PRB = 10;
  localparam int BEATS_IN = 96 * N_PRB;            // layer-mapper beats per symbol
  localparam int FIRST_BUNDLE = 768;               // beats of an 8-PRB bundle
  localparam int BEATS_OUT = 6 * N_PRB * 32;       // beam-port beats per symbol
  localparam int INPUT_LIMIT = 5;
  localparam int OUTPUT_LIMIT = 7;
  localparam int STROBE_MARGIN = 32;               // cycles between a ready symbol and its strobe
  localparam int DRAIN_CYCLES = 200;
  localparam int RUN_LIMIT = 200000;               // clk cycles

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.339 clk = ~clk;

  initial begin
    #2.113;
    forever #5.003 pclk = ~pclk;
  end

  // DUT
  logic                 rst_n = 1'b0;
  logic                 presetn = 1'b0;
  logic [3:0]           lm_valid = '0;
  logic [3:0]           lm_ready;
  logic [3:0][63:0]     lm_data = '0;
  logic [3:0]           lm_symbol_start = '0;
  logic [3:0][3:0]      lm_symbol_number = '0;
  logic [3:0]           lm_slot_end = '0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 bp_strobe = 1'b0;
  logic [3:0]           bp_strobe_symbol = '0;
  logic [3:0]           bp_valid;
  logic [3:0][63:0]     bp_data;
  logic [3:0][4:0]      bp_port;
  logic [3:0][5:0]      bp_bundle;
  logic [3:0]           bp_symbol_start;
  logic [3:0][3:0]      bp_symbol_number;
  logic                 wt_ready;
  logic [35:0]          scan_out;

  llobregat_rgm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .lm0_valid        (lm_valid[0]),
    .lm0_ready        (lm_ready[0]),
    .lm0_data         (lm_data[0]),
    .lm0_symbol_start (lm_symbol_start[0]),
    .lm0_symbol_number(lm_symbol_number[0]),
    .lm0_slot_parity  (1'b0),
    .lm0_slot_end     (lm_slot_end[0]),
    .lm1_valid        (lm_valid[1]),
    .lm1_ready        (lm_ready[1]),
    .lm1_data         (lm_data[1]),
    .lm1_symbol_start (lm_symbol_start[1]),
    .lm1_symbol_number(lm_symbol_number[1]),
    .lm1_slot_parity  (1'b0),
    .lm1_slot_end     (lm_slot_end[1]),
    .lm2_valid        (lm_valid[2]),
    .lm2_ready        (lm_ready[2]),
    .lm2_data         (lm_data[2]),
    .lm2_symbol_start (lm_symbol_start[2]),
    .lm2_symbol_number(lm_symbol_number[2]),
    .lm2_slot_parity  (1'b0),
    .lm2_slot_end     (lm_slot_end[2]),
    .lm3_valid        (lm_valid[3]),
    .lm3_ready        (lm_ready[3]),
    .lm3_data         (lm_data[3]),
    .lm3_symbol_start (lm_symbol_start[3]),
    .lm3_symbol_number(lm_symbol_number[3]),
    .lm3_slot_parity  (1'b0),
    .lm3_slot_end     (lm_slot_end[3]),
    .wt_valid         (1'b0),
    .wt_ready         (wt_ready),
    .wt_data          (64'd0),
    .wt_header        (1'b0),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .bp_strobe        (bp_strobe),
    .bp_strobe_symbol (bp_strobe_symbol),
    .bp_valid         (bp_valid),
    .bp_data          (bp_data),
    .bp_port          (bp_port),
    .bp_bundle        (bp_bundle),
    .bp_symbol_start  (bp_symbol_start),
    .bp_symbol_number (bp_symbol_number),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out)
  );

  // PARTITION PINS
  // The partitions' pin registers capture these nets on every clk edge.
  logic [3:0]       pin_lm_valid;
  logic [3:0]       pin_lm_ready;
  logic [3:0][63:0] pin_lm_data;
  logic [3:0]       pin_strobe;
  logic [3:0]       pin_beam_valid;
  logic [3:0][79:0] pin_beam;

  assign pin_lm_valid = {dut.u_carrier3.lm_valid, dut.u_carrier2.lm_valid, dut.u_carrier1.lm_valid, dut.u_carrier0.lm_valid};
  assign pin_lm_ready = {dut.u_carrier3.lm_ready, dut.u_carrier2.lm_ready, dut.u_carrier1.lm_ready, dut.u_carrier0.lm_ready};
  assign pin_lm_data = {dut.u_carrier3.lm_data, dut.u_carrier2.lm_data, dut.u_carrier1.lm_data, dut.u_carrier0.lm_data};
  assign pin_strobe = {dut.u_carrier3.beam_strobe, dut.u_carrier2.beam_strobe, dut.u_carrier1.beam_strobe, dut.u_carrier0.beam_strobe};
  assign pin_beam_valid = {dut.u_carrier3.beam_valid, dut.u_carrier2.beam_valid, dut.u_carrier1.beam_valid, dut.u_carrier0.beam_valid};
  assign pin_beam[0] = {dut.u_carrier0.beam_symbol_number, dut.u_carrier0.beam_symbol_start, dut.u_carrier0.beam_bundle, dut.u_carrier0.beam_port, dut.u_carrier0.beam_data};
  assign pin_beam[1] = {dut.u_carrier1.beam_symbol_number, dut.u_carrier1.beam_symbol_start, dut.u_carrier1.beam_bundle, dut.u_carrier1.beam_port, dut.u_carrier1.beam_data};
  assign pin_beam[2] = {dut.u_carrier2.beam_symbol_number, dut.u_carrier2.beam_symbol_start, dut.u_carrier2.beam_bundle, dut.u_carrier2.beam_port, dut.u_carrier2.beam_data};
  assign pin_beam[3] = {dut.u_carrier3.beam_symbol_number, dut.u_carrier3.beam_symbol_start, dut.u_carrier3.beam_bundle, dut.u_carrier3.beam_port, dut.u_carrier3.beam_data};

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > RUN_LIMIT) begin
      $error("latency: FAIL, the run did not finish in %0d cycles", RUN_LIMIT);
      $finish;
    end
  end

  // FIGURES
  // Paths: 0 south edge to partition, 1 partition to north edge, 2 strobe.
  localparam int PATHS = 3;
  string path_name [PATHS] = '{"input", "output", "strobe"};
  int    path_limit [PATHS] = '{INPUT_LIMIT, OUTPUT_LIMIT, 0};
  int    lowest [CARRIERS][PATHS];
  int    highest [CARRIERS][PATHS];
  int    samples [CARRIERS][PATHS];
  int    faults = 0;

  initial begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int path = 0; path < PATHS; path++) begin
        lowest[c][path] = 1 << 30;
        highest[c][path] = -1;
        samples[c][path] = 0;
      end
    end
  end

  function automatic void record(int c, int path, int cycles);
    if (cycles < lowest[c][path]) begin
      lowest[c][path] = cycles;
    end
    if (cycles > highest[c][path]) begin
      highest[c][path] = cycles;
    end
    samples[c][path]++;
  endfunction

  // INPUT PATH
  // A beat enters the south-edge port register on the edge that completes its
  // port handshake, and the partition's pin register on the edge that
  // completes the handshake at the partition's pins. A beat that was still
  // on the spine while the partition held lm_ready low waits for flow
  // control, not for the bus, so it is counted apart with its longest wait.
  logic [63:0] in_data [CARRIERS][$];
  int          in_entry [CARRIERS][$];
  int          ready_low [CARRIERS];
  int          held_beats [CARRIERS];
  int          held_most [CARRIERS];
  int          ready_low_at [CARRIERS][$];

  always @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (rst_n && !pin_lm_ready[c]) begin
        ready_low[c]++;
      end
      if (lm_valid[c] && lm_ready[c]) begin
        in_data[c].push_back(lm_data[c]);
        in_entry[c].push_back(cycle);
        ready_low_at[c].push_back(ready_low[c]);
      end
      if (pin_lm_valid[c] && pin_lm_ready[c]) begin
        if (in_data[c].size() == 0) begin
          $display("latency: FAIL carrier %0d took beat %h at its pins that no port sent", c, pin_lm_data[c]);
          faults++;
        end else begin
          int   entry;
          int   held;
          logic [63:0] data;
          data = in_data[c].pop_front();
          entry = in_entry[c].pop_front();
          held = ready_low[c] - ready_low_at[c].pop_front();
          if (pin_lm_data[c] !== data) begin
            $display("latency: FAIL carrier %0d took beat %h at its pins where %h was next", c, pin_lm_data[c], data);
            faults++;
          end
          if (held == 0) begin
            record(c, 0, cycle - entry);
          end else begin
            held_beats[c]++;
            if (cycle - entry > held_most[c]) begin
              held_most[c] = cycle - entry;
            end
          end
        end
      end
    end
  end

  // OUTPUT PATH
  // The partition's beam_valid is high for one cycle per beat, and the bus
  // has no ready, so beats leave in order and none waits.
  logic [79:0] out_beat [CARRIERS][$];
  int          out_entry [CARRIERS][$];
  int          out_sent [CARRIERS];
  int          out_first [CARRIERS];
  int          out_count [CARRIERS][SYMBOLS+1];

  always @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (pin_beam_valid[c]) begin
        out_beat[c].push_back(pin_beam[c]);
        out_entry[c].push_back(cycle);
        if (pin_beam[c][79:76] <= SYMBOLS) begin
          out_count[c][pin_beam[c][79:76]]++;
        end
      end
      if (bp_valid[c]) begin
        if (out_beat[c].size() == 0) begin
          $display("latency: FAIL carrier %0d sent a beat on bp that its partition did not", c);
          faults++;
        end else begin
          logic [79:0] beat;
          beat = out_beat[c].pop_front();
          if ({bp_symbol_number[c], bp_symbol_start[c], bp_bundle[c], bp_port[c], bp_data[c]} !== beat) begin
            $display("latency: FAIL carrier %0d beat on bp differs from the partition's next beat", c);
            faults++;
          end
          record(c, 1, cycle - out_entry[c].pop_front());
          out_sent[c]++;
          out_first[c] += beat[75];
        end
      end
    end
  end

  // STROBE PATH
  int strobe_entry [$];
  int strobe_seen [CARRIERS];

  always @(posedge clk) begin
    if (bp_strobe) begin
      strobe_entry.push_back(cycle);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      if (pin_strobe[c]) begin
        if (strobe_seen[c] >= strobe_entry.size()) begin
          $display("latency: FAIL carrier %0d saw a strobe that the port did not take", c);
          faults++;
        end else begin
          record(c, 2, cycle - strobe_entry[strobe_seen[c]]);
          strobe_seen[c]++;
        end
      end
    end
  end

  // SOURCES
  // Each carrier offers its beats with a random stall pattern of its own: a
  // stall starts with a probability drawn per carrier and lasts 1 to 40
  // cycles. Valid and the beat are held until the port takes them.
  int sent [CARRIERS];
  int taken [CARRIERS];
  int stall_percent [CARRIERS];
  int stall_left [CARRIERS];
  bit sources_on = 1'b0;

  function automatic void load_beat(int c);
    int symbol;
    int index;
    symbol = sent[c] / BEATS_IN + 1;
    index = sent[c] % BEATS_IN;
    lm_data[c] <= {8'(c), 8'(symbol), 16'(index), 32'(sent[c]) * 32'h9e3779b1};
    lm_symbol_start[c] <= index == 0;
    lm_symbol_number[c] <= 4'(symbol);
    lm_slot_end[c] <= symbol == SYMBOLS;
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (lm_valid[c] && lm_ready[c]) begin
        taken[c]++;
      end
      if (!sources_on || sent[c] >= SYMBOLS * BEATS_IN) begin
        continue;
      end
      if (lm_valid[c] && !lm_ready[c]) begin
        continue;
      end
      if (lm_valid[c]) begin
        sent[c]++;
      end
      if (stall_left[c] == 0 && $urandom_range(99) < stall_percent[c]) begin
        stall_left[c] = $urandom_range(40, 1);
      end
      if (stall_left[c] > 0 || sent[c] >= SYMBOLS * BEATS_IN) begin
        stall_left[c] = stall_left[c] > 0 ? stall_left[c] - 1 : 0;
        lm_valid[c] <= 1'b0;
      end else begin
        lm_valid[c] <= 1'b1;
        load_beat(c);
      end
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge pclk);
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $display("latency: FAIL access to 0x%03x ended with apb_pslverr %b", address, apb_pslverr);
      faults++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic strobe(int symbol);
    @(negedge clk);
    bp_strobe = 1'b1;
    bp_strobe_symbol = 4'(symbol);
    @(negedge clk);
    bp_strobe = 1'b0;
  endtask

  // SEQUENCE
  // Symbol S is released once every carrier holds its first bundle and has
  // sent all of symbol S-1, so no carrier is late and every beat leaves.
  function automatic bit symbol_ready(int symbol);
    for (int c = 0; c < CARRIERS; c++) begin
      if (taken[c] < (symbol - 1) * BEATS_IN + FIRST_BUNDLE) begin
        return 1'b0;
      end
      if (symbol > 1 && out_count[c][symbol-1] < BEATS_OUT) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] read_data;

    for (int c = 0; c < CARRIERS; c++) begin
      stall_percent[c] = $urandom_range(30, 2);
    end

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    for (int c = 0; c < CARRIERS; c++) begin
      apb_access(1'b1, 12'(32'h100 + 32'h40 * c), N_PRB, read_data);
    end
    apb_access(1'b1, 12'h004, 32'hf, read_data);
    do begin
      apb_access(1'b0, 12'h008, 32'd0, read_data);
    end while (read_data[0] !== 1'b0);

    strobe(0);
    repeat (40) @(negedge clk);
    sources_on = 1'b1;

    for (int symbol = 1; symbol <= SYMBOLS; symbol++) begin
      while (!symbol_ready(symbol)) begin
        @(negedge clk);
      end
      repeat (STROBE_MARGIN) @(negedge clk);
      strobe(symbol);
    end

    while (out_count[0][SYMBOLS] < BEATS_OUT || out_count[1][SYMBOLS] < BEATS_OUT
           || out_count[2][SYMBOLS] < BEATS_OUT || out_count[3][SYMBOLS] < BEATS_OUT) begin
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    for (int c = 0; c < CARRIERS; c++) begin
      for (int path = 0; path < PATHS; path++) begin
        $display("latency: carrier %0d %s min %0d max %0d cycles over %0d", c, path_name[path], lowest[c][path], highest[c][path], samples[c][path]);
      end
      $display("latency: carrier %0d output beats include %0d symbol starts", c, out_first[c]);
      $display("latency: carrier %0d input beats held by flow control %0d, longest wait with the hold %0d cycles", c, held_beats[c], held_most[c]);
    end

    for (int c = 0; c < CARRIERS; c++) begin
      if (in_data[c].size() != 0 || out_beat[c].size() != 0) begin
        $display("latency: FAIL carrier %0d has %0d input and %0d output beats that never arrived", c, in_data[c].size(), out_beat[c].size());
        faults++;
      end
      if (samples[c][0] + held_beats[c] != SYMBOLS * BEATS_IN || out_sent[c] != SYMBOLS * BEATS_OUT || out_first[c] != SYMBOLS || samples[c][2] != SYMBOLS + 1) begin
        $display("latency: FAIL carrier %0d passed %0d input beats, %0d output beats and %0d strobes, expected %0d, %0d and %0d",
                 c, samples[c][0] + held_beats[c], out_sent[c], samples[c][2], SYMBOLS * BEATS_IN, SYMBOLS * BEATS_OUT, SYMBOLS + 1);
        faults++;
      end
      for (int path = 0; path < PATHS; path++) begin
        if (samples[c][path] == 0) begin
          $display("latency: FAIL carrier %0d has no %s measurement", c, path_name[path]);
          faults++;
        end
        if (path_limit[path] > 0 && highest[c][path] > path_limit[path]) begin
          $display("latency: FAIL carrier %0d %s path takes up to %0d cycles, over the limit of %0d", c, path_name[path], highest[c][path], path_limit[path]);
          faults++;
        end
        if (lowest[c][path] != lowest[0][path] || highest[c][path] != highest[0][path]) begin
          $display("latency: FAIL carrier %0d %s path takes %0d to %0d cycles, carrier 0 takes %0d to %0d",
                   c, path_name[path], lowest[c][path], highest[c][path], lowest[0][path], highest[0][path]);
          faults++;
        end
      end
    end

    if (faults > 0) begin
      $error("latency: FAIL, %0d faults", faults);
    end else begin
      $display("latency: PASS, input %0d, output %0d and strobe %0d cycles on all four carriers", highest[0][0], highest[0][1], highest[0][2]);
    end
  endtask

endmodule
