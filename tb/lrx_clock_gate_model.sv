// Clock gate for the equivalence proofs: the kit cell's latch and AND, in a form that Yosys reads
module lrx_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latch;

  always_latch begin
    if (!clk_in) begin
      enable_latch = enable | test_enable;
    end
  end

  assign clk_out = clk_in & enable_latch;

endmodule
