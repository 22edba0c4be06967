// APB3 master with wait-state timeout and reset abort
`timescale 1ns/1fs
module lrx_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WaitLimit = 4000;

  // Outputs change 1 ns after the rising edge and inputs are sampled on the
  // falling edge, so that zero-delay netlists see no race with the bench.
  localparam realtime Drive = 1.0;

  int unsigned accesses = 0;
  int unsigned errors = 0;
  bit busy = 0;

  // wait states of the last completed transfer
  int unsigned wait_states = 0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // A master is reset with the slave, so a transfer that meets presetn low
  // at any point is abandoned at once.
  bit reset_seen = 0;

  always @(negedge presetn)
    if (busy)
      reset_seen = 1;

  task automatic transfer(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] read_data,
    output bit          slave_error,
    output bit          aborted
  );
    int waits;
    wait (!busy);
    busy = 1;
    reset_seen = !presetn;
    aborted = 0;
    slave_error = 0;
    read_data = '0;
    @(posedge pclk);
    #(Drive);
    if (!reset_seen && presetn) begin
      paddr = address;
      pwrite = write;
      pwdata = write ? data : 32'h0;
      psel = 1'b1;
      penable = 1'b0;
      @(posedge pclk);
      #(Drive);
      if (!reset_seen)
        penable = 1'b1;
      waits = 0;
      while (!reset_seen) begin
        @(negedge pclk);
        if (reset_seen || !presetn)
          break;
        if (pready) begin
          read_data = prdata;
          slave_error = pslverr;
          wait_states = waits;
          break;
        end
        waits++;
        if (waits > WaitLimit) begin
          $display("BENCH FAIL apb: no pready after %0d cycles at address %h", waits, address);
          errors++;
          aborted = 1;
          break;
        end
      end
      if (reset_seen || !presetn)
        aborted = 1;
      else begin
        @(posedge pclk);
        #(Drive);
      end
    end else
      aborted = 1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    accesses++;
    reset_seen = 0;
    busy = 0;
  endtask

  // Drive a transfer whatever presetn is, and report whether the slave
  // completed it within the given number of cycles.
  task automatic probe(
    input  bit          write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  int unsigned cycles,
    output bit          completed
  );
    wait (!busy);
    busy = 1;
    completed = 0;
    @(posedge pclk);
    #(Drive);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #(Drive);
    penable = 1'b1;
    repeat (cycles) begin
      @(negedge pclk);
      if (pready) begin
        completed = 1;
        break;
      end
    end
    @(posedge pclk);
    #(Drive);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    busy = 0;
  endtask

endmodule
