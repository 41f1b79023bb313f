// Shifts a known pattern through every scan chain at once and checks each chain's output.
module rgm_scan_shift
  import rgm_scan_chains_pkg::*;
#(
  parameter string NAME = "scan"
) (
  output logic              clk,
  output logic              pclk,
  output logic              scan_en,
  output logic              scan_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int WINDOW = 256;              // pattern bits checked past the longest chain
  localparam int SEARCH_BITS = 128;         // bits that place a misplaced pattern
  localparam int SHIFTS = LONGEST + WINDOW;
  localparam int FUNCTIONAL = 64;           // clk cycles in functional mode after the shift
  localparam int RUN_LIMIT = SHIFTS + FUNCTIONAL + 16;

  // CLOCKS
  // Both clocks shift at 100 MHz. pclk lags by a fraction of a period, so that a chain driven
  // or sampled on the wrong clock is not hidden by equal edges.
  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  // MODE
  // Shift first. The functional mode follows with the chains full of the pattern, and every
  // scan_out must then stay 0, since the top's functional constraints cut setup through the
  // partitions' scan_out pins on that ground. +keep_scan_mode leaves scan_mode at 1 there, to see
  // that part fail.
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
  end

  // PATTERN
  // A 32-bit xorshift per chain, each from its own seed, so that chains that were crossed or
  // shifted against each other do not match by chance.
  logic pattern [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS + 1];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'h0100_0193 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  end

  // SHIFT
  // Each chain takes its next bit and is sampled on the falling edge of its own clock. The
  // sample after k rising edges must be the bit driven k - LENGTH edges earlier.
  logic [CHAINS-1:0] done = '0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = ON_PCLK[chain] ? pclk : clk;
    int shift = 0;

    initial begin
      scan_in[chain] = 1'b0;
    end

    always @(negedge chain_clock) begin
      if (shift <= SHIFTS) begin
        observed[chain][shift] = scan_out[chain];
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern[chain][shift];
        end else begin
          done[chain] = 1'b1;
        end
        shift++;
      end
    end
  end

  // CHECK
  function automatic int find_delay(int chain, logic inverted);
    for (int delay = 0; delay + SEARCH_BITS <= SHIFTS + 1; delay++) begin
      int matched = 1;
      for (int bit_index = 0; bit_index < SEARCH_BITS; bit_index++) begin
        if (observed[chain][delay + bit_index] !== (pattern[chain][bit_index] ^ inverted)) begin
          matched = 0;
          break;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int checked;
    int shortest;
    int fewest;

    failed = 0;
    fewest = SHIFTS;
    shortest = LONGEST;
    wait (&done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int first;
      errors = 0;
      unknown = 0;
      first = -1;
      for (int shift = LENGTH[chain]; shift <= SHIFTS; shift++) begin
        if (observed[chain][shift] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain])) begin
          errors++;
          if ($isunknown(observed[chain][shift])) begin
            unknown++;
          end
          if (first < 0) begin
            first = shift;
          end
        end
      end
      checked = SHIFTS + 1 - LENGTH[chain];
      fewest = checked < fewest ? checked : fewest;
      shortest = LENGTH[chain] < shortest ? LENGTH[chain] : shortest;

      if (errors > 0) begin
        int delay;
        int inverted_delay;
        failed++;
        $display("%s: FAIL chain %0d: %0d of %0d bits differ from the %s pattern after %0d shifts, %0d of them unknown, the first at shift %0d",
                 NAME, chain, errors, checked, INVERTED[chain] ? "inverted" : "plain", LENGTH[chain], unknown, first);
        delay = find_delay(chain, INVERTED[chain]);
        inverted_delay = find_delay(chain, !INVERTED[chain]);
        if (delay >= 0) begin
          $display("%s: FAIL chain %0d: its pattern comes out after %0d shifts, the report has %0d flops",
                   NAME, chain, delay, LENGTH[chain]);
        end else if (inverted_delay >= 0) begin
          $display("%s: FAIL chain %0d: its pattern comes out %s after %0d shifts",
                   NAME, chain, INVERTED[chain] ? "plain" : "inverted", inverted_delay);
        end else begin
          $display("%s: FAIL chain %0d: its pattern never comes out", NAME, chain);
        end
      end
    end

    // Functional mode: capture runs from the shifted state, and no chain may show it.
    @(posedge clk);
    #1.0;
    scan_en = 1'b0;
    scan_mode = $test$plusargs("keep_scan_mode") ? 1'b1 : 1'b0;
    begin
      int nonzero;
      nonzero = 0;
      repeat (FUNCTIONAL) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_out[chain] !== 1'b0) begin
            if (nonzero == 0) begin
              $display("%s: FAIL scan_out[%0d] is %b in functional mode at %0t", NAME, chain, scan_out[chain], $time);
            end
            nonzero++;
          end
        end
      end
      if (nonzero > 0) begin
        failed++;
        $display("%s: FAIL, scan_out left 0 %0d times in %0d functional cycles", NAME, nonzero, FUNCTIONAL);
      end
    end

    if (failed > 0) begin
      $error("%s: FAIL, %0d of %0d chains or the functional mode", NAME, failed, CHAINS);
    end else begin
      $display("%s: PASS, %0d chains of %0d to %0d flops, each showed its pattern after exactly its length, %0d or more bits a chain, none unknown; every scan_out held 0 for %0d functional cycles",
               NAME, CHAINS, shortest, LONGEST, fewest, FUNCTIONAL);
    end
    $finish;
  end

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    $error("%s: FAIL, the shift did not finish in %0d cycles", NAME, RUN_LIMIT);
    $finish;
  end

endmodule
