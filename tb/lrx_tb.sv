// huntite-lrx top-level testbench
`timescale 1ns/1fs
module lrx_tb;

  // program opcodes
  localparam logic [7:0] OpEnd        = 8'h00;
  localparam logic [7:0] OpClock      = 8'h01;
  localparam logic [7:0] OpStart      = 8'h02;
  localparam logic [7:0] OpWait       = 8'h03;
  localparam logic [7:0] OpWaitWord   = 8'h04;
  localparam logic [7:0] OpReset      = 8'h05;
  localparam logic [7:0] OpTrigger    = 8'h06;
  localparam logic [7:0] OpWrite      = 8'h07;
  localparam logic [7:0] OpRead       = 8'h08;
  localparam logic [7:0] OpPhy        = 8'h09;
  localparam logic [7:0] OpReady      = 8'h0a;
  localparam logic [7:0] OpDrain      = 8'h0b;
  localparam logic [7:0] OpCheckDone  = 8'h0c;
  localparam logic [7:0] OpFigureApb  = 8'h0d;
  localparam logic [7:0] OpFigureFit  = 8'h0e;
  localparam logic [7:0] OpPoll       = 8'h0f;
  localparam logic [7:0] OpStep       = 8'h10;
  localparam logic [7:0] OpWatchdog   = 8'h11;
  localparam logic [7:0] OpWaitApb    = 8'h12;
  localparam logic [7:0] OpDelay      = 8'h13;
  localparam logic [7:0] OpQuiet      = 8'h14;
  localparam logic [7:0] OpIrq        = 8'h15;

  // access flags
  localparam int FlagError    = 0;
  localparam int FlagAnyError = 1;
  localparam int FlagFork     = 2;
  localparam int FlagNoReply  = 3;
  localparam int FlagNonzero  = 4;
  localparam int FlagRange    = 5;
  localparam int FlagShow     = 6;
  localparam int FlagNoWait   = 7;

  localparam int ProgramDepth = 4096;
  localparam int Clocks = 6;
  localparam int CoreClock = 4;
  localparam int ApbClock = 5;

  // clocks and resets
  logic [Clocks-1:0] clock;
  logic clocks_on = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] rx_rst_n = 4'h0;

  // lane ports
  logic [39:0] rx_data [4];
  logic [3:0]  rx_marker;
  logic [3:0]  rx_valid;

  // APB
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // trigger, reports and test
  logic        shot_trig = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic [24:0] scan_out;

  for (genvar index = 0; index < Clocks; index++) begin : g_clock
    lrx_tb_clock u_clock (
      .enable (clocks_on),
      .clk    (clock[index])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_phy
    lrx_tb_phy u_phy (
      .rx_clk    (clock[lane]),
      .rx_data   (rx_data[lane]),
      .rx_marker (rx_marker[lane]),
      .rx_valid  (rx_valid[lane])
    );
  end

  lrx_tb_apb u_apb (
    .pclk    (clock[ApbClock]),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  lrx_tb_monitor u_monitor (
    .core_clk   (clock[CoreClock]),
    .core_rst_n (core_rst_n),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready)
  );

  lrx_top dut (
    .rx_clk0    (clock[0]),
    .rx_rst_n0  (rx_rst_n[0]),
    .rx_data0   (rx_data[0]),
    .rx_marker0 (rx_marker[0]),
    .rx_valid0  (rx_valid[0]),
    .rx_clk1    (clock[1]),
    .rx_rst_n1  (rx_rst_n[1]),
    .rx_data1   (rx_data[1]),
    .rx_marker1 (rx_marker[1]),
    .rx_valid1  (rx_valid[1]),
    .rx_clk2    (clock[2]),
    .rx_rst_n2  (rx_rst_n[2]),
    .rx_data2   (rx_data[2]),
    .rx_marker2 (rx_marker[2]),
    .rx_valid2  (rx_valid[2]),
    .rx_clk3    (clock[3]),
    .rx_rst_n3  (rx_rst_n[3]),
    .rx_data3   (rx_data[3]),
    .rx_marker3 (rx_marker[3]),
    .rx_valid3  (rx_valid[3]),
    .core_clk   (clock[CoreClock]),
    .core_rst_n (core_rst_n),
    .pclk       (clock[ApbClock]),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .shot_trig  (shot_trig),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (25'h0),
    .scan_out   (scan_out)
  );

  // run state
  logic [95:0] program_words [0:ProgramDepth-1];
  string test_name;
  real core_period_ns;
  int unsigned errors = 0;
  int unsigned step = 0;
  int unsigned forked = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL step %0d: %s", step, message);
  endfunction

  task automatic clock_cycles(input int id, input longint unsigned count);
    repeat (count) @(posedge clock[id]);
  endtask

  // APB access with its expected outcome
  task automatic apb_access(
    input bit          write,
    input logic [7:0]  flags,
    input logic [11:0] address,
    input logic [31:0] data,
    input logic [31:0] expect_data,
    input logic [31:0] mask
  );
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    u_apb.transfer(write, address, data, read_data, slave_error, aborted);
    if (aborted)
      return;
    if (!write && flags[FlagShow])
      $display("register %h reads %0d, pslverr %0d", address, read_data, slave_error);
    if (!flags[FlagAnyError] && slave_error != flags[FlagError])
      fail($sformatf("apb %s %h: pslverr %0d, expected %0d", write ? "write" : "read", address,
                     slave_error, flags[FlagError]));
    if (flags[FlagNoWait] && u_apb.wait_states != 0)
      fail($sformatf("apb %s %h: %0d wait states, expected none", write ? "write" : "read", address,
                     u_apb.wait_states));
    if (!write && !slave_error && flags[FlagNonzero] && (read_data & mask) == 0)
      fail($sformatf("apb read %h: %h, expected a nonzero value under mask %h", address, read_data,
                     mask));
    if (!write && !slave_error && flags[FlagRange] && (read_data < expect_data || read_data > mask))
      fail($sformatf("apb read %h: %0d, expected %0d to %0d", address, read_data, expect_data,
                     mask));
    if (!write && !slave_error && !flags[FlagNonzero] && !flags[FlagRange]
        && ((read_data ^ expect_data) & mask) != 0)
      fail($sformatf("apb read %h: %h, expected %h under mask %h", address, read_data,
                     expect_data, mask));
  endtask

  // Poll a register until the masked value matches, in pclk cycles.
  task automatic apb_poll(
    input logic [11:0] address,
    input logic [31:0] expect_data,
    input logic [31:0] mask,
    input int unsigned limit
  );
    logic [31:0] read_data;
    bit slave_error;
    bit aborted;
    longint unsigned start;
    start = g_clock[ApbClock].u_clock.cycles;
    forever begin
      u_apb.transfer(1'b0, address, 32'h0, read_data, slave_error, aborted);
      if (!aborted && !slave_error && ((read_data ^ expect_data) & mask) == 0)
        break;
      if (g_clock[ApbClock].u_clock.cycles - start > 64'(limit)) begin
        fail($sformatf("apb poll %h: last %h, waiting for %h under mask %h", address,
                       read_data, expect_data, mask));
        break;
      end
    end
  endtask

  // While presetn is low the slave must not complete a transfer.
  task automatic apb_no_reply(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int unsigned cycles);
    bit completed;
    u_apb.probe(write, address, data, cycles, completed);
    if (completed)
      fail($sformatf("apb: transfer at %h completed while presetn was low", address));
  endtask

  task automatic set_resets(input logic [7:0] mask, input logic level);
    if (mask[0])
      core_rst_n = level;
    for (int lane = 0; lane < 4; lane++)
      if (mask[1 + lane])
        rx_rst_n[lane] = level;
    if (mask[5])
      presetn = level;
  endtask

  task automatic trigger(input int unsigned cycles, input bit hold);
    @(negedge clock[CoreClock]);
    shot_trig = 1'b1;
    if (hold)
      return;
    repeat (cycles) @(negedge clock[CoreClock]);
    shot_trig = 1'b0;
  endtask

  task automatic drain(input logic [7:0] phase, input longint unsigned limit);
    longint unsigned start;
    start = u_monitor.cycle;
    // the expected lists are searched every 64 cycles only, to save time
    while (u_monitor.required_left(phase)) begin
      repeat (64) @(posedge clock[CoreClock]);
      if (u_monitor.cycle - start > limit) begin
        fail($sformatf("reports still outstanding after %0d core cycles", limit));
        for (int lane = 0; lane < 4; lane++)
          $display("  lane %0d: %0d expected reports left", lane, u_monitor.left(lane));
        break;
      end
    end
  endtask

  task automatic run_program();
    logic [7:0]  opcode;
    logic [7:0]  a;
    logic [15:0] b;
    logic [31:0] c;
    logic [31:0] d;
    longint unsigned period;
    for (int index = 0; index < ProgramDepth; index++) begin
      {opcode, a, b, c, d} = program_words[index];
      step = index;
      case (opcode)
        OpEnd: return;
        OpClock: begin
          period = 64'(c);
          if (int'(a) == CoreClock && c == 0)
            period = longint'(core_period_ns * 1.0e6 + 0.5);
          case (a)
            0: g_clock[0].u_clock.configure(period, 64'(d));
            1: g_clock[1].u_clock.configure(period, 64'(d));
            2: g_clock[2].u_clock.configure(period, 64'(d));
            3: g_clock[3].u_clock.configure(period, 64'(d));
            4: g_clock[4].u_clock.configure(period, 64'(d));
            default: g_clock[5].u_clock.configure(period, 64'(d));
          endcase
        end
        OpStart: clocks_on = 1'b1;
        OpWait: clock_cycles(int'(a), 64'(c));
        OpWaitWord: begin
          case (a)
            0: wait (g_phy[0].u_phy.position >= c);
            1: wait (g_phy[1].u_phy.position >= c);
            2: wait (g_phy[2].u_phy.position >= c);
            default: wait (g_phy[3].u_phy.position >= c);
          endcase
        end
        OpDelay: begin
          period = 64'(c);
          #(period * 1fs);
        end
        OpReset: set_resets(a, b[0]);
        OpTrigger: trigger(c, a[0]);
        OpWrite, OpRead: begin
          if (a[FlagNoReply])
            apb_no_reply(opcode == OpWrite, b[11:0], d, c);
          else if (a[FlagFork]) begin
            automatic logic [7:0] flags = a;
            automatic logic [11:0] address = b[11:0];
            automatic logic [31:0] value = c;
            automatic logic [31:0] mask = d;
            automatic bit write = (opcode == OpWrite);
            forked++;
            fork
              begin
                if (write)
                  apb_access(1'b1, flags, address, value, 32'h0, 32'h0);
                else
                  apb_access(1'b0, flags, address, 32'h0, value, mask);
                forked--;
              end
            join_none
          end else if (opcode == OpWrite)
            apb_access(1'b1, a, b[11:0], c, 32'h0, 32'h0);
          else
            apb_access(1'b0, a, b[11:0], 32'h0, c, d);
        end
        OpPoll: apb_poll(b[11:0], c, d, (a == 0) ? 20000 : 1000 * a);
        OpWaitApb: wait (forked == 0 && !u_apb.busy);
        OpPhy: begin
          if (b[0]) begin
            if (a[0]) g_phy[0].u_phy.stop();
            if (a[1]) g_phy[1].u_phy.stop();
            if (a[2]) g_phy[2].u_phy.stop();
            if (a[3]) g_phy[3].u_phy.stop();
          end else begin
            if (a[0]) g_phy[0].u_phy.start();
            if (a[1]) g_phy[1].u_phy.start();
            if (a[2]) g_phy[2].u_phy.start();
            if (a[3]) g_phy[3].u_phy.start();
          end
        end
        OpReady: u_monitor.set_ready(32'(b));
        OpDrain: drain((b > 16'hFF) ? 8'hFF : b[7:0], 64'(c));
        OpQuiet: begin
          automatic int unsigned last = u_monitor.received;
          automatic longint unsigned idle = 0;
          automatic longint unsigned waited = 0;
          while (idle < 64'(c)) begin
            @(posedge clock[CoreClock]);
            waited++;
            idle = (u_monitor.received == last) ? idle + 1 : 0;
            last = u_monitor.received;
            if (waited > 64'd400000) begin
              fail("the report stream never went quiet");
              break;
            end
          end
        end
        OpCheckDone: begin
          if (u_monitor.required_left(8'hFF)) begin
            fail("expected reports never arrived");
            for (int lane = 0; lane < 4; lane++)
              $display("  lane %0d: %0d expected reports left", lane, u_monitor.left(lane));
          end
        end
        OpFigureApb: begin
          logic [31:0] read_data;
          bit slave_error;
          bit aborted;
          u_apb.transfer(1'b0, b[11:0], 32'h0, read_data, slave_error, aborted);
          if (aborted || slave_error)
            fail($sformatf("figure register %h could not be read", b[11:0]));
          else if (a == 0)
            $display("FIGURE em_iteration_cycles %0d", (read_data >> c) & d);
          else
            $display("longest fit %0d core cycles", (read_data >> c) & d);
        end
        OpFigureFit: begin
          longint unsigned rate;
          longint unsigned intervals;
          if (u_monitor.fit_windows < 2)
            fail("too few fitted windows to measure the fit rate");
          else begin
            intervals = 64'(u_monitor.fit_windows - 1);
            rate = (u_monitor.fit_last_cycle - u_monitor.fit_first_cycle + intervals / 2) / intervals;
            if (a[0])
              $display("core cycles per fit %0d over %0d windows", rate, u_monitor.fit_windows);
            else
              $display("FIGURE fit_cycles %0d", rate);
            if (c != 0 && rate > 64'(c))
              fail($sformatf("%0d core cycles per fit, more than %0d", rate, c));
          end
        end
        OpIrq: begin
          @(negedge clock[ApbClock]);
          if (irq !== c[0])
            fail($sformatf("irq is %b, expected %0d", irq, c[0]));
        end
        OpStep: $display("step %0d at %0.3f us", c, $realtime / 1000.0);
        OpWatchdog: watchdog_fs = longint'(c) * 1_000_000_000;
        default: fail($sformatf("unknown opcode %h", opcode));
      endcase
    end
  endtask

  // watchdog
  longint unsigned watchdog_fs = 64'd2_000_000_000_000;
  initial begin
    #1ns;
    while ($time * 1_000_000 < watchdog_fs)
      #1us;
    $display("BENCH FAIL watchdog: run %s still going at %0t", test_name, $time);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.1428;
    for (int index = 0; index < ProgramDepth; index++)
      program_words[index] = '0;
    $readmemh({"tests/cases/", test_name, ".program.hex"}, program_words);
    for (int lane = 0; lane < 4; lane++) begin
      case (lane)
        0: g_phy[0].u_phy.load($sformatf("tests/cases/%s.lane%0d.hex", test_name, lane));
        1: g_phy[1].u_phy.load($sformatf("tests/cases/%s.lane%0d.hex", test_name, lane));
        2: g_phy[2].u_phy.load($sformatf("tests/cases/%s.lane%0d.hex", test_name, lane));
        default: g_phy[3].u_phy.load($sformatf("tests/cases/%s.lane%0d.hex", test_name, lane));
      endcase
      u_monitor.load(lane, $sformatf("tests/cases/%s.expect%0d.hex", test_name, lane));
    end
    $display("run %s, core period %.4f ns", test_name, core_period_ns);

    run_program();

    errors += u_monitor.errors + u_apb.errors;
    $display("reports received %0d, optional reports skipped %0d, stalled cycles %0d",
             u_monitor.received, u_monitor.skipped, u_monitor.stalls);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
