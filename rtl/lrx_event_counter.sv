// Saturating 16-bit event counter, cleared when read
module lrx_event_counter #(
  parameter int EVENT_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [EVENT_BITS-1:0] events,
  input  logic                  clear,
  input  logic                  scan_en,
  output logic [15:0]           count
);

  logic [16:0] sum;
  logic        count_clk;

  assign sum = {1'b0, count} + 17'(events);

  // The count holds without an event or a clear, so only those open the gate. The gate also opens
  // while the reset is asserted: a reset held from time zero makes no edge in a two-state simulation,
  // which then takes the reset value only on a clock edge.
  lrx_clock_gate u_count_gate (
    .clk_in      (clk),
    .enable      (clear | (|events) | !rst_n),
    .test_enable (scan_en),
    .clk_out     (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 16'(events);
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
