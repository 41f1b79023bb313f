// Layer-mapper input buffer, symbol framing and grid write addressing.
module rgm_write_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lm_valid_q,
  output logic        lm_ready,
  input  logic [63:0] lm_data_q,
  input  logic        lm_symbol_start_q,
  input  logic [3:0]  lm_symbol_number_q,
  input  logic        lm_slot_parity_q,
  input  logic        lm_slot_end_q,

  input  logic        cfg_valid_q,
  input  logic [8:0]  cfg_n_prb_q,
  input  logic [3:0]  cfg_round_shift_q,

  input  logic        enabled,
  input  logic        region_free_valid,
  input  logic [1:0]  region_free,

  output logic        write_valid,
  output logic [3:0]  write_bank,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  output logic        tag_valid,
  output logic        tag_marker,
  output logic [1:0]  tag_region,
  output logic [5:0]  tag_pairs,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_parity,
  output logic        tag_slot_end,
  output logic [3:0]  tag_symbol,
  output logic [3:0]  tag_shift,
  output logic [5:0]  tag_bundle,
  output logic [2:0]  tag_subband,

  output logic        framing_error
);

  localparam int DEPTH = 8;
  localparam logic [1:0] REGION_A = 2'd0;
  localparam logic [1:0] REGION_B = 2'd1;
  localparam logic [1:0] REGION_P = 2'd2;
  localparam logic [5:0] FULL_PAIRS = 6'd48;

  // INPUT BUFFER
  // Ready is registered and the pins are registered, so up to three beats
  // can still arrive after the buffer is seen filling.
  logic [70:0] buffer [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        ready_seen;
  logic        push;
  logic        pop;

  assign push = lm_valid_q && ready_seen;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= {lm_slot_end_q, lm_slot_parity_q, lm_symbol_number_q, lm_symbol_start_q, lm_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      ready_seen <= 1'b0;
      lm_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
      ready_seen <= lm_ready;
      lm_ready <= cfg_valid_q && (count <= 4'(DEPTH - 3));
    end
  end

  logic        head_valid;
  logic [70:0] head;
  logic [63:0] head_data;
  logic        head_start;
  logic [3:0]  head_symbol;
  logic        head_parity;
  logic        head_slot_end;

  assign head_valid = count != 4'd0;
  assign head = buffer[read_pointer];
  assign head_data = head[63:0];
  assign head_start = head[64];
  assign head_symbol = head[68:65];
  assign head_parity = head[69];
  assign head_slot_end = head[70];

  // SYMBOL GEOMETRY
  logic [5:0] geometry_bundles;
  logic [5:0] geometry_last_pairs;

  always_ff @(posedge clk) begin
    geometry_bundles <= 6'((cfg_n_prb_q + 9'd7) >> 3);
    geometry_last_pairs <= (cfg_n_prb_q[2:0] == 3'd0) ? FULL_PAIRS : {3'd0, cfg_n_prb_q[2:0]} * 6'd6;
  end

  // FRAMING STATE
  logic       in_step;
  logic       symbol_done;
  logic       long_run;
  logic       start_done;
  logic [5:0] bundles;
  logic [5:0] last_pairs;
  logic [3:0] symbol;
  logic       parity;
  logic       slot_end;
  logic [3:0] shift;
  logic [5:0] bundle;
  logic       last_bundle;
  logic [2:0] subband;
  logic [2:0] subband_bundle;
  logic [3:0] layer;
  logic [5:0] pair;
  logic [1:0] region;
  logic       alternate;
  logic [2:0] held;

  logic [5:0] pairs;
  logic       partial;
  logic       next_held;
  logic       bundle_begin;
  logic [1:0] next_region;
  logic [1:0] write_region;
  logic [6:0] region_base;
  logic       start_beat;
  logic       data_beat;
  logic       stall;
  logic       write_beat;
  logic       pair_end;
  logic       bundle_end;

  // REGION CHOICE
  // A full bundle takes the older of A and B, and a partial one takes P.
  // When that region is still held, the bundle takes another free region
  // that it fits, because a symbol waiting for its strobe can hold a region
  // that the symbol being sent needs.
  logic       preferred_free;
  logic       other_free;

  assign pairs = last_bundle ? last_pairs : FULL_PAIRS;
  assign bundle_begin = layer == 4'd0 && pair == 6'd0;
  assign partial = pairs <= 6'd30;
  assign preferred_free = alternate ? !held[1] : !held[0];
  assign other_free = alternate ? !held[0] : !held[1];

  always_comb begin
    if (partial && !held[2]) begin
      next_region = REGION_P;
    end else if (preferred_free || !other_free) begin
      next_region = {1'b0, alternate};
    end else begin
      next_region = {1'b0, !alternate};
    end
  end

  assign next_held = !preferred_free && !other_free && !(partial && !held[2]);
  assign write_region = bundle_begin ? next_region : region;
  assign region_base = (write_region == REGION_A) ? 7'd0 : (write_region == REGION_B) ? 7'd48 : 7'd96;

  assign start_beat = head_valid && enabled && head_start && !start_done;
  assign data_beat = head_valid && enabled && in_step && !symbol_done && (!head_start || start_done);
  assign stall = data_beat && bundle_begin && next_held;
  assign write_beat = data_beat && !stall;
  assign pop = head_valid && !start_beat && !stall;
  assign pair_end = pair == pairs - 6'd1;
  assign bundle_end = pair_end && layer == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_step <= 1'b0;
      symbol_done <= 1'b0;
      long_run <= 1'b0;
      start_done <= 1'b0;
      layer <= 4'd0;
      pair <= 6'd0;
      bundle <= 6'd0;
      alternate <= 1'b0;
      held <= 3'b000;
      framing_error <= 1'b0;
    end else begin
      framing_error <= 1'b0;

      if (pop) begin
        start_done <= 1'b0;
      end

      // symbol start: close the open symbol, then take the beat next cycle
      if (start_beat) begin
        if (in_step && !symbol_done) begin
          framing_error <= 1'b1;
          if (!bundle_begin) begin
            held[region] <= 1'b0;
          end
        end
        start_done <= 1'b1;
        in_step <= 1'b1;
        symbol_done <= 1'b0;
        long_run <= 1'b0;
        layer <= 4'd0;
        pair <= 6'd0;
        bundle <= 6'd0;
      end

      // beats past the end of a symbol
      if (head_valid && enabled && !head_start && in_step && symbol_done) begin
        long_run <= 1'b1;
        if (!long_run) begin
          framing_error <= 1'b1;
        end
      end

      if (write_beat) begin
        if (bundle_begin) begin
          held[next_region] <= 1'b1;
          region <= next_region;
        end
        if (pair_end) begin
          pair <= 6'd0;
          layer <= layer + 4'd1;
        end else begin
          pair <= pair + 6'd1;
        end
        if (bundle_end) begin
          bundle <= bundle + 6'd1;
          if (write_region != REGION_P) begin
            alternate <= !write_region[0];
          end
          if (last_bundle) begin
            symbol_done <= 1'b1;
          end
        end
      end

      if (region_free_valid) begin
        held[region_free] <= 1'b0;
      end

      if (!enabled) begin
        in_step <= 1'b0;
        start_done <= 1'b0;
        held <= 3'b000;
      end
    end
  end

  // SYMBOL FIELDS
  always_ff @(posedge clk) begin
    if (start_beat) begin
      bundles <= geometry_bundles;
      last_pairs <= geometry_last_pairs;
      last_bundle <= geometry_bundles == 6'd1;
      symbol <= head_symbol;
      parity <= head_parity;
      slot_end <= head_slot_end;
      shift <= cfg_round_shift_q;
      subband <= 3'd0;
      subband_bundle <= 3'd0;
    end else if (write_beat && bundle_end) begin
      last_bundle <= bundle + 6'd2 == bundles;
      if (subband_bundle == 3'd5) begin
        subband_bundle <= 3'd0;
        subband <= subband + 3'd1;
      end else begin
        subband_bundle <= subband_bundle + 3'd1;
      end
    end
  end

  // GRID WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_beat;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= pair[3:0] + layer;
    write_address <= region_base + {1'b0, pair};
    write_data <= head_data;
  end

  // REGION TAGS
  // A bundle is announced with its last write. The grid's own write register
  // lands that write a cycle before the earliest read it could meet. A cut
  // symbol that had announced bundles gets a marker that ends it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= (write_beat && bundle_end) || (start_beat && in_step && !symbol_done && bundle != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    tag_marker <= start_beat;
    tag_region <= write_region;
    tag_pairs <= pairs;
    tag_first <= bundle == 6'd0;
    tag_last <= last_bundle;
    tag_parity <= parity;
    tag_slot_end <= slot_end;
    tag_symbol <= symbol;
    tag_shift <= shift;
    tag_bundle <= bundle;
    tag_subband <= subband;
  end

endmodule
