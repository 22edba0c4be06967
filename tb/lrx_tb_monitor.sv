// Report stream sink with back-pressure and an in-order check per lane
`timescale 1ns/1fs
module lrx_tb_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready
);

  localparam int Depth = 4096;
  localparam int Lanes = 4;

  // expected entry: [63:0] report, [64] optional, [65] first report of a
  // window, [66] window counts towards the fit rate, [67] end of list,
  // [87:72] window number, [95:88] phase
  logic [95:0] expected [Lanes][0:Depth-1];
  int unsigned head [Lanes];
  int unsigned length [Lanes];

  int unsigned ready_percent = 100;
  int unsigned errors = 0;
  int unsigned received = 0;
  int unsigned skipped = 0;
  longint unsigned cycle = 0;
  longint unsigned fit_first_cycle = 0;
  longint unsigned fit_last_cycle = 0;
  int unsigned fit_windows = 0;
  int unsigned stalls = 0;

  // The reset check starts on the second edge with core_rst_n low, so that
  // flops of a netlist that start at random have been cleared.
  int unsigned reset_cycles = 0;

  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;

  logic [95:0] buffer [0:Depth-1];

  task automatic load(input int lane, input string path);
    for (int i = 0; i < Depth; i++)
      buffer[i] = {24'h0, 8'h08, 64'h0};
    $readmemh(path, buffer);
    for (int i = 0; i < Depth; i++)
      expected[lane][i] = buffer[i];
    head[lane] = 0;
    length[lane] = 0;
    while (length[lane] < Depth && !expected[lane][length[lane]][67])
      length[lane]++;
  endtask

  task automatic set_ready(input int unsigned percent);
    ready_percent = percent;
  endtask

  function automatic bit required_left(input logic [7:0] phase);
    for (int lane = 0; lane < Lanes; lane++)
      for (int i = head[lane]; i < length[lane]; i++)
        if (!expected[lane][i][64] && expected[lane][i][95:88] <= phase)
          return 1;
    return 0;
  endfunction

  function automatic int unsigned left(input int unsigned lane);
    return length[lane] - head[lane];
  endfunction

  // Search each lane from its head, past whole optional windows only, for
  // the report. A match drops the optional windows that were passed over.
  function automatic void accept(input logic [63:0] report);
    int unsigned position;
    logic [15:0] window;
    for (int lane = 0; lane < Lanes; lane++) begin
      position = head[lane];
      while (position < length[lane]) begin
        if (expected[lane][position][63:0] == report) begin
          skipped += position - head[lane];
          if (expected[lane][position][65] && expected[lane][position][66]) begin
            if (fit_windows == 0)
              fit_first_cycle = cycle;
            fit_last_cycle = cycle;
            fit_windows++;
          end
          head[lane] = position + 1;
          received++;
          return;
        end
        if (!expected[lane][position][64])
          break;
        window = expected[lane][position][87:72];
        while (position < length[lane] && expected[lane][position][64]
               && expected[lane][position][87:72] == window)
          position++;
      end
    end
    errors++;
    $display("BENCH FAIL report %h at core cycle %0d matches no expected report", report, cycle);
    for (int lane = 0; lane < Lanes; lane++)
      if (head[lane] < length[lane])
        $display("  lane %0d expects %h", lane, expected[lane][head[lane]][63:0]);
  endfunction

  initial rpt_ready = 1'b0;

  // Valid and data are sampled on the falling edge, where ready is also set
  // for the next rising edge, so a report offered here is taken there.
  always @(negedge core_clk) begin
    rpt_ready = ($urandom_range(99) < ready_percent);
    if (held_valid && (!rpt_valid || rpt_data != held_data) && core_rst_n) begin
      errors++;
      $display("BENCH FAIL report stream: a report was withdrawn or changed before it was accepted (cycle %0d)", cycle);
    end
    if (reset_cycles >= 2 && rpt_valid) begin
      errors++;
      $display("BENCH FAIL report stream: rpt_valid is 1 while core_rst_n is low (cycle %0d)", cycle);
    end
    held_valid <= rpt_valid && !rpt_ready && core_rst_n;
    held_data <= rpt_data;
    if (rpt_valid && rpt_ready && core_rst_n)
      accept(rpt_data);
    if (rpt_valid && !rpt_ready)
      stalls++;
  end

  always @(posedge core_clk) begin
    cycle++;
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
  end

endmodule
