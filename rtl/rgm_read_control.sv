// Region sequencer: symbol release, pair launch and the lane schedule.
module rgm_read_control #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       strobe,
  input  logic [3:0] strobe_symbol,
  input  logic       strobe_enable,

  input  logic       tag_valid,
  input  logic       tag_marker,
  input  logic [1:0] tag_region,
  input  logic [5:0] tag_pairs,
  input  logic       tag_first,
  input  logic       tag_last,
  input  logic       tag_parity,
  input  logic       tag_slot_end,
  input  logic [3:0] tag_symbol,
  input  logic [3:0] tag_shift,
  input  logic [5:0] tag_bundle,
  input  logic [2:0] tag_subband,

  output logic       enabled,
  output logic       region_free_valid,
  output logic [1:0] region_free,

  output logic       grid_read_valid,
  output logic [6:0] grid_read_address,
  output logic [3:0] grid_read_pair,
  output logic       grid_read_buffer,

  output logic       table_read_valid,
  output logic [7:0] table_read_address,
  output logic       table_read_parity,
  output logic       use_start,
  output logic       use_start_parity,
  output logic       use_end,
  output logic       use_end_parity,

  output logic       command_valid,
  output logic [2:0] command_slot,
  output logic [2:0] command_step,
  output logic       command_buffer,

  output logic       pair_valid,
  output logic [5:0] pair_bundle,
  output logic [3:0] pair_symbol,
  output logic       pair_symbol_start,
  output logic [3:0] pair_shift,

  output logic       late,
  output logic       released
);

  localparam int PORTS_PER_LANE = (32 + LANES - 1) / LANES;
  localparam int SCHEDULE = 8 * PORTS_PER_LANE;
  localparam int LAST_LANE = 31 - LANES * (PORTS_PER_LANE - 1);

  // Cycles from a pair's launch until its last beat has left the partition,
  // plus one, so that a strobe finds the carrier busy while any beat of the
  // previous symbol is still to be sent.
  localparam int DRAIN = SCHEDULE + LAST_LANE + 19;

  // TAG QUEUE
  // Tags stay in arrival order and any entry can leave, so a held symbol
  // behind a newer one is still found at its strobe. At most three bundles
  // and three markers can wait, one per region. A bundle or marker after the
  // first of its symbol carries the fate of that first bundle once it has
  // left: sent with the released symbol or discarded with it.
  localparam int QUEUE_DEPTH = 8;

  localparam logic [1:0] FATE_WAIT = 2'd0;
  localparam logic [1:0] FATE_SEND = 2'd1;
  localparam logic [1:0] FATE_DROP = 2'd2;

  logic [29:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_send;          // sent with the released symbol
  logic [QUEUE_DEPTH-1:0] queue_drop;          // discarded with its symbol
  logic [3:0]  queue_count;
  logic [1:0]  input_fate;                     // of the symbol still arriving
  logic [1:0]  input_fate_next;

  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_marker;
  logic [QUEUE_DEPTH-1:0] entry_first;
  logic [QUEUE_DEPTH-1:0] entry_lead;          // first bundle of a held symbol
  logic [QUEUE_DEPTH-1:0] entry_match;
  logic [QUEUE_DEPTH-1:0] entry_stale;
  logic [QUEUE_DEPTH-1:0] entry_sent;
  logic [QUEUE_DEPTH-1:0] entry_bound;         // no later entry of the picked symbol
  logic [QUEUE_DEPTH-1:0] candidates;
  logic [QUEUE_DEPTH-1:0] pick;
  logic [QUEUE_DEPTH-1:0] at_or_above;
  logic [QUEUE_DEPTH-1:0] follower;            // rest of the picked symbol
  logic [QUEUE_DEPTH-1:0] send_marked;
  logic [QUEUE_DEPTH-1:0] drop_marked;
  logic [QUEUE_DEPTH-1:0] lead_above;
  logic [3:0]  last_strobe;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_valid[k] = 4'(k) < queue_count;
      entry_marker[k] = queue[k][29];
      entry_first[k] = queue[k][20];
      entry_lead[k] = entry_valid[k] && entry_first[k] && !entry_marker[k];
      entry_match[k] = entry_lead[k] && queue[k][16:13] == strobe_symbol;
      entry_stale[k] = entry_valid[k] && (queue_drop[k] || (entry_lead[k] && 4'(last_strobe - queue[k][16:13]) <= 4'd7));
      entry_sent[k] = entry_valid[k] && queue_send[k];
      entry_bound[k] = !entry_valid[k] || entry_first[k] || queue_send[k] || queue_drop[k];
    end
  end

  // ENTRY CHOICE
  // The oldest candidate leaves: the next entry of the released symbol when
  // the lanes need it, the first bundle of the strobe's symbol at a strobe,
  // and a stale entry otherwise.
  logic       active;
  logic       have_bundle;
  logic [6:0] drain;
  logic       release_now;
  logic       discard;
  logic       fetch;
  logic       fetch_next;
  logic       launch;
  logic       pair_last;
  logic       load_bundle;
  logic       remove;

  assign candidates = fetch ? entry_sent : strobe ? entry_match : entry_stale;

  always_comb begin
    pick = '0;
    for (int k = QUEUE_DEPTH - 1; k >= 0; k--) begin
      if (candidates[k]) begin
        pick = '0;
        pick[k] = 1'b1;
      end
    end
  end

  always_comb begin
    at_or_above[0] = pick[0];
    follower[0] = 1'b0;
    lead_above[QUEUE_DEPTH-1] = 1'b0;
    for (int k = 1; k < QUEUE_DEPTH; k++) begin
      at_or_above[k] = at_or_above[k-1] || pick[k];
      follower[k] = (pick[k-1] || follower[k-1]) && !entry_bound[k];
    end
    for (int k = QUEUE_DEPTH - 2; k >= 0; k--) begin
      lead_above[k] = lead_above[k+1] || entry_lead[k+1];
    end
  end

  logic [29:0] head;
  logic        head_marker;
  logic [1:0]  head_region;
  logic [5:0]  head_pairs;
  logic        head_first;
  logic        head_last;
  logic        head_parity;
  logic        head_slot_end;
  logic [3:0]  head_symbol;
  logic [3:0]  head_shift;
  logic [5:0]  head_bundle;
  logic [2:0]  head_subband;
  logic        head_lead_latest;

  always_comb begin
    head = '0;
    head_lead_latest = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (pick[k]) begin
        head = head | queue[k];
        head_lead_latest = !lead_above[k];
      end
    end
  end

  assign {head_marker, head_region, head_pairs, head_first, head_last, head_parity, head_slot_end, head_symbol, head_shift, head_bundle, head_subband} = head;

  // RELEASE AND DISCARD
  logic       drop_lead;

  // Stale symbols are freed while another is sent too, since the symbol
  // being sent may need their regions. The freed region waits a cycle for
  // the one that a launch frees, as there is one free port.
  assign release_now = strobe && strobe_enable && !active && drain == 7'd0 && |entry_match;
  assign fetch = active && !have_bundle && |entry_sent;
  assign discard = !strobe && !fetch && !(launch && pair_last) && |entry_stale;
  assign fetch_next = fetch && !head_marker;
  assign load_bundle = release_now || fetch_next;
  assign remove = release_now || discard || fetch;
  assign drop_lead = discard && head_first && !head_marker;

  assign send_marked = queue_send | (release_now ? follower : '0);
  assign drop_marked = queue_drop | (drop_lead ? follower : '0);

  always_comb begin
    input_fate_next = input_fate;
    if (tag_valid && tag_first && !tag_marker) begin
      input_fate_next = FATE_WAIT;
    end else if (input_fate == FATE_WAIT && head_lead_latest) begin
      if (release_now) begin
        input_fate_next = FATE_SEND;
      end else if (drop_lead) begin
        input_fate_next = FATE_DROP;
      end
    end
  end

  // QUEUE UPDATE
  logic [3:0] push_slot;

  assign push_slot = queue_count - {3'd0, remove};

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (tag_valid && 4'(k) == push_slot) begin
        queue[k] <= {tag_marker, tag_region, tag_pairs, tag_first, tag_last, tag_parity, tag_slot_end, tag_symbol, tag_shift, tag_bundle, tag_subband};
      end else if (remove && at_or_above[k] && k < QUEUE_DEPTH - 1) begin
        queue[k] <= queue[(k + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      queue_count <= 4'd0;
      queue_send <= '0;
      queue_drop <= '0;
      input_fate <= FATE_DROP;
    end else begin
      queue_count <= queue_count + {3'd0, tag_valid} - {3'd0, remove};
      input_fate <= input_fate_next;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (tag_valid && 4'(k) == push_slot) begin
          queue_send[k] <= !tag_first && input_fate_next == FATE_SEND;
          queue_drop[k] <= !tag_first && input_fate_next == FATE_DROP;
        end else if (remove && at_or_above[k]) begin
          queue_send[k] <= k < QUEUE_DEPTH - 1 && send_marked[(k + 1) % QUEUE_DEPTH];
          queue_drop[k] <= k < QUEUE_DEPTH - 1 && drop_marked[(k + 1) % QUEUE_DEPTH];
        end else begin
          queue_send[k] <= send_marked[k];
          queue_drop[k] <= drop_marked[k];
        end
      end
    end
  end

  // CURRENT BUNDLE
  logic [1:0] bundle_region;
  logic [5:0] bundle_pairs;
  logic       bundle_first;
  logic       bundle_last;
  logic       bundle_parity;
  logic       bundle_slot_end;
  logic [3:0] bundle_symbol;
  logic [3:0] bundle_shift;
  logic [5:0] bundle_number;
  logic [2:0] bundle_subband;

  always_ff @(posedge clk) begin
    if (load_bundle) begin
      bundle_region <= head_region;
      bundle_pairs <= head_pairs;
      bundle_first <= head_first;
      bundle_last <= head_last;
      bundle_parity <= head_parity;
      bundle_slot_end <= head_slot_end;
      bundle_symbol <= head_symbol;
      bundle_shift <= head_shift;
      bundle_number <= head_bundle;
      bundle_subband <= head_subband;
    end
  end

  // PAIR LAUNCH
  logic [5:0] pair;
  logic [5:0] gap;
  logic       next_buffer;
  logic       end_pending;
  logic       end_parity;
  logic [6:0] region_base;
  logic       phase_valid;
  logic       schedule_idle;

  assign launch = enabled && active && have_bundle && gap == 6'd0;
  assign pair_last = pair == bundle_pairs - 6'd1;
  assign region_base = (bundle_region == 2'd0) ? 7'd0 : (bundle_region == 2'd1) ? 7'd48 : 7'd96;
  assign schedule_idle = !phase_valid && !grid_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      last_strobe <= 4'd0;
      late <= 1'b0;
      released <= 1'b0;
      active <= 1'b0;
      have_bundle <= 1'b0;
      pair <= 6'd0;
      gap <= 6'd0;
      drain <= 7'd0;
      next_buffer <= 1'b0;
      end_pending <= 1'b0;
      use_end <= 1'b0;
      region_free_valid <= 1'b0;
    end else begin
      late <= strobe && strobe_enable && enabled && !release_now;
      released <= release_now;
      if (strobe) begin
        enabled <= strobe_enable;
        last_strobe <= strobe_symbol;
      end

      if (gap != 6'd0) begin
        gap <= gap - 6'd1;
      end
      if (drain != 7'd0) begin
        drain <= drain - 7'd1;
      end

      region_free_valid <= 1'b0;
      if (discard && !head_marker) begin
        region_free_valid <= 1'b1;
        region_free <= head_region;
      end

      if (release_now) begin
        active <= 1'b1;
        have_bundle <= 1'b1;
        pair <= 6'd0;
        gap <= 6'd0;
      end

      if (fetch) begin
        if (fetch_next) begin
          have_bundle <= 1'b1;
        end else begin
          active <= 1'b0;
          if (bundle_slot_end) begin
            end_pending <= 1'b1;
            end_parity <= bundle_parity;
          end
        end
      end

      if (launch) begin
        gap <= 6'(SCHEDULE - 1);
        drain <= 7'(DRAIN);
        next_buffer <= ~next_buffer;
        if (pair_last) begin
          pair <= 6'd0;
          have_bundle <= 1'b0;
          region_free_valid <= 1'b1;
          region_free <= bundle_region;
          if (bundle_last) begin
            active <= 1'b0;
            if (bundle_slot_end) begin
              end_pending <= 1'b1;
              end_parity <= bundle_parity;
            end
          end
        end else begin
          pair <= pair + 6'd1;
        end
      end

      // table release waits until the last weight read of the symbol
      use_end <= 1'b0;
      if (end_pending && schedule_idle) begin
        end_pending <= 1'b0;
        use_end <= 1'b1;
        use_end_parity <= end_parity;
      end

      if (!enabled) begin
        active <= 1'b0;
        have_bundle <= 1'b0;
        end_pending <= 1'b0;
        use_end <= 1'b0;
      end
    end
  end

  // READ STAGE
  logic       read_parity;
  logic [2:0] read_subband;
  logic       read_bundle_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_read_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      grid_read_valid <= launch;
      pair_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    grid_read_address <= region_base + {1'b0, pair};
    grid_read_pair <= pair[3:0];
    grid_read_buffer <= next_buffer;
    read_parity <= bundle_parity;
    read_subband <= bundle_subband;
    read_bundle_start <= pair == 6'd0;
    pair_bundle <= bundle_number;
    pair_symbol <= bundle_symbol;
    pair_symbol_start <= bundle_first && pair == 6'd0;
    pair_shift <= bundle_shift;
  end

  // LANE SCHEDULE
  // The phase runs over one pair period. Phase 8g+j reads the entry of lane
  // j's port in slot g, and the lane commands follow two cycles behind.
  logic [5:0] phase;
  logic       phase_buffer;
  logic       phase_parity;
  logic [2:0] phase_subband;
  logic [2:0] phase_lane;
  logic [2:0] phase_slot;
  logic [5:0] phase_port;
  logic       phase_reads;

  assign phase_lane = phase[2:0];
  assign phase_slot = phase[5:3];
  assign phase_port = {3'd0, phase_lane} + 6'(LANES) * {3'd0, phase_slot};
  assign phase_reads = phase_valid && {29'd0, phase_lane} < LANES && phase_port < 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      phase_valid <= 1'b0;
      phase <= 6'd0;
      use_start <= 1'b0;
    end else begin
      use_start <= grid_read_valid && read_bundle_start;
      if (grid_read_valid) begin
        phase_valid <= 1'b1;
        phase <= 6'd0;
      end else if (phase_valid) begin
        if (phase == 6'(SCHEDULE - 1)) begin
          phase_valid <= 1'b0;
        end
        phase <= phase + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grid_read_valid) begin
      phase_buffer <= grid_read_buffer;
      phase_parity <= read_parity;
      phase_subband <= read_subband;
    end
    use_start_parity <= read_parity;
  end

  logic       step_valid;
  logic [2:0] step_slot;
  logic [2:0] step_index;
  logic       step_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      table_read_valid <= 1'b0;
      step_valid <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      table_read_valid <= phase_reads;
      step_valid <= phase_valid;
      command_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_read_address <= {phase_subband, phase_port[4:0]};
    table_read_parity <= phase_parity;
    step_slot <= phase_slot;
    step_index <= phase_lane;
    step_buffer <= phase_buffer;
    command_slot <= step_slot;
    command_step <= step_index;
    command_buffer <= step_buffer;
  end

endmodule
