// Rounding, saturation and the beam-port output registers.
module rgm_out_format #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stop,
  input  logic                 beam_ready_q,

  input  logic                 pair_valid,
  input  logic [5:0]           pair_bundle,
  input  logic [3:0]           pair_symbol,
  input  logic                 pair_symbol_start,
  input  logic [3:0]           pair_shift,

  input  logic [LANES-1:0]     result_valid,
  input  logic [LANES*5-1:0]   result_port,
  input  logic [LANES*116-1:0] result_sums,

  output logic                 beam_valid,
  output logic [63:0]          beam_data,
  output logic [4:0]           beam_port,
  output logic [5:0]           beam_bundle,
  output logic                 beam_symbol_start,
  output logic [3:0]           beam_symbol_number
);

  // PAIR FIELDS
  // A pair's fields arrive when it is launched and take effect with its port 0.
  logic [5:0] pending_bundle;
  logic [3:0] pending_symbol;
  logic       pending_start;
  logic [3:0] pending_shift;
  logic [5:0] current_bundle;
  logic [3:0] current_symbol;
  logic       current_start;
  logic [3:0] current_shift;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      pending_bundle <= pair_bundle;
      pending_symbol <= pair_symbol;
      pending_start <= pair_symbol_start;
      pending_shift <= pair_shift;
    end
  end

  // LANE SELECT
  // At most one lane has a result in any cycle.
  logic         any_result;
  logic [4:0]   selected_port;
  logic [115:0] selected_sums;

  always_comb begin
    selected_port = 5'd0;
    selected_sums = 116'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_port = selected_port | (result_port[lane*5+:5] & {5{result_valid[lane]}});
      selected_sums = selected_sums | (result_sums[lane*116+:116] & {116{result_valid[lane]}});
    end
  end

  assign any_result = |result_valid;

  logic         sums_valid;
  logic [4:0]   sums_port;
  logic [115:0] sums;

  always_ff @(posedge clk) begin
    sums_port <= selected_port;
    sums <= selected_sums;
    if (any_result && selected_port == 5'd0) begin
      current_bundle <= pending_bundle;
      current_symbol <= pending_symbol;
      current_start <= pending_start;
      current_shift <= pending_shift;
    end
  end

  // ROUNDING
  // Ties go to the even value. The sum is rounded half up, and an exact tie
  // then clears bit r of the result, the kept value's lowest bit, which only
  // an odd value has set. The tie is found beside the adder, so the carry
  // chain is that of half up and the shift's decode does not enter it.
  logic signed [29:0] half;
  logic [28:0]        dropped;    // bits that the shift drops
  logic [3:0]         tie;
  logic signed [29:0] rounded [4];
  logic               rounded_valid;
  logic [4:0]         rounded_port;
  logic [3:0]         rounded_shift;
  logic [5:0]         rounded_bundle;
  logic [3:0]         rounded_symbol;
  logic               rounded_start;

  assign half = (current_shift == 4'd0) ? 30'sd0 : 30'sd1 <<< (current_shift - 4'd1);
  assign dropped = 29'(half[28:0] << 1) - 29'd1;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      tie[part] = (current_shift != 4'd0) && ((sums[29*part+:29] & dropped) == half[28:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      rounded[part] <= (30'(signed'(sums[29*part+:29])) + half) & ~(tie[part] ? half <<< 1 : 30'sd0);
    end
    rounded_port <= sums_port;
    rounded_shift <= current_shift;
    rounded_bundle <= current_bundle;
    rounded_symbol <= current_symbol;
    rounded_start <= current_start && sums_port == 5'd0;
  end

  // SHIFT
  logic signed [29:0] shifted [4];
  logic               shifted_valid;
  logic [4:0]         shifted_port;
  logic [5:0]         shifted_bundle;
  logic [3:0]         shifted_symbol;
  logic               shifted_start;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      shifted[part] <= rounded[part] >>> rounded_shift;
    end
    shifted_port <= rounded_port;
    shifted_bundle <= rounded_bundle;
    shifted_symbol <= rounded_symbol;
    shifted_start <= rounded_start;
  end

  // VALID AND MUTE
  // From the strobe that disables the carrier, the beats of the pairs still
  // in the lanes are dropped.
  logic [5:0] mute;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
      rounded_valid <= 1'b0;
      shifted_valid <= 1'b0;
      beam_valid <= 1'b0;
      mute <= 6'd0;
    end else begin
      sums_valid <= any_result;
      rounded_valid <= sums_valid;
      shifted_valid <= rounded_valid;
      beam_valid <= shifted_valid && beam_ready_q && !stop && mute == 6'd0;
      if (stop) begin
        mute <= 6'd63;
      end else if (mute != 6'd0) begin
        mute <= mute - 6'd1;
      end
    end
  end

  // SATURATION
  logic [63:0] saturated;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      if (shifted[part][29:15] == {15{shifted[part][15]}}) begin
        saturated[16*part+:16] = shifted[part][15:0];
      end else if (shifted[part][29]) begin
        saturated[16*part+:16] = 16'h8000;
      end else begin
        saturated[16*part+:16] = 16'h7fff;
      end
    end
  end

  always_ff @(posedge clk) begin
    beam_data <= saturated;
    beam_port <= shifted_port;
    beam_bundle <= shifted_bundle;
    beam_symbol_start <= shifted_valid && shifted_start;
    beam_symbol_number <= shifted_symbol;
  end

endmodule
