// Spine register stage with a two-entry skid buffer and a registered ready.
module rgm_station #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,     // low holds in_ready low from the next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             skid_next;

  assign in_fire = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign skid_next = main_free ? 1'b0 : (skid_valid | in_fire);

  // MAIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      out_data <= skid_data;
    end else if (main_free && in_fire) begin
      out_data <= in_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && in_fire) begin
      skid_data <= in_data;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept & ~skid_next;
    end
  end

endmodule
