// Reset synchronizer, asserted asynchronously and released on clk.
module rgm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // In test mode the pin drives the reset directly, so the tester controls it.
  assign rst_sync_n = scan_mode ? rst_n : stage_q[STAGES-1];

endmodule
