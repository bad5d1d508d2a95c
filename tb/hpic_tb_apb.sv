// Hyacinth-PIC testbench APB master

`timescale 1ns/1ps

module hpic_tb_apb
  import hpic_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // The tasks request bus values at a clock edge or as presetn falls, and the bus takes them
  // half a nanosecond later. Verilator lets a flop sample, at the same edge, a value that a
  // task assigns right after its event control, so a direct assignment would reach the
  // register block one cycle early.
  localparam realtime DRIVE_DELAY = 0.5;
  logic        psel_next = 1'b0;
  logic        penable_next = 1'b0;
  logic        pwrite_next = 1'b0;
  logic [11:0] paddr_next = '0;
  logic [31:0] pwdata_next = '0;

  always @(psel_next or penable_next or pwrite_next or paddr_next or pwdata_next) begin
    #(DRIVE_DELAY);
    psel = psel_next;
    penable = penable_next;
    pwrite = pwrite_next;
    paddr = paddr_next;
    pwdata = pwdata_next;
  end

  int unsigned transfers;
  int unsigned abandoned;
  int unsigned longest_wait;
  logic active;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    transfers = 0;
    abandoned = 0;
    longest_wait = 0;
    active = 1'b0;
  end

  // One APB3 transfer. An APB reset ends it at once (done = 0); a transfer that
  // gets no PREADY within APB_TIMEOUT cycles ends the run, since APB3 has no time-out.
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic done);
    int unsigned waited;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    waited = 0;

    // setup phase
    @(posedge pclk);
    if (!presetn) begin
      abandoned++;
      return;
    end
    active = 1'b1;
    psel_next = 1'b1;
    penable_next = 1'b0;
    pwrite_next = write;
    paddr_next = addr;
    pwdata_next = wdata;

    // access phase
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      penable_next = 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) break;
        if (pready === 1'b1) begin
          rdata = prdata;
          error = pslverr;
          done = 1'b1;
          break;
        end
        if (pready !== 1'b0) begin
          $display("BENCH FAIL: APB PREADY is %b during the access to 0x%03h", pready, addr);
          $fatal(1, "APB PREADY unknown");
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          $display("BENCH FAIL: APB %s of 0x%03h got no PREADY in %0d cycles",
                   write ? "write" : "read", addr, APB_TIMEOUT);
          $fatal(1, "APB hang");
        end
      end
    end

    // idle, returning once the select has fallen
    psel_next = 1'b0;
    penable_next = 1'b0;
    wait (psel === 1'b0);
    active = 1'b0;
    if (done) begin
      transfers++;
      if (waited > longest_wait) longest_wait = waited;
      if (!write && $isunknown(rdata)) begin
        $display("BENCH FAIL: APB read of 0x%03h returned %h", addr, rdata);
        $fatal(1, "APB read data unknown");
      end
      if ($isunknown(error)) begin
        $display("BENCH FAIL: APB PSLVERR unknown at 0x%03h", addr);
        $fatal(1, "APB PSLVERR unknown");
      end
    end else begin
      abandoned++;
    end
  endtask

  // Read poll_addr in back-to-back transfers until (PRDATA & mask) == want, then start
  // the write in the next cycle: its setup phase follows the matching read's access
  // phase with no idle cycle. polls counts the reads; done = 0 when an APB reset or
  // max_polls ended it first.
  task automatic poll_then_write(input logic [11:0] poll_addr, input logic [31:0] mask, input logic [31:0] want,
                                 input int max_polls, input logic [11:0] addr, input logic [31:0] wdata,
                                 output int polls, output logic [31:0] last_read, output logic error,
                                 output logic done, output realtime write_setup);
    bit writing;
    int unsigned waited;
    polls = 0;
    last_read = '0;
    error = 1'b0;
    done = 1'b0;
    write_setup = 0.0;
    writing = 1'b0;

    // first setup phase
    @(posedge pclk);
    if (!presetn) begin
      abandoned++;
      return;
    end
    active = 1'b1;
    psel_next = 1'b1;
    penable_next = 1'b0;
    pwrite_next = 1'b0;
    paddr_next = poll_addr;
    pwdata_next = '0;

    forever begin
      // access phase
      @(posedge pclk or negedge presetn);
      if (!presetn) break;
      penable_next = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn || pready === 1'b1) break;
        if (pready !== 1'b0) begin
          $display("BENCH FAIL: APB PREADY is %b during the access to 0x%03h", pready, paddr);
          $fatal(1, "APB PREADY unknown");
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          $display("BENCH FAIL: APB access to 0x%03h got no PREADY in %0d cycles", paddr, APB_TIMEOUT);
          $fatal(1, "APB hang");
        end
      end
      if (!presetn) break;
      transfers++;
      if (waited > longest_wait) longest_wait = waited;

      // the write has ended
      if (writing) begin
        error = pslverr;
        done = 1'b1;
        break;
      end

      // a poll read has ended: the next setup phase starts at this edge
      last_read = prdata;
      polls++;
      if ($isunknown(prdata) || pslverr !== 1'b0) begin
        $display("BENCH FAIL: poll read of 0x%03h returned %h with PSLVERR %b", poll_addr, prdata, pslverr);
        $fatal(1, "poll read");
      end
      penable_next = 1'b0;
      if ((prdata & mask) == want) begin
        writing = 1'b1;
        pwrite_next = 1'b1;
        paddr_next = addr;
        pwdata_next = wdata;
        write_setup = $realtime;
      end else if (polls >= max_polls) begin
        break;
      end
    end

    // idle
    psel_next = 1'b0;
    penable_next = 1'b0;
    pwrite_next = 1'b0;
    wait (psel === 1'b0);
    active = 1'b0;
    if (!done) abandoned++;
    else if ($isunknown(error)) begin
      $display("BENCH FAIL: APB PSLVERR unknown at 0x%03h", addr);
      $fatal(1, "APB PSLVERR unknown");
    end
  endtask

endmodule
