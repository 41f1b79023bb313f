// Four-state check that no control output of the top is unknown after reset.
module rgm_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int RESET_CYCLES = 100;        // clk cycles with both resets asserted
  localparam int SETTLE_CYCLES = 16;        // from the later reset release to the first check
  localparam int IDLE_CYCLES = 400;         // checked with idle inputs before the first access
  localparam int WINDOW_CYCLES = 1200;      // checked cycles in all
  localparam int APB_WAIT_LIMIT = 64;       // pclk cycles an access may wait for pready
  localparam logic [31:0] ID_VALUE = 32'h52474D01;

  // CLOCKS
  // pclk starts at an odd offset so that its edges drift against clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.339 clk = ~clk;

  initial begin
    #1.731;
    forever #5.003 pclk = ~pclk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [3:0]   lm_valid = '0;
  logic [3:0]   lm_ready;
  logic         wt_valid = 1'b0;
  logic         wt_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         bp_strobe = 1'b0;
  logic [3:0]   bp_valid;
  logic [255:0] bp_data;
  logic [19:0]  bp_port;
  logic [23:0]  bp_bundle;
  logic [3:0]   bp_symbol_start;
  logic [15:0]  bp_symbol_number;
  logic [35:0]  scan_out;

  llobregat_rgm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .lm0_valid        (lm_valid[0]),
    .lm0_ready        (lm_ready[0]),
    .lm0_data         (64'd0),
    .lm0_symbol_start (1'b0),
    .lm0_symbol_number(4'd0),
    .lm0_slot_parity  (1'b0),
    .lm0_slot_end     (1'b0),
    .lm1_valid        (lm_valid[1]),
    .lm1_ready        (lm_ready[1]),
    .lm1_data         (64'd0),
    .lm1_symbol_start (1'b0),
    .lm1_symbol_number(4'd0),
    .lm1_slot_parity  (1'b0),
    .lm1_slot_end     (1'b0),
    .lm2_valid        (lm_valid[2]),
    .lm2_ready        (lm_ready[2]),
    .lm2_data         (64'd0),
    .lm2_symbol_start (1'b0),
    .lm2_symbol_number(4'd0),
    .lm2_slot_parity  (1'b0),
    .lm2_slot_end     (1'b0),
    .lm3_valid        (lm_valid[3]),
    .lm3_ready        (lm_ready[3]),
    .lm3_data         (64'd0),
    .lm3_symbol_start (1'b0),
    .lm3_symbol_number(4'd0),
    .lm3_slot_parity  (1'b0),
    .lm3_slot_end     (1'b0),
    .wt_valid         (wt_valid),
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
    .bp_strobe_symbol (4'd0),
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

  // CYCLE COUNT
  int cycle = 0;
  int reset_end = -1;
  bit checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CONTROL OUTPUT CHECK
  // Every clk edge of the window samples every control output, the pclk ones
  // included, and the first unknown bit of each is reported.
  int failures = 0;
  int checked_cycles = 0;
  bit reported [string];

  task automatic check(string name, logic [35:0] value, int width);
    string bit_name;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) begin
        bit_name = width == 1 ? name : $sformatf("%s[%0d]", name, index);
        if (!reported.exists(bit_name)) begin
          reported[bit_name] = 1'b1;
          failures++;
          $display("reset_x: FAIL %s is %b at cycle %0d after reset", bit_name, value[index], cycle - reset_end);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int c = 0; c < 4; c++) begin
        check($sformatf("lm%0d_ready", c), 36'(lm_ready[c]), 1);
      end
      check("wt_ready", 36'(wt_ready), 1);
      check("apb_pready", 36'(apb_pready), 1);
      check("apb_pslverr", 36'(apb_pslverr), 1);
      check("bp_valid", 36'(bp_valid), 4);
      check("bp_symbol_start", 36'(bp_symbol_start), 4);
      check("scan_out", scan_out, 36);
    end
  end

  // APB
  int apb_errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $display("reset_x: FAIL access to 0x%03x got no apb_pready in %0d pclk cycles", address, APB_WAIT_LIMIT);
        apb_errors++;
        break;
      end
      @(posedge pclk);
    end
    if (apb_pready === 1'b1 && apb_pslverr !== expect_error) begin
      $display("reset_x: FAIL access to 0x%03x ended with apb_pslverr %b", address, apb_pslverr);
      apb_errors++;
    end
    if (apb_pready === 1'b1 && !write && address == 12'h000 && apb_prdata !== ID_VALUE) begin
      $display("reset_x: FAIL ID read 0x%08x", apb_prdata);
      apb_errors++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  // The core reset is released on a clk edge and the APB reset some time later
  // on a pclk edge, as two unrelated sources would release them.
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    reset_end = cycle;

    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    apb_access(1'b0, 12'h000, 32'd0, 1'b0);
    apb_access(1'b1, 12'h140, 32'd100, 1'b0);
    apb_access(1'b0, 12'h140, 32'd0, 1'b0);
    apb_access(1'b1, 12'h180, 32'd0, 1'b1);
    apb_access(1'b0, 12'h0fc, 32'd0, 1'b1);
    apb_access(1'b1, 12'h004, 32'h5, 1'b0);
    apb_access(1'b0, 12'h008, 32'd0, 1'b0);
    apb_access(1'b0, 12'h108, 32'd0, 1'b0);

    while (checked_cycles < WINDOW_CYCLES) begin
      @(negedge clk);
    end
    checking = 1'b0;

    if (failures > 0 || apb_errors > 0) begin
      $error("reset_x: FAIL, %0d unknown control output bits and %0d APB faults in %0d cycles", failures, apb_errors, checked_cycles);
    end else begin
      $display("reset_x: PASS, every control output known from cycle %0d to %0d after reset", SETTLE_CYCLES, SETTLE_CYCLES + checked_cycles - 1);
    end
    $finish;
  end

  // An access that hangs still ends the run.
  initial begin
    #100us;
    $error("reset_x: FAIL, the run did not finish");
    $finish;
  end

endmodule
