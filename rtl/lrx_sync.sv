// Two-flop synchronizer for a level or a Gray-coded bus
module lrx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_reg;
  logic [WIDTH-1:0] sync_stage2_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1_reg <= '0;
      sync_stage2_reg <= '0;
    end else begin
      sync_stage1_reg <= d;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  assign q = sync_stage2_reg;

endmodule
