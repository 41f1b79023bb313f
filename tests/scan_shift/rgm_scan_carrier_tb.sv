// Scan shift through the eight chains of the partition's final netlist.
module rgm_scan_carrier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = rgm_scan_chains_pkg::CHAINS;

  logic              clk;
  logic              pclk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DUT
  // Shift mode, then the functional mode: the reset held inactive, every other input at 0.
  rgm_carrier dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .lm_valid          (1'b0),
    .lm_ready          (),
    .lm_data           (64'd0),
    .lm_symbol_start   (1'b0),
    .lm_symbol_number  (4'd0),
    .lm_slot_parity    (1'b0),
    .lm_slot_end       (1'b0),
    .wt_valid          (1'b0),
    .wt_data           (64'd0),
    .wt_address        (8'd0),
    .wt_parity         (1'b0),
    .wt_high           (1'b0),
    .cfg_valid         (1'b0),
    .cfg_enable        (1'b0),
    .cfg_n_prb         (9'd0),
    .cfg_round_shift   (4'd0),
    .cfg_clear         (3'd0),
    .beam_strobe       (1'b0),
    .beam_strobe_symbol(4'd0),
    .beam_valid        (),
    .beam_ready        (1'b0),
    .beam_data         (),
    .beam_port         (),
    .beam_bundle       (),
    .beam_symbol_start (),
    .beam_symbol_number(),
    .sts_framing_error (),
    .sts_late          (),
    .sts_weight_dropped(),
    .sts_drop_count    (),
    .sts_symbol_count  (),
    .sts_table_open    (),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT AND CHECK
  rgm_scan_shift #(
    .NAME("scan_carrier")
  ) u_shift (
    .clk      (clk),
    .pclk     (pclk),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
