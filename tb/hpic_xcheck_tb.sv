// Four-state check of the control outputs

`timescale 1ns/1ps

module hpic_xcheck_tb;
  import hpic_pkg::*;

  localparam real CLK_PERIOD = 8.680;
  localparam real PCLK_PERIOD = 20.000;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int SAMPLE_SPACING = 15;
  localparam int FRAME_SYNC_SAMPLE = 200;
  localparam int APB_TIMEOUT = 400;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // design inputs
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic                  fe_frame_sync = 1'b0;
  logic [SAMPLE_W-1:0]   fe_i [NPART];
  logic [SAMPLE_W-1:0]   fe_q [NPART];
  logic                  fe_valid = 1'b0;
  logic                  fe_sync = 1'b0;
  logic [31:0]           dec_data = '0;
  logic                  dec_valid = 1'b0;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [11:0]           apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;

  // design outputs
  logic [TOP_CHAINS-1:0] scan_out;
  logic [SAMPLE_W-1:0]   dm_i [NPART];
  logic [SAMPLE_W-1:0]   dm_q [NPART];
  logic [NPART-1:0]      dm_valid;
  logic [NPART-1:0]      dm_sync;
  logic                  dec_ready;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  apb_irq;

  hpic_top u_dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .fe_frame_sync (fe_frame_sync),
    .fe_ant0_i     (fe_i[0]),
    .fe_ant0_q     (fe_q[0]),
    .fe_ant0_valid (fe_valid),
    .fe_ant0_sync  (fe_sync),
    .fe_ant1_i     (fe_i[1]),
    .fe_ant1_q     (fe_q[1]),
    .fe_ant1_valid (fe_valid),
    .fe_ant1_sync  (fe_sync),
    .fe_ant2_i     (fe_i[2]),
    .fe_ant2_q     (fe_q[2]),
    .fe_ant2_valid (fe_valid),
    .fe_ant2_sync  (fe_sync),
    .fe_ant3_i     (fe_i[3]),
    .fe_ant3_q     (fe_q[3]),
    .fe_ant3_valid (fe_valid),
    .fe_ant3_sync  (fe_sync),
    .dm_ant0_i     (dm_i[0]),
    .dm_ant0_q     (dm_q[0]),
    .dm_ant0_valid (dm_valid[0]),
    .dm_ant0_sync  (dm_sync[0]),
    .dm_ant1_i     (dm_i[1]),
    .dm_ant1_q     (dm_q[1]),
    .dm_ant1_valid (dm_valid[1]),
    .dm_ant1_sync  (dm_sync[1]),
    .dm_ant2_i     (dm_i[2]),
    .dm_ant2_q     (dm_q[2]),
    .dm_ant2_valid (dm_valid[2]),
    .dm_ant2_sync  (dm_sync[2]),
    .dm_ant3_i     (dm_i[3]),
    .dm_ant3_q     (dm_q[3]),
    .dm_ant3_valid (dm_valid[3]),
    .dm_ant3_sync  (dm_sync[3]),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // run length
  int unsigned min_edges;
  logic accesses_done = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("min_edges=%d", min_edges))
      min_edges = 32000;
  end

  // antenna samples with a frame and slot start
  int unsigned sample_count = 0;
  int unsigned spacing_count = 0;
  logic [31:0] lfsr = 32'h1ace_b00c;

  initial begin
    for (int k = 0; k < NPART; k++) begin
      fe_i[k] = '0;
      fe_q[k] = '0;
    end
  end

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    fe_valid <= 1'b0;
    fe_sync <= 1'b0;
    fe_frame_sync <= 1'b0;
    spacing_count <= (spacing_count == SAMPLE_SPACING - 1) ? 0 : spacing_count + 1;
    if (spacing_count == 0) begin
      fe_valid <= 1'b1;
      sample_count <= sample_count + 1;
      for (int k = 0; k < NPART; k++) begin
        fe_i[k] <= lfsr[23:0] ^ SAMPLE_W'(k);
        fe_q[k] <= lfsr[31:8] ^ SAMPLE_W'(k << 4);
      end
      if (sample_count == FRAME_SYNC_SAMPLE) begin
        fe_frame_sync <= 1'b1;
        fe_sync <= 1'b1;
      end
    end
  end

  // unknown check at every clk edge
  logic checking = 1'b0;
  int unsigned edges_checked = 0;
  int unsigned prdata_checks = 0;
  int unsigned unknown_total = 0;
  int unsigned unknown_count [string];

  function automatic void check(string name, logic [31:0] value);
    if (!$isunknown(value))
      return;
    unknown_total++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $error("XCHECK FAIL %s is %0b at %0t, clk edge %0d after the check started",
             name, value, $realtime, edges_checked);
    end
    unknown_count[name]++;
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      check("dec_ready", 32'(dec_ready));
      check("apb_pready", 32'(apb_pready));
      check("apb_pslverr", 32'(apb_pslverr));
      check("apb_irq", 32'(apb_irq));
      for (int k = 0; k < NPART; k++) begin
        check($sformatf("dm_ant%0d_valid", k), 32'(dm_valid[k]));
        check($sformatf("dm_ant%0d_sync", k), 32'(dm_sync[k]));
      end
      for (int c = 0; c < TOP_CHAINS; c++)
        check($sformatf("scan_out[%0d]", c), 32'(scan_out[c]));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        check("apb_prdata", apb_prdata);
        prdata_checks++;
      end
      edges_checked++;
    end
  end

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [11:0] addr,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error);
    int unsigned waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $error("XCHECK FAIL apb_pready stayed low for %0d pclk cycles at 0x%03h", waited, addr);
        $fatal(1, "APB transfer did not end");
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b0, addr, '0, rdata, error);
    $display("xcheck: read 0x%03h = 0x%08h%s", addr, rdata, error ? " (PSLVERR)" : "");
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, addr, wdata, rdata, error);
    $display("xcheck: write 0x%03h = 0x%08h%s", addr, wdata, error ? " (PSLVERR)" : "");
  endtask

  // decoder link
  task automatic dec_send(input logic [31:0] word);
    @(posedge clk);
    dec_data <= word;
    dec_valid <= 1'b1;
    @(posedge clk);
    while (dec_ready !== 1'b1)
      @(posedge clk);
    dec_valid <= 1'b0;
    dec_data <= '0;
  endtask

  // reset release and start of the check
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        presetn <= 1'b1;
      end
    join
    $display("xcheck: resets released at %0t", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("xcheck: checking from %0t", $realtime);
  end

  // register accesses
  initial begin
    wait (checking);
    apb_read(12'h00C);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h014);
    apb_read(12'h7FC);

    // read the path table while it is cleared
    apb_read(12'h204);
    repeat (300) @(posedge clk);
    apb_read(12'h00C);

    // enable user 0 and the canceller
    apb_write(12'h100, 32'h0000_0123);
    apb_write(12'h104, 32'h0000_0001);
    apb_write(12'h108, 32'h0002_0408);
    apb_write(12'h10C, 32'h0000_0001);
    apb_write(12'h000, 32'h0000_0001);
    apb_write(12'h010, 32'h0000_003F);
    apb_write(12'h008, 32'h0000_0001);

    // write three paths and commit the table
    for (int path = 0; path < LANES; path++) begin
      apb_write(12'h200, 32'(2 * path));
      apb_write(12'h204, 32'h8000_0000 | 32'((10 + 7 * path) << 3) | 32'(path));
      apb_write(12'h208, 32'h0000_0000);
      apb_write(12'h200, 32'(2 * path + 1));
      apb_write(12'h204, 32'h20e0_40c0);
      apb_write(12'h208, 32'h10f0_30d0);
    end
    apb_write(12'h008, 32'h0000_0002);
    apb_write(12'h200, 32'h0000_0001);
    apb_read(12'h204);
    apb_read(12'h208);
    apb_read(12'h00C);

    // snapshot the counters once jobs have run
    wait (sample_count > FRAME_SYNC_SAMPLE + 3 * 2 * CHIPS_PER_BLOCK);
    apb_write(12'h008, 32'h0000_0004);
    for (int address = 12'h020; address <= 12'h050; address += 4)
      apb_read(12'(address));
    apb_read(12'h00C);
    apb_read(12'h014);
    accesses_done = 1'b1;
  end

  // decoder words for the first blocks of user 0
  initial begin
    for (int block = 0; block < 4; block++) begin
      wait (sample_count > FRAME_SYNC_SAMPLE + 2 * CHIPS_PER_BLOCK * (block < 2 ? 0 : block - 2) + 4);
      dec_send({12'd0, 4'b1011, 5'd0, 3'd0, 8'(block)});
    end
  end

  // end of run
  initial begin
    fork
      wait (accesses_done && edges_checked >= min_edges);
      #(4.0 * min_edges * CLK_PERIOD);
    join_any
    $display("xcheck: %0d clk edges checked, apb_prdata at %0d, %0d unknown samples",
             edges_checked, prdata_checks, unknown_total);
    foreach (unknown_count[name])
      $display("xcheck: %s unknown at %0d edges", name, unknown_count[name]);
    if (unknown_total != 0)
      $fatal(1, "XCHECK FAIL: %0d unknown samples", unknown_total);
    if (!accesses_done || edges_checked < min_edges || prdata_checks == 0)
      $fatal(1, "XCHECK FAIL: the run stopped after %0d of %0d edges", edges_checked, min_edges);
    $display("XCHECK PASS %0d edges", edges_checked);
    $finish;
  end

endmodule
