// Unskew of the sixteen bank words into layer order, operand buffers and lane element selects.
module rgm_corner_turn #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                read_valid,
  input  logic [3:0]          read_pair,
  input  logic                read_buffer,
  input  logic [1023:0]       bank_data,

  input  logic [LANES*6-1:0]  select,
  output logic [LANES*32-1:0] element
);

  // CONTROL PIPELINE
  // Stages 1 and 2 follow the bank read registers and the macro, stage 3
  // rotates the bank words, stage 4 passes or swaps and loads an operand
  // buffer.
  logic [3:0] stage_valid;
  logic [3:0] stage_pair [4];
  logic       stage_buffer [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_pair[0] <= read_pair;
    stage_buffer[0] <= read_buffer;
    for (int stage = 1; stage < 4; stage++) begin
      stage_pair[stage] <= stage_pair[stage-1];
      stage_buffer[stage] <= stage_buffer[stage-1];
    end
  end

  // ROTATION WITHIN EACH HALF
  // Half h word i becomes bank 8h + (i + pair) mod 8.
  logic [2:0]        rotate;
  logic [1:0][7:0][63:0] rotated;

  assign rotate = stage_pair[2][2:0];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [7:0][63:0] by_one;
    logic [7:0][63:0] by_two;
    logic [7:0][63:0] by_four;

    for (genvar word = 0; word < 8; word++) begin : g_word
      assign by_one[word] = rotate[0] ? bank_data[(half*8+(word+1)%8)*64+:64] : bank_data[(half*8+word)*64+:64];
      assign by_two[word] = rotate[1] ? by_one[(word+2)%8] : by_one[word];
      assign by_four[word] = rotate[2] ? by_two[(word+4)%8] : by_two[word];
    end

    always_ff @(posedge clk) begin
      rotated[half] <= by_four;
    end
  end

  // PASS OR SWAP BETWEEN HALVES
  // Layer 8h+i takes word i of half h, or of the other half when bit 3 of
  // the pair and the carry of i + (pair mod 8) past 8 disagree.
  logic [2:0]            low;
  logic                  high;
  logic [15:0][63:0]     layer_word;
  logic [1:0][15:0][63:0] operand;

  assign low = stage_pair[3][2:0];
  assign high = stage_pair[3][3];

  for (genvar half = 0; half < 2; half++) begin : g_swap
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic wrap;
      logic other;

      assign wrap = {1'b0, low} + 4'(word) >= 4'd8;
      assign other = high ^ wrap;
      assign layer_word[half*8+word] = other ? rotated[1-half][word] : rotated[half][word];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && !stage_buffer[3]) begin
      operand[0] <= layer_word;
    end
    if (stage_valid[3] && stage_buffer[3]) begin
      operand[1] <= layer_word;
    end
  end

  // ELEMENT SELECT
  // Two stages, because the operand buffers spread over the whole strip.
  // The first takes four candidates, one for each value of the low two
  // layer bits, by buffer, upper layer bits and subcarrier. The second
  // picks one of them a cycle later. The select from the lane is registered
  // here first, and both selects are then registered one-hot, so that no
  // decode stands between a select register and its gates.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [5:0]       select_q;
    logic [3:0]       index;          // buffer, layer[3:2], subcarrier
    logic [3:0][15:0] pick;           // one copy per candidate
    logic [3:0]       layer_pick;
    logic [3:0][3:0]  element_pick;   // one copy per 8 bits
    logic [3:0][31:0] chosen;
    logic [3:0][31:0] candidate;
    logic [31:0]      picked;

    assign index = {select_q[5], select_q[4:3], select_q[0]};

    always_ff @(posedge clk) begin
      select_q <= select[lane*6+:6];
      pick <= {4{16'd1 << index}};
      layer_pick <= 4'd1 << select_q[2:1];
      element_pick <= {4{layer_pick}};
    end

    always_comb begin
      chosen = '0;
      for (int group = 0; group < 4; group++) begin
        for (int entry = 0; entry < 16; entry++) begin
          chosen[group] = chosen[group] | (operand[entry[3]][{entry[2:1], 2'(group)}][32*entry[0]+:32] & {32{pick[group][entry]}});
        end
      end
    end

    always_comb begin
      picked = '0;
      for (int group = 0; group < 4; group++) begin
        for (int part = 0; part < 4; part++) begin
          picked[8*part+:8] = picked[8*part+:8] | (candidate[group][8*part+:8] & {8{element_pick[part][group]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      candidate <= chosen;
      element[lane*32+:32] <= picked;
    end
  end

endmodule
