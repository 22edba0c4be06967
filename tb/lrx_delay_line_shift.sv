// Shift-register delay line of release 1.4's threshold, with the ports of lrx_delay_line, for the proofs
module lrx_delay_line_shift #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 32
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] oldest
);

  logic             line_clk;
  logic [WIDTH-1:0] line [DEPTH];

  lrx_clock_gate u_line_gate (
    .clk_in      (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .clk_out     (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= write_data;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign oldest = line[DEPTH-1];

endmodule
