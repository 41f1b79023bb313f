// Directed case in which a late tag of the read side's queue is written to entry 4.
module rgm_tag_queue_late_tb;

  localparam int PERIOD = 52608;            // cycles between strobes
  localparam int SYMBOLS = 5;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       lm_valid_q = 1'b0;
  logic       lm_symbol_start_q = 1'b0;
  logic [3:0] lm_symbol_number_q = 4'd0;
  logic [8:0] cfg_n_prb_q = 9'd16;
  logic       beam_strobe_q = 1'b0;
  logic [3:0] beam_strobe_symbol_q = 4'd0;

  rgm_tag_queue_check u_check (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lm_valid_q           (lm_valid_q),
    .lm_data_q            (64'd0),
    .lm_symbol_start_q    (lm_symbol_start_q),
    .lm_symbol_number_q   (lm_symbol_number_q),
    .lm_slot_parity_q     (1'b0),
    .lm_slot_end_q        (1'b0),
    .cfg_valid_q          (1'b1),
    .cfg_n_prb_q          (cfg_n_prb_q),
    .cfg_round_shift_q    (4'd0),
    .cfg_enable_q         (1'b1),
    .beam_strobe_q        (beam_strobe_q),
    .beam_strobe_symbol_q (beam_strobe_symbol_q)
  );

  always #1 clk = ~clk;

  // SYMBOLS
  // Symbol 0 is cut after its first bundle and symbol 2 after its second. The source pauses
  // before the last beat of symbol 2, so that its marker reaches the queue in a strobe cycle,
  // and before symbol 4 until strobe 3 has passed.
  int number [SYMBOLS] = '{0, 1, 2, 3, 4};
  int prbs   [SYMBOLS] = '{16, 3, 24, 16, 16};
  int beats  [SYMBOLS] = '{768, 288, 1536, 1536, 1536};
  int expected_pairs [SYMBOLS] = '{48, 18, 0, 0, 96};
  int late_pause = PERIOD + 8 - 3;
  int last_pause = 10 * PERIOD + 108;

  int cycle = 0;
  int symbol = 0;
  int beat = 0;
  int starts = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lm_valid_q && u_check.u_write_front.ready_seen) begin
      if (beat + 1 == beats[symbol]) begin
        symbol <= symbol + 1;
        beat <= 0;
      end else begin
        beat <= beat + 1;
      end
    end
    if (u_check.u_write_front.start_beat) begin
      starts <= starts + 1;
    end
  end

  // INPUTS
  // Strobes come once per symbol period, for symbols 9, 10, 11 and so on.
  always @(negedge clk) begin
    rst_n <= cycle >= 4;
    lm_symbol_start_q <= beat == 0;
    lm_symbol_number_q <= 4'(number[symbol < SYMBOLS ? symbol : SYMBOLS - 1]);
    cfg_n_prb_q <= 9'(prbs[starts < SYMBOLS ? starts : SYMBOLS - 1]);
    lm_valid_q <= cycle >= 12 && symbol < SYMBOLS
               && !(symbol == 2 && beat == beats[2] - 1 && cycle < late_pause)
               && !(symbol == 4 && cycle < last_pause);
    beam_strobe_q <= cycle >= 8 && (cycle - 8) % PERIOD == 0;
    beam_strobe_symbol_q <= 4'(9 + (cycle - 8) / PERIOD);
  end

  // LOG
  int late_entry = -1;
  int pairs [16] = '{default: 0};

  always @(posedge clk) begin
    if (u_check.tag_valid && rst_n && u_check.enabled) begin
      $display("cycle %0d: tag of symbol %0d, %s, region %0d, fate %0d, to entry %0d of %0d, strobe %0d",
        cycle, u_check.tag_symbol, u_check.tag_marker ? "marker" : u_check.tag_first ? "first bundle" : "later bundle",
        u_check.tag_region, u_check.u_read_control.input_fate_next, u_check.push_slot,
        u_check.queue_count, beam_strobe_q);
      if (!u_check.tag_first && u_check.u_read_control.input_fate_next == 2'd2 && int'(u_check.push_slot) > late_entry) begin
        late_entry = int'(u_check.push_slot);
      end
    end
    if (u_check.u_read_control.discard && rst_n) begin
      $display("cycle %0d: entry of symbol %0d, %s, discarded", cycle, u_check.u_read_control.head_symbol,
        u_check.u_read_control.head_marker ? "marker" : u_check.u_read_control.head_first ? "first bundle" : "later bundle");
    end
    if (u_check.released) begin
      $display("cycle %0d: symbol %0d released", cycle, u_check.u_read_control.bundle_symbol);
    end
    if (beam_strobe_q && rst_n) begin
      $display("cycle %0d: strobe of symbol %0d", cycle, beam_strobe_symbol_q);
    end
    if (u_check.pair_valid) begin
      pairs[u_check.pair_symbol] <= pairs[u_check.pair_symbol] + 1;
    end
  end

  // RESULT
  initial begin
    wait (cycle == 12 * PERIOD);
    for (int n = 0; n < SYMBOLS; n++) begin
      $display("symbol %0d: %0d pairs launched", number[n], pairs[number[n]]);
      if (pairs[number[n]] != expected_pairs[n]) begin
        $error("symbol %0d launched %0d pairs, not %0d", number[n], pairs[number[n]], expected_pairs[n]);
      end
    end
    if (late_entry == 4) begin
      $display("late tag written to entry 4");
    end else begin
      $error("late tags reached entry %0d, not 4", late_entry);
    end
    $finish;
  end

endmodule
