// Weight stream decoder driving the entry bus of the four partitions.
module rgm_weight_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,          // low from the moment the core reset is asserted
  input  logic             wt_valid,
  output logic             wt_ready,
  input  logic [63:0]      wt_data,
  input  logic             wt_header,
  output logic [3:0]       carrier_valid,
  output logic [3:0][63:0] carrier_data,
  output logic [3:0][7:0]  carrier_address,
  output logic [3:0]       carrier_parity,
  output logic [3:0]       carrier_high
);

  // READY AFTER RESET
  // Ready rises 4 cycles after this unit leaves reset, so that the partitions
  // have left their own reset pipelines before the first entry beat reaches
  // them. With the reset synchronizer and pipeline ahead of it, that is 9
  // cycles after rst_n rises, against a limit of 16.
  logic [1:0] wait_count;
  logic       ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 2'd0;
    end else if (wait_count != 2'd3) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= wait_count == 2'd3;
    end
  end

  assign wt_ready = ready & port_enable;

  // PORT REGISTER
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wt_valid & wt_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_valid && wt_ready) begin
      beat_data <= wt_data;
      beat_header <= wt_header;
    end
  end

  // HEADER DECODE
  logic       loading;      // a header has been seen since reset
  logic [1:0] carrier;
  logic       parity;
  logic [7:0] address;
  logic       high;
  logic       entry;

  assign entry = beat_valid & ~beat_header & loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      carrier <= 2'd0;
      parity <= 1'b0;
      address <= 8'd0;
      high <= 1'b0;
    end else if (beat_valid && beat_header) begin
      loading <= 1'b1;
      carrier <= beat_data[1:0];
      parity <= beat_data[2];
      address <= beat_data[15:8];
      high <= 1'b0;
    end else if (entry) begin
      high <= ~high;
      if (high) begin
        address <= address + 8'd1;
      end
    end
  end

  // DECODED ENTRY REGISTER
  logic [3:0]  entry_valid;
  logic [63:0] entry_data;
  logic [7:0]  entry_address;
  logic        entry_parity;
  logic        entry_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
    end else begin
      entry_valid <= {4{entry}} & (4'd1 << carrier);
    end
  end

  always_ff @(posedge clk) begin
    if (entry) begin
      entry_data <= beat_data;
      entry_address <= address;
      entry_parity <= parity;
      entry_high <= high;
    end
  end

  // SPINE REGISTERS
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic        valid_q;
    logic [63:0] data_q;
    logic [7:0]  address_q;
    logic        parity_q;
    logic        high_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= entry_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      if (entry_valid[c]) begin
        data_q <= entry_data;
        address_q <= entry_address;
        parity_q <= entry_parity;
        high_q <= entry_high;
      end
    end

    assign carrier_valid[c] = valid_q;
    assign carrier_data[c] = data_q;
    assign carrier_address[c] = address_q;
    assign carrier_parity[c] = parity_q;
    assign carrier_high[c] = high_q;
  end

endmodule
