// Checks that no weight-table chip enable or lane clock-gate enable is high while its carrier is idle.
module rgm_idle_enable_rules (
  input logic enable
);

  // CARRIER OF THIS INSTANCE
  // Taken from the instance path, which names the partition in the RTL and
  // in every netlist of it.
  string path;
  int    carrier;

  initial begin
    path = $sformatf("%m");
    carrier = -1;
    for (int index = 0; index + 9 < path.len(); index++) begin
      if (path.substr(index, index + 8) == "u_carrier" && path[index + 9] >= "0" && path[index + 9] <= "3") begin
        carrier = path[index + 9] - "0";
      end
    end
  end

  // IDLE WINDOW
  // From 32 cycles after the core reset ends until the carrier's first
  // layer-mapper beat or the first weight beat.
  logic       lm_beat;
  int         cycles_after_reset;
  logic       traffic_seen;

  always_comb begin
    case (carrier)
      0: lm_beat = llobregat_rgm_tb.dut.lm0_valid && llobregat_rgm_tb.dut.lm0_ready;
      1: lm_beat = llobregat_rgm_tb.dut.lm1_valid && llobregat_rgm_tb.dut.lm1_ready;
      2: lm_beat = llobregat_rgm_tb.dut.lm2_valid && llobregat_rgm_tb.dut.lm2_ready;
      3: lm_beat = llobregat_rgm_tb.dut.lm3_valid && llobregat_rgm_tb.dut.lm3_ready;
      default: lm_beat = 1'b1;
    endcase
  end

  always_ff @(posedge llobregat_rgm_tb.dut.clk) begin
    if (llobregat_rgm_tb.dut.rst_n !== 1'b1) begin
      cycles_after_reset <= 0;
      traffic_seen <= 1'b0;
    end else begin
      if (cycles_after_reset < 1000000) begin
        cycles_after_reset <= cycles_after_reset + 1;
      end
      if (lm_beat || (llobregat_rgm_tb.dut.wt_valid && llobregat_rgm_tb.dut.wt_ready)) begin
        traffic_seen <= 1'b1;
      end
      if (cycles_after_reset >= 32 && !traffic_seen && enable === 1'b1) begin
        $error("%m: enable high while carrier %0d is idle", carrier);
      end
    end
  end

endmodule

// BINDINGS
// Every weight table is a fakeram_256x128 and every lane gates its clock with
// the ICG cell, in the RTL and in the netlists alike.
bind fakeram_256x128 rgm_idle_enable_rules u_idle_enable_rules (
  .enable (ce_in)
);

bind ICGx1_ASAP7_75t_L rgm_idle_enable_rules u_idle_enable_rules (
  .enable (ENA)
);
