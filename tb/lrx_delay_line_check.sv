// Pointer delay line against the release's shift line, for tb/lrx_delay_line.tcl
module lrx_delay_line_check #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 32
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data
);

  logic [WIDTH-1:0] pointer_oldest;
  logic [WIDTH-1:0] shift_oldest;

  lrx_delay_line #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_pointer_line (
    .core_clk,
    .core_rst_n,
    .scan_en    (1'b0),
    .write,
    .write_data,
    .oldest     (pointer_oldest)
  );

  lrx_delay_line_shift #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_shift_line (
    .core_clk,
    .core_rst_n,
    .scan_en    (1'b0),
    .write,
    .write_data,
    .oldest     (shift_oldest)
  );

  // Writes since the last reset, up to DEPTH. Nothing is compared before the first reset.
  logic                       reset_seen = 1'b0;
  logic [$clog2(DEPTH+1)-1:0] writes;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writes <= '0;
    end else if (write && writes != DEPTH) begin
      writes <= writes + 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && writes == DEPTH) begin
      assert (pointer_oldest == shift_oldest);
    end
  end

  // Induction needs the two lines' states related, so that relation is asserted as well. The pointer
  // stays below DEPTH and counts the writes until the line is full, the output register holds the entry
  // at the pointer once a word has been written, and entry i of the shift line, once written, is the
  // entry i + 1 places behind the pointer.
  always_comb begin
    if (reset_seen) begin
      assert (u_pointer_line.pointer < DEPTH);
      assert (u_pointer_line.next_pointer == ((u_pointer_line.pointer == DEPTH - 1) ? 0 : u_pointer_line.pointer + 1));
    end
    if (reset_seen && writes != 0) begin
      assert (u_pointer_line.oldest == u_pointer_line.entries[u_pointer_line.pointer]);
    end
    if (reset_seen && writes != DEPTH) begin
      assert (u_pointer_line.pointer == writes);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [$clog2(DEPTH):0] unwrapped;
    logic [$clog2(DEPTH):0] behind;

    assign unwrapped = u_pointer_line.pointer + ($clog2(DEPTH) + 1)'(DEPTH - 1 - i);
    assign behind = (unwrapped >= DEPTH) ? unwrapped - DEPTH : unwrapped;

    always_comb begin
      if (reset_seen && writes > i) begin
        assert (u_shift_line.line[i] == u_pointer_line.entries[behind]);
      end
    end
  end

endmodule
