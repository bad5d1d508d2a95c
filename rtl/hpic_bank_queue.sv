// Small FIFO with gated entries

module hpic_bank_queue #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [WIDTH-1:0]     entry [DEPTH];

  // track pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // store each entry under its own clock gate
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    hpic_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_W'(slot))),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry[slot] = value;
  end

  assign head_valid = (count != '0);
  // select the head by compare, since the pointer can name a slot past the last entry
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_pointer == POINTER_W'(slot)) begin
        head_data = entry[slot];
      end
    end
  end

  // the owner reserves space, so the queue never overflows or underflows
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
