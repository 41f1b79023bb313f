// One mixing lane: a complex multiply-accumulate per cycle over its ports.
module rgm_mix_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic [2:0]   command_slot,
  input  logic [2:0]   command_step,
  input  logic         command_buffer,
  output logic         next_command_valid,
  output logic [2:0]   next_command_slot,
  output logic [2:0]   next_command_step,
  output logic         next_command_buffer,

  input  logic [99:0]  entry,
  output logic [5:0]   select,
  input  logic [31:0]  element,

  output logic         result_valid,
  output logic [4:0]   result_port,
  output logic [115:0] result_sums
);

  // The corner turn returns the element this many cycles after the select,
  // and the step and weight pipelines are stretched to meet it.
  localparam int ELEMENT_DELAY = 4;
  localparam int ACCUMULATE = ELEMENT_DELAY + 4;

  // CLOCK GATE
  logic                gated_clk;
  logic [ACCUMULATE:0] stage_valid;
  logic                busy;

  assign busy = command_valid || next_command_valid || (|stage_valid) || result_valid || !rst_n;

  rgm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // COMMAND
  // The commands pass from lane to lane, one cycle apart, so lane j runs
  // j cycles behind lane 0 and its results leave in port order.
  logic       port_used;
  logic       incoming_used;
  logic [6:0] command_port;
  logic [6:0] incoming_port;

  assign command_port = 7'(LANE) + 7'(LANES) * {4'd0, next_command_slot};
  assign port_used = command_port < 7'd32;
  assign incoming_port = 7'(LANE) + 7'(LANES) * {4'd0, command_slot};
  assign incoming_used = incoming_port < 7'd32;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_command_valid <= 1'b0;
    end else begin
      next_command_valid <= command_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    next_command_slot <= command_slot;
    next_command_step <= command_step;
    next_command_buffer <= command_buffer;
  end

  // WEIGHT ENTRY
  // Loaded in the cycle that the shared entry register holds this lane's
  // port, and used for the port's eight steps. The load is decoded from the
  // incoming command a cycle early, with one copy for each quarter of the
  // entry, and each quarter is clocked through its own gate behind the
  // lane's. The load is reset, so that a reset that cuts a command leaves no
  // load standing while the lane's gate closes.
  logic [3:0]  load_entry;
  logic [99:0] lane_entry;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_entry <= 4'd0;
    end else begin
      load_entry <= {4{command_valid && incoming_used && command_step == 3'd0}};
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic entry_clk;

    rgm_clock_gate u_entry_gate (
      .clk       (gated_clk),
      .enable    (load_entry[quarter]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lane_entry[25*quarter+:25] <= entry[25*quarter+:25];
    end
  end

  // STEP PIPELINE
  logic [2:0] stage_step [ACCUMULATE+1];
  logic [2:0] stage_slot [ACCUMULATE+1];
  logic       term_buffer;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ACCUMULATE-1:0], next_command_valid && port_used};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_step[0] <= next_command_step;
    stage_slot[0] <= next_command_slot;
    term_buffer <= next_command_buffer;
    for (int stage = 1; stage <= ACCUMULATE; stage++) begin
      stage_step[stage] <= stage_step[stage-1];
      stage_slot[stage] <= stage_slot[stage-1];
    end
  end

  // TERM SELECT
  logic [1:0]  term;
  logic [3:0]  term_layer;
  logic        term_enable;
  logic [19:0] term_weight;
  logic [19:0] weight_delay [ELEMENT_DELAY+1];

  assign term = stage_step[0][1:0];
  assign term_layer = lane_entry[80+4*int'(term)+:4];
  assign term_enable = lane_entry[96+int'(term)];
  assign term_weight = term_enable ? lane_entry[20*int'(term)+:20] : 20'd0;

  always_ff @(posedge gated_clk) begin
    select <= {term_buffer, term_layer, stage_step[0][2]};
    weight_delay[0] <= term_weight;
    for (int stage = 1; stage <= ELEMENT_DELAY; stage++) begin
      weight_delay[stage] <= weight_delay[stage-1];
    end
  end

  // WEIGHT RECODING
  // Each 10-bit weight is split into a signed upper half and an unsigned
  // lower half of five bits. Each half is recoded into three radix-4 digits
  // of {negative, two, one} a stage ahead of the multiply, so that the first
  // multiply stage starts from the digit selects.
  function automatic logic [8:0] recode(input logic [5:0] value);
    logic [6:0] bits;
    logic [8:0] digits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 3; digit++) begin
      digits[3*digit+2] = bits[2*digit+2] && !(bits[2*digit+1] && bits[2*digit]);
      digits[3*digit+1] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit]) || (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
      digits[3*digit] = bits[2*digit+1] ^ bits[2*digit];
    end
    return digits;
  endfunction

  // product of an element and one recoded half
  function automatic logic signed [20:0] multiply(input logic signed [15:0] x, input logic [8:0] digits);
    logic signed [17:0] magnitude;
    logic signed [17:0] row;
    logic signed [20:0] sum;
    sum = 21'sd0;
    for (int digit = 0; digit < 3; digit++) begin
      magnitude = digits[3*digit] ? 18'(x) : digits[3*digit+1] ? 18'(x) <<< 1 : 18'sd0;
      row = magnitude ^ {18{digits[3*digit+2]}};
      sum = sum + ((21'(row) + 21'(digits[3*digit+2])) <<< (2 * digit));
    end
    return sum;
  endfunction

  // OPERAND REGISTERS
  // Every operand is held twice so that each register drives two
  // multiplies at most. Element copy c goes with weight part c (I, Q), and
  // digit copy c with element part c.
  logic signed [15:0] x_i [2];
  logic signed [15:0] x_q [2];
  logic [8:0]         wi_low [2];
  logic [8:0]         wi_high [2];
  logic [8:0]         wq_low [2];
  logic [8:0]         wq_high [2];
  logic [19:0]        weight;

  assign weight = weight_delay[ELEMENT_DELAY];

  always_ff @(posedge gated_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      x_i[copy] <= element[15:0];
      x_q[copy] <= element[31:16];
      wi_low[copy] <= recode({1'b0, weight[4:0]});
      wi_high[copy] <= recode({weight[9], weight[9:5]});
      wq_low[copy] <= recode({1'b0, weight[14:10]});
      wq_high[copy] <= recode({weight[19], weight[19:15]});
    end
  end

  // PARTIAL PRODUCTS
  logic signed [20:0] ii_low;
  logic signed [20:0] ii_high;
  logic signed [20:0] qq_low;
  logic signed [20:0] qq_high;
  logic signed [20:0] iq_low;
  logic signed [20:0] iq_high;
  logic signed [20:0] qi_low;
  logic signed [20:0] qi_high;

  always_ff @(posedge gated_clk) begin
    ii_low <= multiply(x_i[0], wi_low[0]);
    ii_high <= multiply(x_i[0], wi_high[0]);
    qq_low <= multiply(x_q[1], wq_low[1]);
    qq_high <= multiply(x_q[1], wq_high[1]);
    iq_low <= multiply(x_i[1], wq_low[0]);
    iq_high <= multiply(x_i[1], wq_high[0]);
    qi_low <= multiply(x_q[0], wi_low[1]);
    qi_high <= multiply(x_q[0], wi_high[1]);
  end

  // COMPLEX TERMS
  logic signed [26:0] term_i;
  logic signed [26:0] term_q;

  always_ff @(posedge gated_clk) begin
    term_i <= 27'(ii_low) + (27'(ii_high) <<< 5) - 27'(qq_low) - (27'(qq_high) <<< 5);
    term_q <= 27'(iq_low) + (27'(iq_high) <<< 5) + 27'(qi_low) + (27'(qi_high) <<< 5);
  end

  // ACCUMULATE
  // The step decodes are registered a stage early, one copy per sum.
  logic [1:0]         first_term;
  logic [1:0]         keep_low;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic signed [28:0] next_sum_i;
  logic signed [28:0] next_sum_q;
  logic signed [28:0] low_sum_i;
  logic signed [28:0] low_sum_q;

  always_ff @(posedge gated_clk) begin
    first_term <= {2{stage_step[ACCUMULATE-1][1:0] == 2'd0}};
    keep_low <= {2{stage_step[ACCUMULATE-1] == 3'd3}};
  end

  assign next_sum_i = first_term[0] ? 29'(term_i) : sum_i + 29'(term_i);
  assign next_sum_q = first_term[1] ? 29'(term_q) : sum_q + 29'(term_q);

  always_ff @(posedge gated_clk) begin
    sum_i <= next_sum_i;
    sum_q <= next_sum_q;
    if (keep_low[0]) begin
      low_sum_i <= next_sum_i;
    end
    if (keep_low[1]) begin
      low_sum_q <= next_sum_q;
    end
  end

  // RESULT
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[ACCUMULATE] && stage_step[ACCUMULATE] == 3'd7;
    end
  end

  always_ff @(posedge gated_clk) begin
    result_port <= 5'(LANE + LANES * stage_slot[ACCUMULATE]);
  end

  assign result_sums = {sum_q, sum_i, low_sum_q, low_sum_i};

endmodule
