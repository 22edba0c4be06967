// Reset synchronizer or pipeline register: asynchronous assertion, release after STAGES edges
module lrx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] reset_stage_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage_reg <= '0;
    end else begin
      reset_stage_reg <= (reset_stage_reg << 1) | STAGES'(1);
    end
  end

  // In test mode the pin drives the tree, so no scan flop can clear the logic during shift.
  assign rst_n_out = test_mode ? rst_n_in : reset_stage_reg[STAGES-1];

endmodule
