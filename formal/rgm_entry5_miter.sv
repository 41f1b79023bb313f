// Read control with queue entry 5 held valid, run beside the design's own on the same tags.
module rgm_entry5_miter #(
  parameter logic QUEUE_BIT = 1'b0              // power-up value of every queue bit
) (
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

  // DESIGN AND BOUNDS
  // The bounds harness holds the write front and the design's read control, with the reset and
  // strobe assumptions and the invariants of the bounds proof.
  rgm_tag_queue_check u_check (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lm_valid_q           (lm_valid_q),
    .lm_data_q            (lm_data_q),
    .lm_symbol_start_q    (lm_symbol_start_q),
    .lm_symbol_number_q   (lm_symbol_number_q),
    .lm_slot_parity_q     (lm_slot_parity_q),
    .lm_slot_end_q        (lm_slot_end_q),
    .cfg_valid_q          (cfg_valid_q),
    .cfg_n_prb_q          (cfg_n_prb_q),
    .cfg_round_shift_q    (cfg_round_shift_q),
    .cfg_enable_q         (cfg_enable_q),
    .beam_strobe_q        (beam_strobe_q),
    .beam_strobe_symbol_q (beam_strobe_symbol_q)
  );

  // FORCED COPY
  // Same tags as the design's read control. Its region frees are left open, because the write
  // front takes them from the design's read control only.
  logic       forced_enabled;
  logic       forced_region_free_valid;
  logic [1:0] forced_region_free;
  logic       forced_grid_read_valid;
  logic [6:0] forced_grid_read_address;
  logic [3:0] forced_grid_read_pair;
  logic       forced_grid_read_buffer;
  logic       forced_table_read_valid;
  logic [7:0] forced_table_read_address;
  logic       forced_table_read_parity;
  logic       forced_use_start;
  logic       forced_use_start_parity;
  logic       forced_use_end;
  logic       forced_use_end_parity;
  logic       forced_command_valid;
  logic [2:0] forced_command_slot;
  logic [2:0] forced_command_step;
  logic       forced_command_buffer;
  logic       forced_pair_valid;
  logic [5:0] forced_pair_bundle;
  logic [3:0] forced_pair_symbol;
  logic       forced_pair_symbol_start;
  logic [3:0] forced_pair_shift;
  logic       forced_late;
  logic       forced_released;

  rgm_read_control_forced #(
    .LANES (8)
  ) u_forced (
    .clk                (clk),
    .rst_n              (rst_n),
    .strobe             (beam_strobe_q),
    .strobe_symbol      (beam_strobe_symbol_q),
    .strobe_enable      (cfg_enable_q),
    .tag_valid          (u_check.tag_valid),
    .tag_marker         (u_check.tag_marker),
    .tag_region         (u_check.tag_region),
    .tag_pairs          (u_check.tag_pairs),
    .tag_first          (u_check.tag_first),
    .tag_last           (u_check.tag_last),
    .tag_parity         (u_check.tag_parity),
    .tag_slot_end       (u_check.tag_slot_end),
    .tag_symbol         (u_check.tag_symbol),
    .tag_shift          (u_check.tag_shift),
    .tag_bundle         (u_check.tag_bundle),
    .tag_subband        (u_check.tag_subband),
    .enabled            (forced_enabled),
    .region_free_valid  (forced_region_free_valid),
    .region_free        (forced_region_free),
    .grid_read_valid    (forced_grid_read_valid),
    .grid_read_address  (forced_grid_read_address),
    .grid_read_pair     (forced_grid_read_pair),
    .grid_read_buffer   (forced_grid_read_buffer),
    .table_read_valid   (forced_table_read_valid),
    .table_read_address (forced_table_read_address),
    .table_read_parity  (forced_table_read_parity),
    .use_start          (forced_use_start),
    .use_start_parity   (forced_use_start_parity),
    .use_end            (forced_use_end),
    .use_end_parity     (forced_use_end_parity),
    .command_valid      (forced_command_valid),
    .command_slot       (forced_command_slot),
    .command_step       (forced_command_step),
    .command_buffer     (forced_command_buffer),
    .pair_valid         (forced_pair_valid),
    .pair_bundle        (forced_pair_bundle),
    .pair_symbol        (forced_pair_symbol),
    .pair_symbol_start  (forced_pair_symbol_start),
    .pair_shift         (forced_pair_shift),
    .late               (forced_late),
    .released           (forced_released)
  );

  // OUTPUTS
  logic same_outputs;

  assign same_outputs = {
    u_check.enabled, u_check.region_free_valid, u_check.region_free,
    u_check.grid_read_valid, u_check.grid_read_address, u_check.grid_read_pair, u_check.grid_read_buffer,
    u_check.table_read_valid, u_check.table_read_address, u_check.table_read_parity,
    u_check.use_start, u_check.use_start_parity, u_check.use_end, u_check.use_end_parity,
    u_check.command_valid, u_check.command_slot, u_check.command_step, u_check.command_buffer,
    u_check.pair_valid, u_check.pair_bundle, u_check.pair_symbol, u_check.pair_symbol_start, u_check.pair_shift,
    u_check.late, u_check.released
  } == {
    forced_enabled, forced_region_free_valid, forced_region_free,
    forced_grid_read_valid, forced_grid_read_address, forced_grid_read_pair, forced_grid_read_buffer,
    forced_table_read_valid, forced_table_read_address, forced_table_read_parity,
    forced_use_start, forced_use_start_parity, forced_use_end, forced_use_end_parity,
    forced_command_valid, forced_command_slot, forced_command_step, forced_command_buffer,
    forced_pair_valid, forced_pair_bundle, forced_pair_symbol, forced_pair_symbol_start, forced_pair_shift,
    forced_late, forced_released
  };

  // REGISTERS
  // Every register of the read control but the fates, in the same order for both copies.
