// North-edge merger of the four beam-port streams and symbol strobe fan-out.
module rgm_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,          // low from the moment the core reset is asserted
  input  logic             bp_strobe,
  input  logic [3:0]       bp_strobe_symbol,
  input  logic [3:0]       enable,               // core copy of ENABLE
  output logic [3:0]       carrier_strobe,
  output logic [3:0][3:0]  carrier_strobe_symbol,
  output logic [3:0]       carrier_enable,
  input  logic [3:0]       beam_valid,
  output logic [3:0]       beam_ready,
  input  logic [3:0][63:0] beam_data,
  input  logic [3:0][4:0]  beam_port,
  input  logic [3:0][5:0]  beam_bundle,
  input  logic [3:0]       beam_symbol_start,
  input  logic [3:0][3:0]  beam_symbol_number,
  output logic [3:0]       bp_valid,
  output logic [3:0][63:0] bp_data,
  output logic [3:0][4:0]  bp_port,
  output logic [3:0][5:0]  bp_bundle,
  output logic [3:0]       bp_symbol_start,
  output logic [3:0][3:0]  bp_symbol_number
);

  localparam int WIDTH = 80;

  // STROBE PORT REGISTER
  logic       strobe;
  logic [3:0] strobe_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= bp_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (bp_strobe) begin
      strobe_symbol <= bp_strobe_symbol;
    end
  end

  // ENABLE SAMPLE
  // Every carrier stays disabled after reset until the first strobe.
  logic       sample_strobe;
  logic [3:0] sample_symbol;
  logic [3:0] sample_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      sample_enable <= 4'd0;
    end else begin
      sample_strobe <= strobe;
      if (strobe) begin
        sample_enable <= enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      sample_symbol <= strobe_symbol;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    // STROBE SPINE REGISTER
    logic       strobe_q;
    logic [3:0] strobe_symbol_q;
    logic       enable_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        strobe_q <= 1'b0;
        enable_q <= 1'b0;
      end else begin
        strobe_q <= sample_strobe;
        enable_q <= sample_enable[c];
      end
    end

    always_ff @(posedge clk) begin
      if (sample_strobe) begin
        strobe_symbol_q <= sample_symbol;
      end
    end

    assign carrier_strobe[c] = strobe_q;
    assign carrier_strobe_symbol[c] = strobe_symbol_q;
    assign carrier_enable[c] = enable_q;

    // BEAM PATH
    // The bus has no ready and each partition holds a symbol until its
    // release, so no beat ever waits at the top. The spine station and the
    // beat FIFO are plain registers, and beam_ready only marks the end of
    // reset. Every beat takes three cycles to the output register.
    logic             ready_q;
    logic             station_valid;
    logic [WIDTH-1:0] station_beat;
    logic             fifo_valid;
    logic [WIDTH-1:0] fifo_beat;
    logic             output_valid;
    logic [WIDTH-1:0] output_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        station_valid <= 1'b0;
        fifo_valid <= 1'b0;
        output_valid <= 1'b0;
      end else begin
        ready_q <= 1'b1;
        station_valid <= beam_valid[c] & ready_q;
        fifo_valid <= station_valid;
        output_valid <= fifo_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (beam_valid[c] && ready_q) begin
        station_beat <= {beam_symbol_number[c], beam_symbol_start[c], beam_bundle[c], beam_port[c], beam_data[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (station_valid) begin
        fifo_beat <= station_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (fifo_valid) begin
        output_beat <= fifo_beat;
      end
    end

    assign beam_ready[c] = ready_q;
    assign bp_valid[c] = output_valid & port_enable;
    assign bp_data[c] = output_beat[63:0];
    assign bp_port[c] = output_beat[68:64];
    assign bp_bundle[c] = output_beat[74:69];
    assign bp_symbol_start[c] = output_valid & port_enable & output_beat[75];
    assign bp_symbol_number[c] = output_beat[79:76];
  end

endmodule
