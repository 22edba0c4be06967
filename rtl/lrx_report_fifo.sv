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
  logic        pop_q;
  logic [8:0]  count;
  logic [8:0]  count_next;
  logic        full_kept;
  logic        full_popped;

  assign accept = wr_valid && wr_ready;
  assign pop    = rpt_valid && rpt_ready;

  // The count takes each pop a cycle late: count is the level plus the last
  // cycle's pop, which pop_q holds. rpt_ready arrives late from the port, and
  // wherever pop selected an adder's result, synthesis could fold it into the
  // adder's carry chain. Here it reaches no adder: it only drives pop_q, the
  // select of wr_ready and the output stage. The level after this cycle is
  // count_next less the pop, and bit 8 of it, which wr_ready follows, is
  // formed from registers for both cases.
  assign count_next  = count + 9'(accept) - 9'(pop_q);
  assign level       = count - 9'(pop_q);
  assign full_kept   = count_next[8];
  assign full_popped = count_next[8] ^ (count_next[7:0] == 8'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_q   <= 1'b0;
      write_ptr <= '0;
      count     <= '0;
      pop_q     <= 1'b0;
      wr_ready  <= 1'b0;
    end else begin
      write_q  <= accept;
      count    <= count_next;
      pop_q    <= pop;
      wr_ready <= !(pop ? full_popped : full_kept);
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
