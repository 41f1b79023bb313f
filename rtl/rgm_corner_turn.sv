// Unskew of the sixteen bank words into layer order, operand buffers and lane element selects.
module rgm_corner_turn #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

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
  // buffer. The selects and load enables of stages 3 and 4 are decoded a
  // stage early into one register per word, because each of them reaches
  // 64 bits of a bus that spans a whole channel or the middle strip.
  logic [2:0] stage_valid;
  logic [3:0] stage_pair [3];
  logic       stage_buffer [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_pair[0] <= read_pair;
    stage_buffer[0] <= read_buffer;
    for (int stage = 1; stage < 3; stage++) begin
      stage_pair[stage] <= stage_pair[stage-1];
      stage_buffer[stage] <= stage_buffer[stage-1];
    end
  end

  // ROTATION WITHIN EACH HALF
  // Half h word i becomes bank 8h + (i + pair) mod 8. Each output word has
  // its own one-hot copy of the rotation, so that one select bit gates the
  // 64 bits of one bank word and the words are gathered by a plain OR.
  logic [1:0][7:0][63:0] rotated;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [7:0][7:0]  rotate;   // output word, rotation
    logic [7:0][63:0] gathered;

    always_ff @(posedge clk) begin
      rotate <= {8{8'd1 << stage_pair[1][2:0]}};
    end

    always_comb begin
      gathered = '0;
      for (int word = 0; word < 8; word++) begin
        for (int amount = 0; amount < 8; amount++) begin
          gathered[word] = gathered[word] | (bank_data[(half*8+(word+amount)%8)*64+:64] & {64{rotate[word][amount]}});
        end
      end
    end

    // one gate per output word, open in the cycle that ends with a real rotation
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic rotate_clk;

      rgm_clock_gate u_rotate_gate (
        .clk       (clk),
        .enable    (stage_valid[2]),
        .scan_en   (scan_en),
        .gated_clk (rotate_clk)
      );

      always_ff @(posedge rotate_clk) begin
        rotated[half][word] <= gathered[word];
      end
    end
  end

  // PASS OR SWAP BETWEEN HALVES
  // Layer 8h+i takes word i of half h, or of the other half when bit 3 of
  // the pair and the carry of i + (pair mod 8) past 8 disagree.
  logic [15:0]            swap;
  logic [1:0][15:0]       load;
  logic [15:0][63:0]      layer_word;
  logic [1:0][15:0][63:0] operand;

  for (genvar half = 0; half < 2; half++) begin : g_swap
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic wrap;

      assign wrap = {1'b0, stage_pair[2][2:0]} + 4'(word) >= 4'd8;
      assign layer_word[half*8+word] = swap[half*8+word] ? rotated[1-half][word] : rotated[half][word];

      always_ff @(posedge clk) begin
        swap[half*8+word] <= stage_pair[2][3] ^ wrap;
      end
    end
  end

  always_ff @(posedge clk) begin
    load[0] <= {16{stage_valid[2] && !stage_buffer[2]}};
    load[1] <= {16{stage_valid[2] && stage_buffer[2]}};
  end

  // OPERAND BUFFERS
  // Each layer word of a buffer has its own gate, opened by its copy of the
  // load.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar layer = 0; layer < 16; layer++) begin : g_layer
      logic operand_clk;

      rgm_clock_gate u_operand_gate (
        .clk       (clk),
        .enable    (load[buffer][layer]),
        .scan_en   (scan_en),
        .gated_clk (operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        operand[buffer][layer] <= layer_word[layer];
      end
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
