// Sixteen grid banks with their write and read registers.
module rgm_grid_banks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write_valid,
  input  logic [3:0]    write_bank,
  input  logic [6:0]    write_address,
  input  logic [63:0]   write_data,

  input  logic          read_valid,
  input  logic [6:0]    read_address,

  output logic [1023:0] bank_data
);

  // WRITE REGISTER
  // Address and data have one copy for each column pair of banks, as the
  // read address has.
  logic [15:0] bank_write;
  logic [6:0]  bank_address [2];
  logic [63:0] bank_write_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 16'd0;
    end else begin
      bank_write <= write_valid ? (16'd1 << write_bank) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 2; column++) begin
      bank_address[column] <= write_address;
      bank_write_data[column] <= write_data;
    end
  end

  // READ REGISTER
  // One copy for each column pair of banks.
  logic [1:0] bank_read;
  logic [6:0] bank_read_address [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 2'b00;
    end else begin
      bank_read <= {2{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address[0] <= read_address;
    bank_read_address[1] <= read_address;
  end

  // BANKS
  logic [1023:0] read_data;

  rgm_bank_ram u_bank [15:0] (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write),
    .write_address ({{8{bank_address[1]}}, {8{bank_address[0]}}}),
    .write_data    ({{8{bank_write_data[1]}}, {8{bank_write_data[0]}}}),
    .read_enable   ({{8{bank_read[1]}}, {8{bank_read[0]}}}),
    .read_address  ({{8{bank_read_address[1]}}, {8{bank_read_address[0]}}}),
    .read_data     (read_data)
  );

  // READ DATA REGISTERS
  // Beside the macros. A macro's output changes only at a read, so each bank's
  // register is clocked only in the cycle after its read.
  logic [1:0] data_load;   // one copy for each column pair, as bank_read

  always_ff @(posedge clk) begin
    data_load <= bank_read;
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic data_clk;

    rgm_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_load[bank/8]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_data[64*bank+:64] <= read_data[64*bank+:64];
    end
  end

endmodule
