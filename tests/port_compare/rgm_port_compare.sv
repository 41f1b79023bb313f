// Two copies of the top on the same inputs, one with an enable pin forced, compared at every port.
module rgm_port_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         lm0_valid,
  output logic         lm0_ready,
  input  logic [63:0]  lm0_data,
  input  logic         lm0_symbol_start,
  input  logic [3:0]   lm0_symbol_number,
  input  logic         lm0_slot_parity,
  input  logic         lm0_slot_end,
  input  logic         lm1_valid,
  output logic         lm1_ready,
  input  logic [63:0]  lm1_data,
  input  logic         lm1_symbol_start,
  input  logic [3:0]   lm1_symbol_number,
  input  logic         lm1_slot_parity,
  input  logic         lm1_slot_end,
  input  logic         lm2_valid,
  output logic         lm2_ready,
  input  logic [63:0]  lm2_data,
  input  logic         lm2_symbol_start,
  input  logic [3:0]   lm2_symbol_number,
  input  logic         lm2_slot_parity,
  input  logic         lm2_slot_end,
  input  logic         lm3_valid,
  output logic         lm3_ready,
  input  logic [63:0]  lm3_data,
  input  logic         lm3_symbol_start,
  input  logic [3:0]   lm3_symbol_number,
  input  logic         lm3_slot_parity,
  input  logic         lm3_slot_end,
  input  logic         wt_valid,
  output logic         wt_ready,
  input  logic [63:0]  wt_data,
  input  logic         wt_header,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         bp_strobe,
  input  logic [3:0]   bp_strobe_symbol,
  output logic [3:0]   bp_valid,
  output logic [255:0] bp_data,
  output logic [19:0]  bp_port,
  output logic [23:0]  bp_bundle,
  output logic [3:0]   bp_symbol_start,
  output logic [15:0]  bp_symbol_number,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // OUTPUTS OF BOTH COPIES
  localparam int WIDTH = 4 + 1 + 32 + 1 + 1 + 4 + 256 + 20 + 24 + 4 + 16 + 36;

  logic [WIDTH-1:0] reference_ports;
  logic [WIDTH-1:0] mutated_ports;

  logic [3:0]   m_lm_ready;
  logic         m_wt_ready;
  logic [31:0]  m_apb_prdata;
  logic         m_apb_pready;
  logic         m_apb_pslverr;
  logic [3:0]   m_bp_valid;
  logic [255:0] m_bp_data;
  logic [19:0]  m_bp_port;
  logic [23:0]  m_bp_bundle;
  logic [3:0]   m_bp_symbol_start;
  logic [15:0]  m_bp_symbol_number;
  logic [35:0]  m_scan_out;

  assign reference_ports = {lm3_ready, lm2_ready, lm1_ready, lm0_ready, wt_ready, apb_prdata, apb_pready,
                            apb_pslverr, bp_valid, bp_data, bp_port, bp_bundle, bp_symbol_start,
                            bp_symbol_number, scan_out};
  assign mutated_ports = {m_lm_ready, m_wt_ready, m_apb_prdata, m_apb_pready, m_apb_pslverr, m_bp_valid,
                          m_bp_data, m_bp_port, m_bp_bundle, m_bp_symbol_start, m_bp_symbol_number,
                          m_scan_out};

  // REFERENCE
  llobregat_rgm reference (.*);

  // MUTATED COPY
  llobregat_rgm mutated (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .lm0_valid         (lm0_valid),
    .lm0_ready         (m_lm_ready[0]),
    .lm0_data          (lm0_data),
    .lm0_symbol_start  (lm0_symbol_start),
    .lm0_symbol_number (lm0_symbol_number),
    .lm0_slot_parity   (lm0_slot_parity),
    .lm0_slot_end      (lm0_slot_end),
    .lm1_valid         (lm1_valid),
    .lm1_ready         (m_lm_ready[1]),
    .lm1_data          (lm1_data),
    .lm1_symbol_start  (lm1_symbol_start),
    .lm1_symbol_number (lm1_symbol_number),
    .lm1_slot_parity   (lm1_slot_parity),
    .lm1_slot_end      (lm1_slot_end),
    .lm2_valid         (lm2_valid),
    .lm2_ready         (m_lm_ready[2]),
    .lm2_data          (lm2_data),
    .lm2_symbol_start  (lm2_symbol_start),
    .lm2_symbol_number (lm2_symbol_number),
    .lm2_slot_parity   (lm2_slot_parity),
    .lm2_slot_end      (lm2_slot_end),
    .lm3_valid         (lm3_valid),
    .lm3_ready         (m_lm_ready[3]),
    .lm3_data          (lm3_data),
    .lm3_symbol_start  (lm3_symbol_start),
    .lm3_symbol_number (lm3_symbol_number),
    .lm3_slot_parity   (lm3_slot_parity),
    .lm3_slot_end      (lm3_slot_end),
    .wt_valid          (wt_valid),
    .wt_ready          (m_wt_ready),
    .wt_data           (wt_data),
    .wt_header         (wt_header),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (m_apb_prdata),
    .apb_pready        (m_apb_pready),
    .apb_pslverr       (m_apb_pslverr),
    .bp_strobe         (bp_strobe),
    .bp_strobe_symbol  (bp_strobe_symbol),
    .bp_valid          (m_bp_valid),
    .bp_data           (m_bp_data),
    .bp_port           (m_bp_port),
    .bp_bundle         (m_bp_bundle),
    .bp_symbol_start   (m_bp_symbol_start),
    .bp_symbol_number  (m_bp_symbol_number),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (m_scan_out)
  );

  // FORCED ENABLE
  // Each pin can be held high, as mutants 18 and 19 of the top's draw do, or low, which stops
  // the table or the lane and must show at the ports.
  string fault = "";

  initial begin
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "table_high": force mutated.u_carrier2.u_weight_store.u_table1.enable = 1'b1;
      "table_low": force mutated.u_carrier2.u_weight_store.u_table1.enable = 1'b0;
      "gate_high": force mutated.u_carrier0.g_lane[0].u_lane.u_clock_gate.enable = 1'b1;
      "gate_low": force mutated.u_carrier0.g_lane[0].u_lane.u_clock_gate.enable = 1'b0;
      default: begin
        $display("port_compare: FAIL, unknown fault '%s'", fault);
        $finish;
      end
    endcase
  end

  // COMPARISON
  // Both edges of both clocks, read before the edge's own updates. The status of every carrier,
  // which the APB registers show after the crossing, is compared with the ports.
  localparam int STATUS_WIDTH = 4 * (3 + 16 + 16 + 2);

  logic [STATUS_WIDTH-1:0] reference_status;
  logic [STATUS_WIDTH-1:0] mutated_status;
  longint edges = 0;
  longint mismatches = 0;

  assign reference_status = {reference.carrier_flags, reference.carrier_drop_count,
                             reference.carrier_symbol_count, reference.carrier_table_open};
  assign mutated_status = {mutated.carrier_flags, mutated.carrier_drop_count,
                           mutated.carrier_symbol_count, mutated.carrier_table_open};

  always @(posedge clk or negedge clk or posedge pclk or negedge pclk) begin
    edges <= edges + 1;
    if (reference_ports !== mutated_ports || reference_status !== mutated_status) begin
      mismatches <= mismatches + 1;
      if (mismatches < 5)
        $display("port_compare: ports differ at %0t: ports %h status %h", $realtime,
                 reference_ports ^ mutated_ports, reference_status ^ mutated_status);
    end
  end

  // ACTIVITY BEHIND THE PORTS
  // Cycles in which the forced pin is high in each copy, and in which the registers that it
  // feeds differ: the entry register for the table, and for the gate the lane's command fields,
  // select, operand, term and sums.
  longint reference_high = 0;
  longint mutated_high = 0;
  longint register_differs = 0;
  logic   reference_pin;
  logic   mutated_pin;
  logic   registers_equal;

  function automatic logic [170:0] lane_registers(bit mutated_copy);
    if (mutated_copy)
      return {mutated.u_carrier0.g_lane[0].u_lane.next_command_slot, mutated.u_carrier0.g_lane[0].u_lane.next_command_step,
              mutated.u_carrier0.g_lane[0].u_lane.select, mutated.u_carrier0.g_lane[0].u_lane.x_i[0],
              mutated.u_carrier0.g_lane[0].u_lane.term_i, mutated.u_carrier0.g_lane[0].u_lane.result_sums};
    return {reference.u_carrier0.g_lane[0].u_lane.next_command_slot, reference.u_carrier0.g_lane[0].u_lane.next_command_step,
            reference.u_carrier0.g_lane[0].u_lane.select, reference.u_carrier0.g_lane[0].u_lane.x_i[0],
            reference.u_carrier0.g_lane[0].u_lane.term_i, reference.u_carrier0.g_lane[0].u_lane.result_sums};
  endfunction

  always_comb begin
    if (fault == "table_high" || fault == "table_low") begin
      reference_pin = reference.u_carrier2.u_weight_store.u_table1.enable;
      mutated_pin = mutated.u_carrier2.u_weight_store.u_table1.enable;
      registers_equal = reference.u_carrier2.u_weight_store.entry === mutated.u_carrier2.u_weight_store.entry;
    end else begin
      reference_pin = reference.u_carrier0.g_lane[0].u_lane.u_clock_gate.enable;
      mutated_pin = mutated.u_carrier0.g_lane[0].u_lane.u_clock_gate.enable;
      registers_equal = lane_registers(0) === lane_registers(1);
    end
  end

  always @(posedge clk) begin
    reference_high <= reference_high + longint'(reference_pin === 1'b1);
    mutated_high <= mutated_high + longint'(mutated_pin === 1'b1);
    register_differs <= register_differs + longint'(!registers_equal);
  end

  // LOADS WITHOUT A READ
  // A lane of partition 2 that loads the entry register two cycles after no table read, which
  // only a disabling strobe in the middle of the lane schedule can cause.
  logic [1:0] read_delay;
  logic [7:0] unread_load;
  longint     unread_loads = 0;

  always @(posedge clk) begin
    read_delay <= {read_delay[0], reference.u_carrier2.table_read_valid === 1'b1};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign unread_load[lane] = reference.u_carrier2.g_lane[lane].u_lane.load_entry[0] === 1'b1 && !read_delay[1];
  end

  always @(posedge clk) begin
    unread_loads <= unread_loads + longint'($countones(unread_load));
  end

  final begin
    $display("port_compare: pin high in %0d cycles of the reference and %0d of the mutated copy, registers behind it differ in %0d, %0d lane loads of partition 2 without a read",
             reference_high, mutated_high, register_differs, unread_loads);
    if (mismatches == 0)
      $display("port_compare: PASS, fault %s, %0d clock edges with equal ports and status", fault, edges);
    else
      $display("port_compare: FAIL, fault %s, ports differ at %0d of %0d clock edges", fault, mismatches, edges);
  end

endmodule
