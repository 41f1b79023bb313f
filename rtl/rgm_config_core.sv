// Core-clock half of the configuration and status crossing.
module rgm_config_core (
  input  logic             clk,
  input  logic             rst_n,
  // pclk side, held while request is high
  input  logic             request,
  input  logic             tx_load,
  input  logic [3:0]       tx_enable,
  input  logic [3:0][8:0]  tx_n_prb,
  input  logic [3:0][3:0]  tx_round_shift,
  input  logic [3:0][2:0]  tx_clear,
  output logic             acknowledge,
  // held for the pclk side while acknowledge is high
  output logic             rx_valid,
  output logic             rx_loaded,
  output logic [3:0]       rx_enable,
  output logic [3:0][8:0]  rx_n_prb,
  output logic [3:0][3:0]  rx_round_shift,
  output logic [3:0][2:0]  rx_flags,
  output logic [3:0][15:0] rx_drop_count,
  output logic [3:0][15:0] rx_symbol_count,
  output logic [3:0][1:0]  rx_table_open,
  // core copy
  output logic             cfg_valid,
  output logic [3:0]       cfg_enable,
  // partition side
  output logic [3:0]       carrier_valid,
  output logic [3:0][8:0]  carrier_n_prb,
  output logic [3:0][3:0]  carrier_round_shift,
  output logic [3:0][2:0]  carrier_clear,
  input  logic [3:0][2:0]  carrier_flags,
  input  logic [3:0][15:0] carrier_drop_count,
  input  logic [3:0][15:0] carrier_symbol_count,
  input  logic [3:0][1:0]  carrier_table_open
);

  // HANDSHAKE
  logic request_sync;
  logic taken;
  logic armed;
  logic take;
  logic load;

  rgm_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  assign take = request_sync & ~taken;

  // After a reset the first request may have been raised before the reset
  // and hold stale data. It is acknowledged without loading, and the next
  // request carries every write made meanwhile.
  assign load = take & armed & tx_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      taken <= request_sync;
      acknowledge <= taken & request_sync;
      if (!request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // CONFIGURATION COPY
  logic [3:0][8:0] n_prb;
  logic [3:0][3:0] round_shift;
  logic [3:0][2:0] clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_enable <= 4'd0;
      n_prb <= {4{9'd273}};
      round_shift <= {4{4'd9}};
    end else if (load) begin
      cfg_valid <= 1'b1;
      cfg_enable <= tx_enable;
      n_prb <= tx_n_prb;
      round_shift <= tx_round_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= '0;
    end else if (load) begin
      clear <= tx_clear;
    end else begin
      clear <= '0;
    end
  end

  // STATUS SNAPSHOT
  logic [3:0][2:0]  flags;
  logic [3:0][15:0] drop_count;
  logic [3:0][15:0] symbol_count;
  logic [3:0][1:0]  table_open;

  always_ff @(posedge clk) begin
    if (take) begin
      rx_valid <= cfg_valid | load;
      rx_loaded <= load;
      rx_enable <= load ? tx_enable : cfg_enable;
      rx_n_prb <= load ? tx_n_prb : n_prb;
      rx_round_shift <= load ? tx_round_shift : round_shift;
      rx_flags <= flags;
      rx_drop_count <= drop_count;
      rx_symbol_count <= symbol_count;
      rx_table_open <= table_open;
    end
  end

  // SPINE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_valid <= 4'd0;
      carrier_clear <= '0;
    end else begin
      carrier_valid <= {4{cfg_valid}};
      carrier_clear <= clear;
    end
  end

  always_ff @(posedge clk) begin
    carrier_n_prb <= n_prb;
    carrier_round_shift <= round_shift;
    flags <= carrier_flags;
    drop_count <= carrier_drop_count;
    symbol_count <= carrier_symbol_count;
    table_open <= carrier_table_open;
  end

endmodule
