// Delay line of DEPTH words that stay in place and are written at a pointer
module lrx_delay_line #(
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

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] pointer;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pointer <= '0;
    end else if (write) begin
      pointer <= (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
    end
  end

  // entries, one gated row each and not reset
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    lrx_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (write && pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_data;
    end

    assign entries[entry] = entry_word;
  end

  // The oldest entry is read a write ahead, into a register, because the running sums that take it
  // off close a one-cycle loop through their adders. The entry after the pointer is the next to be
  // overwritten and is not written in this cycle.
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic                     oldest_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_pointer <= POINTER_WIDTH'(1 % DEPTH);
    end else if (write) begin
      next_pointer <= (next_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : next_pointer + 1'b1;
    end
  end

  lrx_clock_gate u_oldest_gate (
    .clk_in      (core_clk),
    .enable      (write),
    .test_enable (scan_en),
    .clk_out     (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    oldest <= entries[next_pointer];
  end

endmodule
