// Scan shift through all 36 chains of the top's final netlist with the partitions' netlist.
module rgm_scan_top_tb;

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
  // Shift mode, then the functional mode: both resets held inactive, every other input at 0.
  llobregat_rgm dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pclk             (pclk),
    .presetn          (1'b1),
    .lm0_valid        (1'b0),
    .lm0_ready        (),
    .lm0_data         (64'd0),
    .lm0_symbol_start (1'b0),
    .lm0_symbol_number(4'd0),
    .lm0_slot_parity  (1'b0),
    .lm0_slot_end     (1'b0),
    .lm1_valid        (1'b0),
    .lm1_ready        (),
    .lm1_data         (64'd0),
    .lm1_symbol_start (1'b0),
    .lm1_symbol_number(4'd0),
    .lm1_slot_parity  (1'b0),
    .lm1_slot_end     (1'b0),
    .lm2_valid        (1'b0),
    .lm2_ready        (),
    .lm2_data         (64'd0),
    .lm2_symbol_start (1'b0),
    .lm2_symbol_number(4'd0),
    .lm2_slot_parity  (1'b0),
    .lm2_slot_end     (1'b0),
    .lm3_valid        (1'b0),
    .lm3_ready        (),
    .lm3_data         (64'd0),
    .lm3_symbol_start (1'b0),
    .lm3_symbol_number(4'd0),
    .lm3_slot_parity  (1'b0),
    .lm3_slot_end     (1'b0),
    .wt_valid         (1'b0),
    .wt_ready         (),
    .wt_data          (64'd0),
    .wt_header        (1'b0),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .bp_strobe        (1'b0),
    .bp_strobe_symbol (4'd0),
    .bp_valid         (),
    .bp_data          (),
    .bp_port          (),
    .bp_bundle        (),
    .bp_symbol_start  (),
    .bp_symbol_number (),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT AND CHECK
  rgm_scan_shift #(
    .NAME("scan_top")
  ) u_shift (
    .clk      (clk),
    .pclk     (pclk),
    .scan_en  (scan_en),
    .scan_mode(scan_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
