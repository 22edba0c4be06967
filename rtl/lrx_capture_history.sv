// Capture history of the last 7 words, read at a chosen age. Each word is written into one entry at
// the write pointer, through that entry's own clock gate, and the pointer then moves on, so an entry
// is clocked once in 7 words instead of on every word. The read select is decoded one cycle ahead
// from the pointer after that cycle's write, and the read is an AND-OR of the entries.
module lrx_capture_history (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [39:0] word_data,

  input  logic [2:0]  read_age,
  output logic [39:0] read_data
);

  localparam int DEPTH = 7;

  // write pointer

  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;

  always_comb begin
    write_pointer_next = write_pointer;
    if (word_valid) begin
      write_pointer_next = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // entries, one gated row each

  logic [39:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [39:0] entry_word;

    lrx_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (word_valid && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= word_data;
    end

    assign entries[entry] = entry_word;
  end

  // read select

  // The entry of age a is a places behind the pointer, modulo 7. A borrow out of the 3-bit
  // difference takes one more off, since 8 has to become 7. Age 0 selects nothing.
  logic [2:0]       read_entry;
  logic [DEPTH-1:0] read_select;

  assign read_entry = (write_pointer_next >= read_age) ? write_pointer_next - read_age
                                                       : write_pointer_next - read_age - 3'd1;

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_select[entry] <= read_age != 3'd0 && read_entry == 3'(entry);
    end
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (entries[entry] & {40{read_select[entry]}});
    end
  end

endmodule
