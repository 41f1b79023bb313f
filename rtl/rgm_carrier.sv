// One carrier of the resource-grid assembler, hardened as a partition.
module rgm_carrier #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lm_valid,
  output logic        lm_ready,
  input  logic [63:0] lm_data,
  input  logic        lm_symbol_start,
  input  logic [3:0]  lm_symbol_number,
  input  logic        lm_slot_parity,
  input  logic        lm_slot_end,

  input  logic        wt_valid,
  input  logic [63:0] wt_data,
  input  logic [7:0]  wt_address,
  input  logic        wt_parity,
  input  logic        wt_high,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_n_prb,
  input  logic [3:0]  cfg_round_shift,
  input  logic [2:0]  cfg_clear,

  input  logic        beam_strobe,
  input  logic [3:0]  beam_strobe_symbol,
  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [63:0] beam_data,
  output logic [4:0]  beam_port,
  output logic [5:0]  beam_bundle,
  output logic        beam_symbol_start,
  output logic [3:0]  beam_symbol_number,

  output logic        sts_framing_error,
  output logic        sts_late,
  output logic        sts_weight_dropped,
  output logic [15:0] sts_drop_count,
  output logic [15:0] sts_symbol_count,
  output logic [1:0]  sts_table_open,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // PIN REGISTERS
  logic        reset_n;
  logic        lm_valid_q;
  logic [63:0] lm_data_q;
  logic        lm_symbol_start_q;
  logic [3:0]  lm_symbol_number_q;
  logic        lm_slot_parity_q;
  logic        lm_slot_end_q;
  logic        wt_valid_q;
  logic [63:0] wt_data_q;
  logic [7:0]  wt_address_q;
  logic        wt_parity_q;
  logic        wt_high_q;
  logic        cfg_valid_q;
  logic        cfg_enable_q;
  logic [8:0]  cfg_n_prb_q;
  logic [3:0]  cfg_round_shift_q;
  logic [2:0]  cfg_clear_q;
  logic        beam_strobe_q;
  logic [3:0]  beam_strobe_symbol_q;
  logic        beam_ready_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    lm_valid_q <= lm_valid;
    lm_data_q <= lm_data;
    lm_symbol_start_q <= lm_symbol_start;
    lm_symbol_number_q <= lm_symbol_number;
    lm_slot_parity_q <= lm_slot_parity;
    lm_slot_end_q <= lm_slot_end;
    wt_valid_q <= wt_valid;
    wt_data_q <= wt_data;
    wt_address_q <= wt_address;
    wt_parity_q <= wt_parity;
    wt_high_q <= wt_high;
    cfg_valid_q <= cfg_valid;
    cfg_enable_q <= cfg_enable;
    cfg_n_prb_q <= cfg_n_prb;
    cfg_round_shift_q <= cfg_round_shift;
    cfg_clear_q <= cfg_clear;
    beam_strobe_q <= beam_strobe;
    beam_strobe_symbol_q <= beam_strobe_symbol;
    beam_ready_q <= beam_ready;
  end

  // WRITE FRONT END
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
    .rst_n              (reset_n),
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
  logic                 grid_read_valid;
  logic [6:0]           grid_read_address;
  logic [3:0]           grid_read_pair;
  logic                 grid_read_buffer;
  logic                 table_read_valid;
  logic [7:0]           table_read_address;
  logic                 table_read_parity;
  logic                 use_start;
  logic                 use_start_parity;
  logic                 use_end;
  logic                 use_end_parity;
  logic                 command_valid;
  logic [2:0]           command_slot;
  logic [2:0]           command_step;
  logic                 command_buffer;
  logic                 pair_valid;
  logic [5:0]           pair_bundle;
  logic [3:0]           pair_symbol;
  logic                 pair_symbol_start;
  logic [3:0]           pair_shift;
  logic                 late;
  logic                 released;

  rgm_read_control #(
    .LANES (LANES)
  ) u_read_control (
    .clk                (clk),
    .rst_n              (reset_n),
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

  // GRID BANKS
  logic [1023:0] bank_data;

  rgm_grid_banks u_grid_banks (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .write_valid   (grid_write_valid),
    .write_bank    (grid_write_bank),
    .write_address (grid_write_address),
    .write_data    (grid_write_data),
    .read_valid    (grid_read_valid),
    .read_address  (grid_read_address),
    .bank_data     (bank_data)
  );

  // CORNER TURN
  logic [LANES*6-1:0]  lane_select;
  logic [LANES*32-1:0] lane_element;

  rgm_corner_turn #(
    .LANES (LANES)
  ) u_corner_turn (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .read_valid  (grid_read_valid),
    .read_pair   (grid_read_pair),
    .read_buffer (grid_read_buffer),
    .bank_data   (bank_data),
    .select      (lane_select),
    .element     (lane_element)
  );

  // WEIGHT STORE
  logic [1:0][99:0] weight_entry;   // one copy per half of the lanes
  logic [1:0]       table_in_use;
  logic             weight_dropped;

  rgm_weight_store u_weight_store (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .wt_valid_q       (wt_valid_q),
    .wt_data_q        (wt_data_q),
    .wt_address_q     (wt_address_q),
    .wt_parity_q      (wt_parity_q),
    .wt_high_q        (wt_high_q),
    .read_valid       (table_read_valid),
    .read_address     (table_read_address),
    .read_parity      (table_read_parity),
    .use_start        (use_start),
    .use_start_parity (use_start_parity),
    .use_end          (use_end),
    .use_end_parity   (use_end_parity),
    .enabled          (enabled),
    .entry            (weight_entry),
    .in_use           (table_in_use),
    .dropped          (weight_dropped)
  );

  // MIXING LANES
  logic [LANES:0]      lane_command_valid;
  logic [LANES*3+2:0]  lane_command_slot;
  logic [LANES*3+2:0]  lane_command_step;
  logic [LANES:0]      lane_command_buffer;
  logic [LANES-1:0]    result_valid;
  logic [LANES*5-1:0]  result_port;
  logic [LANES*116-1:0] result_sums;

  assign lane_command_valid[0] = command_valid;
  assign lane_command_slot[2:0] = command_slot;
  assign lane_command_step[2:0] = command_step;
  assign lane_command_buffer[0] = command_buffer;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rgm_mix_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk                 (clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .command_valid       (lane_command_valid[lane]),
      .command_slot        (lane_command_slot[lane*3+:3]),
      .command_step        (lane_command_step[lane*3+:3]),
      .command_buffer      (lane_command_buffer[lane]),
      .next_command_valid  (lane_command_valid[lane+1]),
      .next_command_slot   (lane_command_slot[lane*3+3+:3]),
      .next_command_step   (lane_command_step[lane*3+3+:3]),
      .next_command_buffer (lane_command_buffer[lane+1]),
      .entry               (weight_entry[lane*2/LANES]),
      .select              (lane_select[lane*6+:6]),
      .element             (lane_element[lane*32+:32]),
      .result_valid        (result_valid[lane]),
      .result_port         (result_port[lane*5+:5]),
      .result_sums         (result_sums[lane*116+:116])
    );
  end

  // OUTPUT FORMATTER
  rgm_out_format #(
    .LANES (LANES)
  ) u_out_format (
    .clk                (clk),
    .rst_n              (reset_n),
    .stop               (beam_strobe_q && !cfg_enable_q),
    .beam_ready_q       (beam_ready_q),
    .pair_valid         (pair_valid),
    .pair_bundle        (pair_bundle),
    .pair_symbol        (pair_symbol),
    .pair_symbol_start  (pair_symbol_start),
    .pair_shift         (pair_shift),
    .result_valid       (result_valid),
    .result_port        (result_port),
    .result_sums        (result_sums),
    .beam_valid         (beam_valid),
    .beam_data          (beam_data),
    .beam_port          (beam_port),
    .beam_bundle        (beam_bundle),
    .beam_symbol_start  (beam_symbol_start),
    .beam_symbol_number (beam_symbol_number)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_framing_error <= 1'b0;
      sts_late <= 1'b0;
      sts_weight_dropped <= 1'b0;
      sts_drop_count <= 16'd0;
      sts_symbol_count <= 16'd0;
      sts_table_open <= 2'b11;
    end else begin
      if (framing_error) begin
        sts_framing_error <= 1'b1;
      end else if (cfg_clear_q[0]) begin
        sts_framing_error <= 1'b0;
      end

      if (late) begin
        sts_late <= 1'b1;
      end else if (cfg_clear_q[1]) begin
        sts_late <= 1'b0;
      end

      if (weight_dropped) begin
        sts_weight_dropped <= 1'b1;
      end else if (cfg_clear_q[2]) begin
        sts_weight_dropped <= 1'b0;
      end

      if (cfg_clear_q[2]) begin
        sts_drop_count <= {15'd0, weight_dropped};
      end else if (weight_dropped && sts_drop_count != 16'hffff) begin
        sts_drop_count <= sts_drop_count + 16'd1;
      end

      if (released) begin
        sts_symbol_count <= sts_symbol_count + 16'd1;
      end

      sts_table_open <= ~table_in_use;
    end
  end

  // SCAN
  // The chains are stitched after placement, so the outputs stay low here
  // and scan_mode has no function yet.
  assign scan_out = 8'd0;

endmodule
