// Report FIFO: 256 reports of 64 bits in two two-port SRAMs, one per half.
// Each accepted report is registered and written on port A the next cycle.
// Port B reads into a register at the SRAM pins, which feeds the output
// register on rpt_valid and rpt_data. At most two reports are between the
// read port and the stream at any time, because the SRAM holds its read data
// until the next read and the pin register simply samples it again.
module lrx_report_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  output logic [8:0]  level
);

  // write side
  logic        accept;
  logic        write_q;
  logic [63:0] write_data_q;
  logic [8:0]  write_ptr;
  logic        pop;
  logic        level_inc;
  logic        level_dec;
  logic [8:0]  level_up;
  logic [8:0]  level_down;
  logic [8:0]  level_next;

  assign accept    = wr_valid && wr_ready;
  assign pop       = rpt_valid && rpt_ready;
  assign level_inc = accept && !pop;
  assign level_dec = pop && !accept;

  // level_up and level_down are registers that always hold level + 1 and
  // level - 1. rpt_ready arrives late from the port, and with the neighbours
  // formed by adders from level, synthesis folded pop into the adders' carry
  // chain. With registered neighbours it only drives the final selects.
  always_comb begin
    level_next = level;
    if (level_inc) begin
      level_next = level_up;
    end
    if (level_dec) begin
      level_next = level_down;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_q    <= 1'b0;
      write_ptr  <= '0;
      level      <= '0;
      level_up   <= 9'd1;
      level_down <= 9'h1ff;
      wr_ready   <= 1'b0;
    end else begin
      write_q  <= accept;
      level    <= level_next;
      wr_ready <= !level_next[8];
      if (level_inc) begin
        level_up   <= level_up + 9'd1;
        level_down <= level;
      end
      if (level_dec) begin
        level_up   <= level;
        level_down <= level_down - 9'd1;
      end
      if (write_q) begin
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      write_data_q <= wr_data;
    end
  end

  // read side
  logic [8:0]  read_ptr;
  logic        read_q;
  logic [7:0]  read_addr_q;
  logic        read_done_q;
  logic        pin_valid;
  logic [1:0]  held;
  logic        issue;
  logic        move;
  logic [63:0] read_data;
  logic [63:0] pin_data_q;

  // held counts the reports read from the SRAMs and not yet popped. It is
  // not bypassed by the pop, to keep rpt_ready off the read address path.
  assign issue = (read_ptr != write_ptr) && (held != 2'd2);
  assign move  = pin_valid && (!rpt_valid || pop);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ptr    <= '0;
      read_q      <= 1'b0;
      read_done_q <= 1'b0;
      pin_valid   <= 1'b0;
      held        <= '0;
      rpt_valid   <= 1'b0;
    end else begin
      read_q      <= issue;
      read_done_q <= read_q;
      held        <= held + {1'b0, issue} - {1'b0, pop};
      if (issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      if (read_done_q) begin
        pin_valid <= 1'b1;
      end else if (move) begin
        pin_valid <= 1'b0;
      end
      if (move) begin
        rpt_valid <= 1'b1;
      end else if (pop) begin
        rpt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      read_addr_q <= read_ptr[7:0];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_sram
    lrx_sram_2p_256x32 u_sram (
      .write_clk    (core_clk),
      .write_enable (write_q),
      .write_addr   (write_ptr[7:0]),
      .write_data   (write_data_q[32*half +: 32]),
      .read_clk     (core_clk),
      .read_enable  (read_q),
      .read_addr    (read_addr_q),
      .read_data    (read_data[32*half +: 32])
    );
  end

  // read data register at the SRAM pins
  always_ff @(posedge core_clk) begin
    pin_data_q <= read_data;
  end

  always_ff @(posedge core_clk) begin
    if (move) begin
      rpt_data <= pin_data_q;
    end
  end

endmodule