`define READ_CONTROL_STATE(unit) { \
    unit.queue[0], unit.queue[1], unit.queue[2], unit.queue[3], \
    unit.queue[4], unit.queue[5], unit.queue[6], unit.queue[7], \
    unit.queue_count, unit.input_fate, \
    unit.enabled, unit.last_strobe, unit.late, unit.released, unit.active, unit.have_bundle, \
    unit.pair, unit.gap, unit.drain, unit.next_buffer, unit.end_pending, unit.end_parity, \
    unit.use_end, unit.use_end_parity, unit.region_free_valid, unit.region_free, \
    unit.bundle_region, unit.bundle_pairs, unit.bundle_first, unit.bundle_last, unit.bundle_parity, \
    unit.bundle_slot_end, unit.bundle_symbol, unit.bundle_shift, unit.bundle_number, unit.bundle_subband, \
    unit.grid_read_valid, unit.pair_valid, unit.grid_read_address, unit.grid_read_pair, \
    unit.grid_read_buffer, unit.read_parity, unit.read_subband, unit.read_bundle_start, \
    unit.pair_bundle, unit.pair_symbol, unit.pair_symbol_start, unit.pair_shift, \
    unit.phase_valid, unit.phase, unit.use_start, unit.phase_buffer, unit.phase_parity, \
    unit.phase_subband, unit.use_start_parity, unit.table_read_valid, unit.step_valid, \
    unit.command_valid, unit.table_read_address, unit.table_read_parity, unit.step_slot, \
    unit.step_index, unit.step_buffer, unit.command_slot, unit.command_step, unit.command_buffer }

  logic same_state;

  assign same_state = `READ_CONTROL_STATE(u_forced) == `READ_CONTROL_STATE(u_check.u_read_control);

  // FATES
  // The fates are compared on valid entries only. In the forced copy, entry 5 can be marked as a
  // follower when a tag leaves below it, and the shift in that cycle moves the mark down to entry
  // 4, which is then above the count. A mark above the count is never read, and a tag written
  // there sets both fates.
  logic [7:0] design_send;
  logic [7:0] design_drop;
  logic [7:0] forced_send;
  logic [7:0] forced_drop;
  logic [7:0] counted;
  logic       same_fates;

  assign design_send = u_check.u_read_control.queue_send;
  assign design_drop = u_check.u_read_control.queue_drop;
  assign forced_send = u_forced.queue_send;
  assign forced_drop = u_forced.queue_drop;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      counted[k] = 4'(k) < u_check.u_read_control.queue_count;
    end
  end

  assign same_fates = ((forced_send ^ design_send) & counted) == 8'd0
                   && ((forced_drop ^ design_drop) & counted) == 8'd0;

  // POWER-UP STATE
  // The mutation check starts every register at all ones or all zeros. Here the queue entries,
  // count and fates take that value and every other register is free, the same in both copies.
  // The count and fates must not start free, because a fetch, discard or tag write in the reset
  // cycle would then reach entry 5 of the forced copy. The bounds harness's first-cycle flag is
  // used, so that induction cannot start the two checks in different cycles.
  always @(posedge clk) begin
    if (!u_check.started) begin
      assume (same_state);
      assume (forced_send == design_send && forced_drop == design_drop);
      for (int k = 0; k < 8; k++) begin
        assume (u_check.u_read_control.queue[k] == {30{QUEUE_BIT}});
      end
      assume (u_check.u_read_control.queue_count == {4{QUEUE_BIT}});
      assume (u_check.u_read_control.queue_send == {8{QUEUE_BIT}});
      assume (u_check.u_read_control.queue_drop == {8{QUEUE_BIT}});
    end
  end

  // EQUIVALENCE
  always @(posedge clk) begin
    if (u_check.started) begin
      assert (same_outputs);
      assert (same_state);
      assert (same_fates);
      for (int k = 5; k < 8; k++) begin
        assert (u_check.u_read_control.queue[k] == {30{QUEUE_BIT}});
        assert (!design_send[k] && !design_drop[k] && !forced_send[k] && !forced_drop[k]);
      end
    end
  end

endmodule
