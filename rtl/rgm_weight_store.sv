// Two weight tables, one per slot parity, with the in-use state that guards them.
module rgm_weight_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wt_valid_q,
  input  logic [63:0] wt_data_q,
  input  logic [7:0]  wt_address_q,
  input  logic        wt_parity_q,
  input  logic        wt_high_q,

  input  logic        read_valid,
  input  logic [7:0]  read_address,
  input  logic        read_parity,

  input  logic        use_start,
  input  logic        use_start_parity,
  input  logic        use_end,
  input  logic        use_end_parity,
  input  logic        enabled,

  output logic [1:0][99:0] entry,
  output logic [1:0]  in_use,
  output logic        dropped
);

  // ENTRY ASSEMBLY
  logic [63:0]  low_half;
  logic         write_request;
  logic [7:0]   write_address;
  logic         write_parity;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (wt_valid_q && !wt_high_q) begin
      low_half <= wt_data_q;
    end
    write_address <= wt_address_q;
    write_parity <= wt_parity_q;
    write_data <= {wt_data_q, low_half};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= wt_valid_q && wt_high_q;
    end
  end

  // TABLE USE
  // A start in the same cycle as an end of the same table keeps it in use.
  always_ff @(posedge clk) begin
    if (!rst_n || !enabled) begin
      in_use <= 2'b00;
      dropped <= 1'b0;
    end else begin
      dropped <= write_request && in_use[write_parity];
      if (use_end) begin
        in_use[use_end_parity] <= 1'b0;
      end
      if (use_start) begin
        in_use[use_start_parity] <= 1'b1;
        in_use[~use_start_parity] <= 1'b0;
      end
    end
  end

  // TABLES
  // The lanes read only a table in use, and writes to it are dropped, so a
  // table never sees a read and a write in one cycle.
  logic [127:0] table_data [2];
  logic [1:0]   table_write;
  logic [1:0]   table_read;

  assign table_write[0] = write_request && !write_parity && !in_use[0];
  assign table_write[1] = write_request && write_parity && !in_use[1];
  assign table_read[0] = read_valid && !read_parity;
  assign table_read[1] = read_valid && read_parity;

  rgm_weight_ram u_table0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_write[0] || table_read[0]),
    .write      (table_write[0]),
    .address    (table_write[0] ? write_address : read_address),
    .write_data (write_data),
    .read_data  (table_data[0])
  );

  rgm_weight_ram u_table1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_write[1] || table_read[1]),
    .write      (table_write[1]),
    .address    (table_write[1] ? write_address : read_address),
    .write_data (write_data),
    .read_data  (table_data[1])
  );

  // READ REGISTER
  // Loaded in every cycle, because each lane takes the entry in the cycle
  // after its read and never later, so the register has no hold path. The
  // table select has one copy per quarter of each entry copy.
  logic [1:0][3:0] read_table;

  always_ff @(posedge clk) begin
    read_table <= {8{read_parity}};
    for (int copy = 0; copy < 2; copy++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        entry[copy][25*quarter+:25] <= table_data[read_table[copy][quarter]][25*quarter+:25];
      end
    end
  end

endmodule
