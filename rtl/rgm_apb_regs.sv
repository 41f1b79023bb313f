// APB register file and the pclk half of the configuration crossing.
module rgm_apb_regs (
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  input  logic             core_reset_n,       // clk domain
  // held for the core while request is high
  output logic             request,
  output logic             tx_load,
  output logic [3:0]       tx_enable,
  output logic [3:0][8:0]  tx_n_prb,
  output logic [3:0][3:0]  tx_round_shift,
  output logic [3:0][2:0]  tx_clear,
  // clk side, held while acknowledge is high
  input  logic             acknowledge,
  input  logic             rx_valid,
  input  logic             rx_loaded,
  input  logic [3:0]       rx_enable,
  input  logic [3:0][8:0]  rx_n_prb,
  input  logic [3:0][3:0]  rx_round_shift,
  input  logic [3:0][2:0]  rx_flags,
  input  logic [3:0][15:0] rx_drop_count,
  input  logic [3:0][15:0] rx_symbol_count,
  input  logic [3:0][1:0]  rx_table_open
);

  localparam logic [31:0] ID_VALUE = 32'h52474D01;

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_active;

  rgm_sync #(
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  rgm_sync #(
    .STAGES(2)
  ) u_core_active_sync (
    .clk(pclk),
    .d  (core_reset_n),
    .q  (core_active)
  );

  // ADDRESS DECODE
  logic       select_id;
  logic       select_enable;
  logic       select_sync;
  logic       select_block;
  logic [1:0] carrier;
  logic       select_n_prb;
  logic       select_round_shift;
  logic       select_status;
  logic       select_drop_count;
  logic       select_symbol_count;
  logic       select_table_open;
  logic       hit;
  logic       n_prb_illegal;
  logic       error;

  assign select_id = apb_paddr == 12'h000;
  assign select_enable = apb_paddr == 12'h004;
  assign select_sync = apb_paddr == 12'h008;
  assign select_block = apb_paddr[11:8] == 4'h1;
  assign carrier = apb_paddr[7:6];
  assign select_n_prb = select_block && apb_paddr[5:0] == 6'h00;
  assign select_round_shift = select_block && apb_paddr[5:0] == 6'h04;
  assign select_status = select_block && apb_paddr[5:0] == 6'h08;
  assign select_drop_count = select_block && apb_paddr[5:0] == 6'h0C;
  assign select_symbol_count = select_block && apb_paddr[5:0] == 6'h10;
  assign select_table_open = select_block && apb_paddr[5:0] == 6'h14;

  assign hit = select_id | select_enable | select_sync | select_n_prb | select_round_shift | select_status | select_drop_count | select_symbol_count | select_table_open;
  assign n_prb_illegal = apb_pwdata[8:0] == 9'd0 || apb_pwdata[8:0] > 9'd273;
  assign error = ~hit | (apb_pwrite & select_n_prb & n_prb_illegal);

  // ACCESS
  logic ready;
  logic write;
  logic write_core;

  assign write = apb_psel & apb_penable & apb_pwrite & ready & ~error;
  assign write_core = write & (select_enable | select_n_prb | select_round_shift | select_status);

  // EXCHANGE
  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    WAIT
  } phase_t;

  phase_t phase;
  logic   start;
  logic   finish;
  logic   fetching;

  // No exchange starts while the core is in reset, so the first one after it
  // carries every write made meanwhile.
  assign start = phase == IDLE && !acknowledge_sync && core_active;
  assign finish = phase == WAIT && acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      phase <= IDLE;
      request <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          phase <= WAIT;
          request <= 1'b1;
        end
        default: begin
          if (finish) begin
            phase <= IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  // FETCH AFTER RESET
  // A fetch that finds the core in reset keeps the reset values, which the
  // core then receives when it leaves reset.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      fetching <= 1'b1;
      ready <= 1'b0;
    end else begin
      ready <= ~fetching;
      if (finish && !tx_load) begin
        fetching <= 1'b0;
      end else if (!core_active) begin
        fetching <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic [3:0]      enable;
  logic [3:0][8:0] n_prb;
  logic [3:0][3:0] round_shift;
  logic            fetched;

  assign fetched = finish & fetching & ~tx_load & rx_valid;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      enable <= 4'd0;
      n_prb <= {4{9'd273}};
      round_shift <= {4{4'd9}};
    end else if (fetched) begin
      enable <= rx_enable;
      n_prb <= rx_n_prb;
      round_shift <= rx_round_shift;
    end else if (write) begin
      if (select_enable) begin
        enable <= apb_pwdata[3:0];
      end
      for (int c = 0; c < 4; c++) begin
        if (select_n_prb && carrier == 2'(c)) begin
          n_prb[c] <= apb_pwdata[8:0];
        end
        if (select_round_shift && carrier == 2'(c)) begin
          round_shift[c] <= apb_pwdata[3:0];
        end
      end
    end
  end

  // PENDING WRITES AND CLEARS
  // A write in the cycle an exchange starts misses that exchange and stays
  // pending. Writes of an exchange that the core did not load pend again.
  logic            pending_new;
  logic            pending_sent;
  logic [3:0][2:0] pending_clear;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pending_new <= 1'b0;
      pending_sent <= 1'b0;
    end else begin
      pending_new <= write_core | (pending_new & ~start) | (finish & pending_sent & ~rx_loaded);
      if (start) begin
        pending_sent <= pending_new;
      end else if (finish) begin
        pending_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pending_clear <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (write && select_status && carrier == 2'(c)) begin
          pending_clear[c] <= apb_pwdata[2:0] | (start ? 3'd0 : pending_clear[c]);
        end else if (start) begin
          pending_clear[c] <= 3'd0;
        end
      end
    end
  end

  // HELD REQUEST DATA
  always_ff @(posedge pclk) begin
    if (start) begin
      tx_load <= ~fetching;
      tx_enable <= enable;
      tx_n_prb <= n_prb;
      tx_round_shift <= round_shift;
      tx_clear <= pending_clear;
    end
  end

  // STATUS
  logic [3:0][2:0]  flags;
  logic [3:0][15:0] drop_count;
  logic [3:0][15:0] symbol_count;
  logic [3:0][1:0]  table_open;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      flags <= '0;
      drop_count <= '0;
      symbol_count <= '0;
      table_open <= {4{2'b11}};
    end else if (finish) begin
      flags <= rx_flags;
      drop_count <= rx_drop_count;
      symbol_count <= rx_symbol_count;
      table_open <= rx_table_open;
    end
  end

  // READ DATA AND RESPONSE
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (select_id) begin
      read_data = ID_VALUE;
    end
    if (select_enable) begin
      read_data[3:0] = enable;
    end
    if (select_sync) begin
      read_data[0] = pending_new | pending_sent;
    end
    if (select_n_prb) begin
      read_data[8:0] = n_prb[carrier];
    end
    if (select_round_shift) begin
      read_data[3:0] = round_shift[carrier];
    end
    if (select_status) begin
      read_data[2:0] = flags[carrier];
    end
    if (select_drop_count) begin
      read_data[15:0] = drop_count[carrier];
    end
    if (select_symbol_count) begin
      read_data[15:0] = symbol_count[carrier];
    end
    if (select_table_open) begin
      read_data[1:0] = table_open[carrier];
    end
  end

  // Read data and the error response are registered in the setup phase and
  // refreshed while a transfer waits, so the fetched values are read.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata <= error ? 32'd0 : read_data;
      apb_pslverr <= error;
    end
  end

  // The ready flop falls at the first pclk edge after the reset is asserted.
  assign apb_pready = ready;

endmodule
