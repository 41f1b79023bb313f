// Layer-mapper streams from the south-edge port registers to the partitions.
module rgm_input_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,          // low from the moment the core reset is asserted
  input  logic             cfg_valid,
  input  logic [3:0]       port_valid,
  output logic [3:0]       port_ready,
  input  logic [3:0][63:0] port_data,
  input  logic [3:0]       port_symbol_start,
  input  logic [3:0][3:0]  port_symbol_number,
  input  logic [3:0]       port_slot_parity,
  input  logic [3:0]       port_slot_end,
  output logic [3:0]       carrier_valid,
  input  logic [3:0]       carrier_ready,
  output logic [3:0][63:0] carrier_data,
  output logic [3:0]       carrier_symbol_start,
  output logic [3:0][3:0]  carrier_symbol_number,
  output logic [3:0]       carrier_slot_parity,
  output logic [3:0]       carrier_slot_end
);

  localparam int WIDTH = 71;

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic [WIDTH-1:0] port_beat;
    logic             intake_ready;
    logic             spine_valid;
    logic             spine_ready;
    logic [WIDTH-1:0] spine_beat;
    logic [WIDTH-1:0] carrier_beat;

    assign port_beat = {port_slot_end[c], port_slot_parity[c], port_symbol_number[c], port_symbol_start[c], port_data[c]};

    // PORT REGISTER
    // Ready stays low until the configuration copy has landed in the core.
    // The port is closed as soon as the core reset is asserted, ahead of the
    // pipelined reset, so no beat is taken while the core is in reset.
    assign port_ready[c] = intake_ready & port_enable;

    rgm_station #(
      .WIDTH(WIDTH)
    ) u_port_register (
      .clk      (clk),
      .rst_n    (rst_n),
      .accept   (cfg_valid),
      .in_valid (port_valid[c] & port_enable),
      .in_ready (intake_ready),
      .in_data  (port_beat),
      .out_valid(spine_valid),
      .out_ready(spine_ready),
      .out_data (spine_beat)
    );

    // SPINE STATION
    rgm_station #(
      .WIDTH(WIDTH)
    ) u_station (
      .clk      (clk),
      .rst_n    (rst_n),
      .accept   (1'b1),
      .in_valid (spine_valid),
      .in_ready (spine_ready),
      .in_data  (spine_beat),
      .out_valid(carrier_valid[c]),
      .out_ready(carrier_ready[c]),
      .out_data (carrier_beat)
    );

    assign carrier_data[c] = carrier_beat[63:0];
    assign carrier_symbol_start[c] = carrier_beat[64];
    assign carrier_symbol_number[c] = carrier_beat[68:65];
    assign carrier_slot_parity[c] = carrier_beat[69];
    assign carrier_slot_end[c] = carrier_beat[70];
  end

endmodule
