// Elastic buffer from the PHY clock into the core clock, 32 words of 40 data bits and a marker.
// Registered PHY words are written through a clock gate per entry, and the pointers and the
// slip count cross as Gray codes. Each side is cleared by a synchronized copy of the other
// side's reset, and every incoming Gray bus passes a third register so that this clear always
// arrives no later than the jump of a pointer that was reset.
module lrx_elastic (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [39:0] rx_data,
  input  logic        rx_marker,
  input  logic        rx_valid,
  input  logic        scan_en,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        head_valid,
  output logic [39:0] head_data,
  output logic        head_marker,
  input  logic        pop,
  output logic        flush,
  output logic        stat_slip
);

  localparam int DEPTH = 32;

  logic [5:0]  read_gray;

  // write side

  logic        core_running;
  logic        write_clear;
  logic        input_valid;
  logic [39:0] input_data;
  logic        input_marker;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  write_gray;
  logic [5:0]  read_gray_sync;
  logic [5:0]  read_gray_rx;
  logic        full;
  logic        write_enable;
  logic        slip;
  logic [3:0]  slip_count;
  logic [3:0]  slip_count_next;
  logic [3:0]  slip_gray;

  lrx_sync #(.WIDTH(1)) u_core_reset_copy (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign write_clear = !core_running;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    input_data <= rx_data;
    input_marker <= rx_marker;
  end

  lrx_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      read_gray_rx <= '0;
    end else if (write_clear) begin
      read_gray_rx <= '0;
    end else begin
      read_gray_rx <= read_gray_sync;
    end
  end

  assign full = write_gray == {~read_gray_rx[5:4], read_gray_rx[3:0]};
  assign write_enable = input_valid && !full && !write_clear;
  assign slip = input_valid && full && !write_clear;
  assign write_pointer_next = write_pointer + 6'd1;
  assign slip_count_next = slip_count + 4'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      slip_count <= '0;
      slip_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      slip_count <= '0;
      slip_gray <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (slip) begin
        slip_count <= slip_count_next;
        slip_gray <= slip_count_next ^ (slip_count_next >> 1);
      end
    end
  end

  // storage, one gated row per entry

  logic [40:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [40:0] entry_word;

    lrx_clock_gate u_gate (
      .clk_in      (rx_clk),
      .enable      (write_enable && write_pointer[4:0] == 5'(entry)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {input_marker, input_data};
    end

    assign entries[entry] = entry_word;
  end

  // read side

  logic        rx_running;
  logic [5:0]  write_gray_sync;
  logic [5:0]  write_gray_core;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic        empty;
  logic        load;
  logic [3:0]  slip_gray_sync;
  logic [3:0]  slip_gray_core;
  logic [3:0]  slip_seen;
  logic [3:0]  slip_seen_gray;
  logic        head_clk;

  lrx_sync #(.WIDTH(1)) u_rx_reset_copy (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rx_rst_n),
    .q     (rx_running)
  );

  assign flush = !rx_running;

  lrx_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  lrx_sync #(.WIDTH(4)) u_slip_count_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (slip_gray),
    .q     (slip_gray_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_core <= '0;
      slip_gray_core <= '0;
    end else if (flush) begin
      write_gray_core <= '0;
      slip_gray_core <= '0;
    end else begin
      write_gray_core <= write_gray_sync;
      slip_gray_core <= slip_gray_sync;
    end
  end

  assign empty = read_gray == write_gray_core;
  assign load = (!head_valid || pop) && !empty && !flush;
  assign read_pointer_next = read_pointer + 6'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (flush) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  lrx_clock_gate u_head_gate (
    .clk_in      (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_marker, head_data} <= entries[read_pointer[4:0]];
  end

  // slips, one pulse per counted word

  assign slip_seen_gray = slip_seen ^ (slip_seen >> 1);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slip_seen <= '0;
      stat_slip <= 1'b0;
    end else if (flush) begin
      slip_seen <= '0;
      stat_slip <= 1'b0;
    end else begin
      stat_slip <= slip_seen_gray != slip_gray_core;
      if (slip_seen_gray != slip_gray_core) begin
        slip_seen <= slip_seen + 4'd1;
      end
    end
  end

endmodule
