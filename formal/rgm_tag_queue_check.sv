// Tag queue bounds of the read side, on the write front and read control wired as in the partition.
module rgm_tag_queue_check (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lm_valid_q,
  input  logic [63:0] lm_data_q,
  input  logic        lm_symbol_start_q,
  input  logic [3:0]  lm_symbol_number_q,
  input  logic        lm_slot_parity_q,
  input  logic        lm_slot_end_q,

  input  logic        cfg_valid_q,
  input  logic [8:0]  cfg_n_prb_q,
  input  logic [3:0]  cfg_round_shift_q,
  input  logic        cfg_enable_q,

  input  logic        beam_strobe_q,
  input  logic [3:0]  beam_strobe_symbol_q
);

  // WRITE FRONT END
  logic        lm_ready;
  logic        enabled;
  logic        region_free_valid;
  logic [1:0]  region_free;
  logic        grid_write_valid;
  logic [3:0]  grid_write_bank;
  logic [6:0]  grid_write_address;
  logic [63:0] grid_write_data;
  logic        tag_valid;
  logic        tag_marker;
  logic [1:0]  tag_region;
  logic [5:0]  tag_pairs;
  logic        tag_first;
  logic        tag_last;
  logic        tag_parity;
  logic        tag_slot_end;
  logic [3:0]  tag_symbol;
  logic [3:0]  tag_shift;
  logic [5:0]  tag_bundle;
  logic [2:0]  tag_subband;
  logic        framing_error;

  rgm_write_front u_write_front (
    .clk                (clk),
    .rst_n              (rst_n),
    .lm_valid_q         (lm_valid_q),
    .lm_ready           (lm_ready),
    .lm_data_q          (lm_data_q),
    .lm_symbol_start_q  (lm_symbol_start_q),
    .lm_symbol_number_q (lm_symbol_number_q),
    .lm_slot_parity_q   (lm_slot_parity_q),
    .lm_slot_end_q      (lm_slot_end_q),
    .cfg_valid_q        (cfg_valid_q),
    .cfg_n_prb_q        (cfg_n_prb_q),
    .cfg_round_shift_q  (cfg_round_shift_q),
    .enabled            (enabled),
    .region_free_valid  (region_free_valid),
    .region_free        (region_free),
    .write_valid        (grid_write_valid),
    .write_bank         (grid_write_bank),
    .write_address      (grid_write_address),
    .write_data         (grid_write_data),
    .tag_valid          (tag_valid),
    .tag_marker         (tag_marker),
    .tag_region         (tag_region),
    .tag_pairs          (tag_pairs),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_parity         (tag_parity),
    .tag_slot_end       (tag_slot_end),
    .tag_symbol         (tag_symbol),
    .tag_shift          (tag_shift),
    .tag_bundle         (tag_bundle),
    .tag_subband        (tag_subband),
    .framing_error      (framing_error)
  );

  // READ CONTROL
  logic       grid_read_valid;
  logic [6:0] grid_read_address;
  logic [3:0] grid_read_pair;
  logic       grid_read_buffer;
  logic       table_read_valid;
  logic [7:0] table_read_address;
  logic       table_read_parity;
  logic       use_start;
  logic       use_start_parity;
  logic       use_end;
  logic       use_end_parity;
  logic       command_valid;
  logic [2:0] command_slot;
  logic [2:0] command_step;
  logic       command_buffer;
  logic       pair_valid;
  logic [5:0] pair_bundle;
  logic [3:0] pair_symbol;
  logic       pair_symbol_start;
  logic [3:0] pair_shift;
  logic       late;
  logic       released;

  rgm_read_control #(
    .LANES (8)
  ) u_read_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .strobe             (beam_strobe_q),
    .strobe_symbol      (beam_strobe_symbol_q),
    .strobe_enable      (cfg_enable_q),
    .tag_valid          (tag_valid),
    .tag_marker         (tag_marker),
    .tag_region         (tag_region),
    .tag_pairs          (tag_pairs),
    .tag_first          (tag_first),
    .tag_last           (tag_last),
    .tag_parity         (tag_parity),
    .tag_slot_end       (tag_slot_end),
    .tag_symbol         (tag_symbol),
    .tag_shift          (tag_shift),
    .tag_bundle         (tag_bundle),
    .tag_subband        (tag_subband),
    .enabled            (enabled),
    .region_free_valid  (region_free_valid),
    .region_free        (region_free),
    .grid_read_valid    (grid_read_valid),
    .grid_read_address  (grid_read_address),
    .grid_read_pair     (grid_read_pair),
    .grid_read_buffer   (grid_read_buffer),
    .table_read_valid   (table_read_valid),
    .table_read_address (table_read_address),
    .table_read_parity  (table_read_parity),
    .use_start          (use_start),
    .use_start_parity   (use_start_parity),
    .use_end            (use_end),
    .use_end_parity     (use_end_parity),
    .command_valid      (command_valid),
    .command_slot       (command_slot),
    .command_step       (command_step),
    .command_buffer     (command_buffer),
    .pair_valid         (pair_valid),
    .pair_bundle        (pair_bundle),
    .pair_symbol        (pair_symbol),
    .pair_symbol_start  (pair_symbol_start),
    .pair_shift         (pair_shift),
    .late               (late),
    .released           (released)
  );

  // POWER-ON RESET
  // Assumptions and assertions are clocked, so that a simulation of the harness checks them at
  // the edge and not while an input changes between edges.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(posedge clk) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // STROBE PULSE
  // The strobe is a one-cycle pulse, so it is never high in two cycles in a row. The bound needs
  // this: a strobe held high blocks every discard, and a drop-fated marker then waits for good.
  logic strobe_before = 1'b0;

  always_ff @(posedge clk) begin
    strobe_before <= beam_strobe_q;
  end

  always @(posedge clk) begin
    if (strobe_before) begin
      assume (!beam_strobe_q);
    end
  end

  // QUEUE VIEW
  localparam int DEPTH = 8;

  localparam logic [1:0] FATE_WAIT = 2'd0;
  localparam logic [1:0] FATE_SEND = 2'd1;

  logic [3:0]       queue_count;
  logic [3:0]       push_slot;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_marker;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_lead;
  logic [DEPTH-1:0] entry_send;
  logic [DEPTH-1:0] entry_drop;
  logic [DEPTH-1:0] entry_waiting;          // later tag of a symbol whose first bundle waits
  logic [1:0]       entry_region [DEPTH];
  logic [5:0]       entry_pairs [DEPTH];

  assign queue_count = u_read_control.queue_count;
  assign push_slot = u_read_control.push_slot;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_valid[k] = 4'(k) < queue_count;
      entry_marker[k] = u_read_control.queue[k][29];
      entry_region[k] = u_read_control.queue[k][28:27];
      entry_pairs[k] = u_read_control.queue[k][26:21];
      entry_first[k] = u_read_control.queue[k][20];
      entry_last[k] = u_read_control.queue[k][19];
      entry_send[k] = u_read_control.queue_send[k];
      entry_drop[k] = u_read_control.queue_drop[k];
      entry_lead[k] = entry_valid[k] && entry_first[k] && !entry_marker[k];
      entry_waiting[k] = entry_valid[k] && !entry_first[k] && !entry_send[k] && !entry_drop[k];
    end
  end

  // REGION OWNERS
  logic       writing;
  logic       tag_owns;
  logic [2:0] owned;
  logic [3:0] owners [3];

  assign writing = u_write_front.in_step && !u_write_front.bundle_begin;
  assign tag_owns = tag_valid && !tag_marker;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      owned[r] = (writing && u_write_front.region == 2'(r))
              || (tag_owns && tag_region == 2'(r))
              || (u_read_control.have_bundle && u_read_control.bundle_region == 2'(r));
      owners[r] = 4'(writing && u_write_front.region == 2'(r))
                + 4'(tag_owns && tag_region == 2'(r))
                + 4'(u_read_control.have_bundle && u_read_control.bundle_region == 2'(r))
                + 4'(region_free_valid && region_free == 2'(r));
      for (int k = 0; k < DEPTH; k++) begin
        owned[r] = owned[r] || (entry_valid[k] && !entry_marker[k] && entry_region[k] == 2'(r));
        owners[r] = owners[r] + 4'(entry_valid[k] && !entry_marker[k] && entry_region[k] == 2'(r));
      end
    end
  end

  // WAITING SYMBOLS
  logic [DEPTH:0] chain;
  logic [DEPTH:0] chain_open;
  logic [1:0]     chain_region [DEPTH+1];

  always_comb begin
    chain[0] = 1'b0;
    chain_open[0] = 1'b0;
    chain_region[0] = 2'd0;
    for (int k = 0; k < DEPTH; k++) begin
      chain[k+1] = entry_lead[k] || (chain[k] && entry_waiting[k]);
      chain_open[k+1] = (entry_lead[k] || (chain_open[k] && entry_waiting[k] && !entry_marker[k])) && !entry_last[k];
      chain_region[k+1] = entry_lead[k] ? entry_region[k] : chain_region[k];
    end
  end

  // SENT SYMBOL
  logic [DEPTH:0] send_seen;
  logic [DEPTH:0] send_closed;
  logic           send_in_order;

  always_comb begin
    send_seen[0] = 1'b0;
    send_closed[0] = 1'b0;
    send_in_order = 1'b1;
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_valid[k] && entry_send[k] && send_closed[k]) begin
        send_in_order = 1'b0;
      end
      send_seen[k+1] = send_seen[k] || (entry_valid[k] && entry_send[k]);
      send_closed[k+1] = send_closed[k]
                      || (send_seen[k] && entry_valid[k] && !entry_send[k])
                      || (entry_valid[k] && entry_send[k] && (entry_marker[k] || entry_last[k]));
    end
  end

  // ARRIVING SYMBOL
  logic open_symbol;                         // a cut would give a marker
  logic pending;
  logic lead_coming;
  logic [3:0] claims;

  assign open_symbol = u_write_front.in_step && !u_write_front.symbol_done && u_write_front.bundle != 6'd0;
  assign pending = open_symbol || (tag_valid && !tag_first);
  assign lead_coming = tag_valid && tag_first;

  always_comb begin
    claims = 4'(open_symbol);
    for (int k = 0; k < DEPTH; k++) begin
      claims = claims + 4'(entry_valid[k] && entry_marker[k] && !entry_drop[k]);
    end
  end

  // DISCARD PACE
  // Ghost state, read by the invariants only. A drop-fated marker holds no region, and it leaves
  // within a few cycles, before any bundle begun after it can end. These counters let induction
  // see that.
  logic       stale;
  logic [3:0] since_discard = 4'd0;

  assign stale = |u_read_control.entry_stale;

  always_ff @(posedge clk) begin
    if (!rst_n || !enabled || !stale || u_read_control.discard) begin
      since_discard <= 4'd0;
    end else if (since_discard != 4'hf) begin
      since_discard <= since_discard + 4'd1;
    end
  end

  // DROP AGES
  logic [5:0] drop_age [DEPTH];
  logic [5:0] next_drop_age [DEPTH];

  function automatic logic [5:0] aged(input logic dropped, input logic [5:0] age);
    return !dropped ? 6'd0 : (age == 6'h3f ? age : age + 6'd1);
  endfunction

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (tag_valid && 4'(k) == push_slot) begin
        next_drop_age[k] = 6'd0;
      end else if (u_read_control.remove && u_read_control.at_or_above[k] && k < DEPTH - 1) begin
        next_drop_age[k] = aged(entry_drop[(k + 1) % DEPTH], drop_age[(k + 1) % DEPTH]);
      end else begin
        next_drop_age[k] = aged(entry_drop[k], drop_age[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      drop_age[k] <= next_drop_age[k];
    end
  end

  // FRESH BUNDLE
  logic       dropped_marker;
  logic       dropped_marker_leaves;
  logic [5:0] oldest_dropped_marker;
  logic       fresh = 1'b0;                  // begun while a drop-fated marker waited
  logic [9:0] written;

  always_comb begin
    dropped_marker = 1'b0;
    oldest_dropped_marker = 6'd0;
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_valid[k] && entry_marker[k] && entry_drop[k]) begin
        dropped_marker = 1'b1;
        if (drop_age[k] > oldest_dropped_marker) begin
          oldest_dropped_marker = drop_age[k];
        end
      end
    end
  end

  assign dropped_marker_leaves = u_read_control.discard && u_read_control.head_marker;
  assign written = 10'(u_write_front.layer) * 10'(u_write_front.pairs) + 10'(u_write_front.pair);

  always_ff @(posedge clk) begin
    fresh <= (u_write_front.write_beat && u_write_front.bundle_begin ? dropped_marker : fresh) && !dropped_marker_leaves;
  end

  // QUEUE BOUNDS
  always @(posedge clk) begin
    if (started) begin
      assert (queue_count <= 4'd5);
      if (tag_valid) begin
        assert (push_slot <= 4'd4);
      end
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (started) begin
      assert (u_write_front.geometry_last_pairs >= 6'd6);
    end

    if (started && enabled) begin
      // region owners
      for (int r = 0; r < 3; r++) begin
        assert (owners[r] <= 4'd1);
        if (owned[r]) begin
          assert (u_write_front.held[r]);
        end
      end
      if (region_free_valid) begin
        assert (region_free != 2'd3);
        if (!u_write_front.held[region_free]) begin
          assert (!u_write_front.in_step);
        end
      end

      // write front
      if (u_write_front.in_step) begin
        assert (u_write_front.last_pairs >= 6'd6 && u_write_front.pair < u_write_front.pairs);
      end
      if (writing) begin
        assert (u_write_front.region != 2'd3);
        if (u_write_front.region == 2'd2) begin
          assert (u_write_front.last_bundle && u_write_front.pairs <= 6'd30);
        end
      end
      if (tag_valid) begin
        assert (!(tag_first && tag_marker));
      end
      if (tag_owns) begin
        assert (tag_region != 2'd3 && tag_pairs >= 6'd6);
        if (tag_region == 2'd2) begin
          assert (tag_last);
        end
      end

      // bundle being read
      if (u_read_control.have_bundle) begin
        assert (u_read_control.active);
        assert (u_read_control.bundle_region != 2'd3);
        assert (u_read_control.bundle_pairs >= 6'd6 && u_read_control.pair < u_read_control.bundle_pairs);
        if (u_read_control.bundle_region == 2'd2) begin
          assert (u_read_control.bundle_last);
        end
        if (u_read_control.bundle_last) begin
          assert (!send_seen[DEPTH]);
        end
      end
      if (u_read_control.active && !u_read_control.have_bundle) begin
        assert (u_read_control.pair == 6'd0);
      end

      // queue entries
      for (int k = 0; k < DEPTH; k++) begin
        if (entry_valid[k]) begin
          assert (!(entry_first[k] && entry_marker[k]));
          assert (!(entry_send[k] && entry_drop[k]));
          if (!entry_marker[k]) begin
            assert (entry_region[k] != 2'd3 && entry_pairs[k] >= 6'd6);
            if (entry_region[k] == 2'd2) begin
              assert (entry_last[k]);
            end
          end
          if (entry_first[k]) begin
            assert (!entry_send[k] && !entry_drop[k]);
          end
          if (entry_send[k]) begin
            assert (u_read_control.active);
          end
          if (entry_waiting[k]) begin
            assert (chain_open[k]);
          end
          if (entry_waiting[k] && entry_marker[k]) begin
            assert (chain_region[k] != 2'd2);
          end
          if (entry_drop[k]) begin
            assert (32'(drop_age[k]) <= 6 * (4 - k) + 32'(since_discard));
          end
        end
      end
      assert (send_in_order);

      // fate of the arriving symbol
      assert (u_read_control.input_fate != 2'd3);
      if (u_read_control.input_fate == FATE_WAIT) begin
        assert (chain[queue_count]);
      end
      if (pending && !lead_coming && u_read_control.input_fate == FATE_WAIT) begin
        assert (chain_open[queue_count]);
      end
      if (pending && !lead_coming && u_read_control.input_fate == FATE_SEND) begin
        assert (u_read_control.active && !send_closed[DEPTH]);
        assert (!(u_read_control.have_bundle && u_read_control.bundle_last));
      end

      // tags to come
      assert (claims <= 4'd2);
      assert (4'(queue_count) + 4'(tag_valid) + 4'(writing) + 4'(open_symbol) <= 4'd5 + 4'(fresh && writing));
      assert (since_discard <= 4'd5);
      if (fresh && writing) begin
        assert (dropped_marker && written <= 10'(oldest_dropped_marker));
      end
    end
  end

endmodule
