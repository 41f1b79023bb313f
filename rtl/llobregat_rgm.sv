// Four-carrier beam-domain resource-grid assembler, top level.
module llobregat_rgm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         lm0_valid,
  output logic         lm0_ready,
  input  logic [63:0]  lm0_data,
  input  logic         lm0_symbol_start,
  input  logic [3:0]   lm0_symbol_number,
  input  logic         lm0_slot_parity,
  input  logic         lm0_slot_end,
  input  logic         lm1_valid,
  output logic         lm1_ready,
  input  logic [63:0]  lm1_data,
  input  logic         lm1_symbol_start,
  input  logic [3:0]   lm1_symbol_number,
  input  logic         lm1_slot_parity,
  input  logic         lm1_slot_end,
  input  logic         lm2_valid,
  output logic         lm2_ready,
  input  logic [63:0]  lm2_data,
  input  logic         lm2_symbol_start,
  input  logic [3:0]   lm2_symbol_number,
  input  logic         lm2_slot_parity,
  input  logic         lm2_slot_end,
  input  logic         lm3_valid,
  output logic         lm3_ready,
  input  logic [63:0]  lm3_data,
  input  logic         lm3_symbol_start,
  input  logic [3:0]   lm3_symbol_number,
  input  logic         lm3_slot_parity,
  input  logic         lm3_slot_end,
  input  logic         wt_valid,
  output logic         wt_ready,
  input  logic [63:0]  wt_data,
  input  logic         wt_header,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         bp_strobe,
  input  logic [3:0]   bp_strobe_symbol,
  output logic [3:0]   bp_valid,
  output logic [255:0] bp_data,
  output logic [19:0]  bp_port,
  output logic [23:0]  bp_bundle,
  output logic [3:0]   bp_symbol_start,
  output logic [15:0]  bp_symbol_number,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic south_reset_n;
  logic north_reset_n;
  logic south_port_enable;
  logic north_port_enable;
  logic apb_reset_n;

  rgm_reset_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_reset_n)
  );

  // Each edge closes its ports through a synchronizer of its own, placed
  // beside the ports, at the first clock edge after rst_n is asserted.
  rgm_reset_sync #(
    .STAGES(3)
  ) u_south_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(south_reset_n)
  );

  rgm_reset_sync #(
    .STAGES(3)
  ) u_north_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(north_reset_n)
  );

  rgm_reset_sync #(
    .STAGES(2)
  ) u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst_sync_n(apb_reset_n)
  );

  // PORT ENABLES
  // Registered after the synchronizers, so that no path runs from a reset
  // pin to an output port.
  always_ff @(posedge clk) begin
    south_port_enable <= south_reset_n;
    north_port_enable <= north_reset_n;
  end

  // CORE RESET PIPELINE
  // Two stages to every partition and every top unit. Each last-stage
  // register drives one destination so that it can be placed beside it.
  logic       reset_stage_n;
  logic [3:0] carrier_reset_n;
  logic       input_reset_n;
  logic       weight_reset_n;
  logic       config_reset_n;
  logic       merger_reset_n;

  always_ff @(posedge clk) begin
    reset_stage_n <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    carrier_reset_n <= {4{reset_stage_n}};
    input_reset_n <= reset_stage_n;
    weight_reset_n <= reset_stage_n;
    config_reset_n <= reset_stage_n;
    merger_reset_n <= reset_stage_n;
  end

  // APB REGISTERS AND CROSSING
  logic             request;
  logic             acknowledge;
  logic             tx_load;
  logic [3:0]       tx_enable;
  logic [3:0][8:0]  tx_n_prb;
  logic [3:0][3:0]  tx_round_shift;
  logic [3:0][2:0]  tx_clear;
  logic             rx_valid;
  logic             rx_loaded;
  logic [3:0]       rx_enable;
  logic [3:0][8:0]  rx_n_prb;
  logic [3:0][3:0]  rx_round_shift;
  logic [3:0][2:0]  rx_flags;
  logic [3:0][15:0] rx_drop_count;
  logic [3:0][15:0] rx_symbol_count;
  logic [3:0][1:0]  rx_table_open;

  rgm_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst_n          (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset_n   (core_reset_n),
    .request        (request),
    .tx_load        (tx_load),
    .tx_enable      (tx_enable),
    .tx_n_prb       (tx_n_prb),
    .tx_round_shift (tx_round_shift),
    .tx_clear       (tx_clear),
    .acknowledge    (acknowledge),
    .rx_valid       (rx_valid),
    .rx_loaded      (rx_loaded),
    .rx_enable      (rx_enable),
    .rx_n_prb       (rx_n_prb),
    .rx_round_shift (rx_round_shift),
    .rx_flags       (rx_flags),
    .rx_drop_count  (rx_drop_count),
    .rx_symbol_count(rx_symbol_count),
    .rx_table_open  (rx_table_open)
  );

  logic             cfg_valid;
  logic [3:0]       cfg_enable;
  logic [3:0]       carrier_cfg_valid;
  logic [3:0][8:0]  carrier_n_prb;
  logic [3:0][3:0]  carrier_round_shift;
  logic [3:0][2:0]  carrier_clear;
  logic [3:0][2:0]  carrier_flags;
  logic [3:0][15:0] carrier_drop_count;
  logic [3:0][15:0] carrier_symbol_count;
  logic [3:0][1:0]  carrier_table_open;

  rgm_config_core u_config_core (
    .clk                 (clk),
    .rst_n               (config_reset_n),
    .request             (request),
    .tx_load             (tx_load),
    .tx_enable           (tx_enable),
    .tx_n_prb            (tx_n_prb),
    .tx_round_shift      (tx_round_shift),
    .tx_clear            (tx_clear),
    .acknowledge         (acknowledge),
    .rx_valid            (rx_valid),
    .rx_loaded           (rx_loaded),
    .rx_enable           (rx_enable),
    .rx_n_prb            (rx_n_prb),
    .rx_round_shift      (rx_round_shift),
    .rx_flags            (rx_flags),
    .rx_drop_count       (rx_drop_count),
    .rx_symbol_count     (rx_symbol_count),
    .rx_table_open       (rx_table_open),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .carrier_valid       (carrier_cfg_valid),
    .carrier_n_prb       (carrier_n_prb),
    .carrier_round_shift (carrier_round_shift),
    .carrier_clear       (carrier_clear),
    .carrier_flags       (carrier_flags),
    .carrier_drop_count  (carrier_drop_count),
    .carrier_symbol_count(carrier_symbol_count),
    .carrier_table_open  (carrier_table_open)
  );

  // INPUT DISTRIBUTION
  logic [3:0]       lm_valid;
  logic [3:0]       lm_ready;
  logic [3:0][63:0] lm_data;
  logic [3:0]       lm_symbol_start;
  logic [3:0][3:0]  lm_symbol_number;
  logic [3:0]       lm_slot_parity;
  logic [3:0]       lm_slot_end;

  rgm_input_dist u_input_dist (
    .clk                  (clk),
    .rst_n                (input_reset_n),
    .port_enable          (south_port_enable),
    .cfg_valid            (cfg_valid),
    .port_valid           ({lm3_valid, lm2_valid, lm1_valid, lm0_valid}),
    .port_ready           ({lm3_ready, lm2_ready, lm1_ready, lm0_ready}),
    .port_data            ({lm3_data, lm2_data, lm1_data, lm0_data}),
    .port_symbol_start    ({lm3_symbol_start, lm2_symbol_start, lm1_symbol_start, lm0_symbol_start}),
    .port_symbol_number   ({lm3_symbol_number, lm2_symbol_number, lm1_symbol_number, lm0_symbol_number}),
    .port_slot_parity     ({lm3_slot_parity, lm2_slot_parity, lm1_slot_parity, lm0_slot_parity}),
    .port_slot_end        ({lm3_slot_end, lm2_slot_end, lm1_slot_end, lm0_slot_end}),
    .carrier_valid        (lm_valid),
    .carrier_ready        (lm_ready),
    .carrier_data         (lm_data),
    .carrier_symbol_start (lm_symbol_start),
    .carrier_symbol_number(lm_symbol_number),
    .carrier_slot_parity  (lm_slot_parity),
    .carrier_slot_end     (lm_slot_end)
  );

  // WEIGHT DISTRIBUTION
  logic [3:0]       wt_carrier_valid;
  logic [3:0][63:0] wt_carrier_data;
  logic [3:0][7:0]  wt_carrier_address;
  logic [3:0]       wt_carrier_parity;
  logic [3:0]       wt_carrier_high;

  rgm_weight_dist u_weight_dist (
    .clk            (clk),
    .rst_n          (weight_reset_n),
    .port_enable    (south_port_enable),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .wt_data        (wt_data),
    .wt_header      (wt_header),
    .carrier_valid  (wt_carrier_valid),
    .carrier_data   (wt_carrier_data),
    .carrier_address(wt_carrier_address),
    .carrier_parity (wt_carrier_parity),
    .carrier_high   (wt_carrier_high)
  );

  // MERGER
  logic [3:0]       beam_strobe;
  logic [3:0][3:0]  beam_strobe_symbol;
  logic [3:0]       beam_enable;
  logic [3:0]       beam_valid;
  logic [3:0]       beam_ready;
  logic [3:0][63:0] beam_data;
  logic [3:0][4:0]  beam_port;
  logic [3:0][5:0]  beam_bundle;
  logic [3:0]       beam_symbol_start;
  logic [3:0][3:0]  beam_symbol_number;

  rgm_merger u_merger (
    .clk                  (clk),
    .rst_n                (merger_reset_n),
    .port_enable          (north_port_enable),
    .bp_strobe            (bp_strobe),
    .bp_strobe_symbol     (bp_strobe_symbol),
    .enable               (cfg_enable),
    .carrier_strobe       (beam_strobe),
    .carrier_strobe_symbol(beam_strobe_symbol),
    .carrier_enable       (beam_enable),
    .beam_valid           (beam_valid),
    .beam_ready           (beam_ready),
    .beam_data            (beam_data),
    .beam_port            (beam_port),
    .beam_bundle          (beam_bundle),
    .beam_symbol_start    (beam_symbol_start),
    .beam_symbol_number   (beam_symbol_number),
    .bp_valid             (bp_valid),
    .bp_data              (bp_data),
    .bp_port              (bp_port),
    .bp_bundle            (bp_bundle),
    .bp_symbol_start      (bp_symbol_start),
    .bp_symbol_number     (bp_symbol_number)
  );

  // SCAN
  // The partitions' chains are reachable through the RTL. The top's own
  // chains on bits 35:32 are stitched by the flow, and are 0 until then.
  logic [3:0][7:0] carrier_scan_out;

  assign scan_out = {4'd0, carrier_scan_out};

  // PARTITIONS
  rgm_carrier u_carrier0 (
    .clk               (clk),
    .rst_n             (carrier_reset_n[0]),
    .lm_valid          (lm_valid[0]),
    .lm_ready          (lm_ready[0]),
    .lm_data           (lm_data[0]),
    .lm_symbol_start   (lm_symbol_start[0]),
    .lm_symbol_number  (lm_symbol_number[0]),
    .lm_slot_parity    (lm_slot_parity[0]),
    .lm_slot_end       (lm_slot_end[0]),
    .wt_valid          (wt_carrier_valid[0]),
    .wt_data           (wt_carrier_data[0]),
    .wt_address        (wt_carrier_address[0]),
    .wt_parity         (wt_carrier_parity[0]),
    .wt_high           (wt_carrier_high[0]),
    .cfg_valid         (carrier_cfg_valid[0]),
    .cfg_enable        (beam_enable[0]),
    .cfg_n_prb         (carrier_n_prb[0]),
    .cfg_round_shift   (carrier_round_shift[0]),
    .cfg_clear         (carrier_clear[0]),
    .beam_strobe       (beam_strobe[0]),
    .beam_strobe_symbol(beam_strobe_symbol[0]),
    .beam_valid        (beam_valid[0]),
    .beam_ready        (beam_ready[0]),
    .beam_data         (beam_data[0]),
    .beam_port         (beam_port[0]),
    .beam_bundle       (beam_bundle[0]),
    .beam_symbol_start (beam_symbol_start[0]),
    .beam_symbol_number(beam_symbol_number[0]),
    .sts_framing_error (carrier_flags[0][0]),
    .sts_late          (carrier_flags[0][1]),
    .sts_weight_dropped(carrier_flags[0][2]),
    .sts_drop_count    (carrier_drop_count[0]),
    .sts_symbol_count  (carrier_symbol_count[0]),
    .sts_table_open    (carrier_table_open[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (carrier_scan_out[0])
  );

  rgm_carrier u_carrier1 (
    .clk               (clk),
    .rst_n             (carrier_reset_n[1]),
    .lm_valid          (lm_valid[1]),
    .lm_ready          (lm_ready[1]),
    .lm_data           (lm_data[1]),
    .lm_symbol_start   (lm_symbol_start[1]),
    .lm_symbol_number  (lm_symbol_number[1]),
    .lm_slot_parity    (lm_slot_parity[1]),
    .lm_slot_end       (lm_slot_end[1]),
    .wt_valid          (wt_carrier_valid[1]),
    .wt_data           (wt_carrier_data[1]),
    .wt_address        (wt_carrier_address[1]),
    .wt_parity         (wt_carrier_parity[1]),
    .wt_high           (wt_carrier_high[1]),
    .cfg_valid         (carrier_cfg_valid[1]),
    .cfg_enable        (beam_enable[1]),
    .cfg_n_prb         (carrier_n_prb[1]),
    .cfg_round_shift   (carrier_round_shift[1]),
    .cfg_clear         (carrier_clear[1]),
    .beam_strobe       (beam_strobe[1]),
    .beam_strobe_symbol(beam_strobe_symbol[1]),
    .beam_valid        (beam_valid[1]),
    .beam_ready        (beam_ready[1]),
    .beam_data         (beam_data[1]),
    .beam_port         (beam_port[1]),
    .beam_bundle       (beam_bundle[1]),
    .beam_symbol_start (beam_symbol_start[1]),
    .beam_symbol_number(beam_symbol_number[1]),
    .sts_framing_error (carrier_flags[1][0]),
    .sts_late          (carrier_flags[1][1]),
    .sts_weight_dropped(carrier_flags[1][2]),
    .sts_drop_count    (carrier_drop_count[1]),
    .sts_symbol_count  (carrier_symbol_count[1]),
    .sts_table_open    (carrier_table_open[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (carrier_scan_out[1])
  );

  rgm_carrier u_carrier2 (
    .clk               (clk),
    .rst_n             (carrier_reset_n[2]),
    .lm_valid          (lm_valid[2]),
    .lm_ready          (lm_ready[2]),
    .lm_data           (lm_data[2]),
    .lm_symbol_start   (lm_symbol_start[2]),
    .lm_symbol_number  (lm_symbol_number[2]),
    .lm_slot_parity    (lm_slot_parity[2]),
    .lm_slot_end       (lm_slot_end[2]),
    .wt_valid          (wt_carrier_valid[2]),
    .wt_data           (wt_carrier_data[2]),
    .wt_address        (wt_carrier_address[2]),
    .wt_parity         (wt_carrier_parity[2]),
    .wt_high           (wt_carrier_high[2]),
    .cfg_valid         (carrier_cfg_valid[2]),
    .cfg_enable        (beam_enable[2]),
    .cfg_n_prb         (carrier_n_prb[2]),
    .cfg_round_shift   (carrier_round_shift[2]),
    .cfg_clear         (carrier_clear[2]),
    .beam_strobe       (beam_strobe[2]),
    .beam_strobe_symbol(beam_strobe_symbol[2]),
    .beam_valid        (beam_valid[2]),
    .beam_ready        (beam_ready[2]),
    .beam_data         (beam_data[2]),
    .beam_port         (beam_port[2]),
    .beam_bundle       (beam_bundle[2]),
    .beam_symbol_start (beam_symbol_start[2]),
    .beam_symbol_number(beam_symbol_number[2]),
    .sts_framing_error (carrier_flags[2][0]),
    .sts_late          (carrier_flags[2][1]),
    .sts_weight_dropped(carrier_flags[2][2]),
    .sts_drop_count    (carrier_drop_count[2]),
    .sts_symbol_count  (carrier_symbol_count[2]),
    .sts_table_open    (carrier_table_open[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (carrier_scan_out[2])
  );

  rgm_carrier u_carrier3 (
    .clk               (clk),
    .rst_n             (carrier_reset_n[3]),
    .lm_valid          (lm_valid[3]),
    .lm_ready          (lm_ready[3]),
    .lm_data           (lm_data[3]),
    .lm_symbol_start   (lm_symbol_start[3]),
    .lm_symbol_number  (lm_symbol_number[3]),
    .lm_slot_parity    (lm_slot_parity[3]),
    .lm_slot_end       (lm_slot_end[3]),
    .wt_valid          (wt_carrier_valid[3]),
    .wt_data           (wt_carrier_data[3]),
    .wt_address        (wt_carrier_address[3]),
    .wt_parity         (wt_carrier_parity[3]),
    .wt_high           (wt_carrier_high[3]),
    .cfg_valid         (carrier_cfg_valid[3]),
    .cfg_enable        (beam_enable[3]),
    .cfg_n_prb         (carrier_n_prb[3]),
    .cfg_round_shift   (carrier_round_shift[3]),
    .cfg_clear         (carrier_clear[3]),
    .beam_strobe       (beam_strobe[3]),
    .beam_strobe_symbol(beam_strobe_symbol[3]),
    .beam_valid        (beam_valid[3]),
    .beam_ready        (beam_ready[3]),
    .beam_data         (beam_data[3]),
    .beam_port         (beam_port[3]),
    .beam_bundle       (beam_bundle[3]),
    .beam_symbol_start (beam_symbol_start[3]),
    .beam_symbol_number(beam_symbol_number[3]),
    .sts_framing_error (carrier_flags[3][0]),
    .sts_late          (carrier_flags[3][1]),
    .sts_weight_dropped(carrier_flags[3][2]),
    .sts_drop_count    (carrier_drop_count[3]),
    .sts_symbol_count  (carrier_symbol_count[3]),
    .sts_table_open    (carrier_table_open[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (carrier_scan_out[3])
  );

endmodule
