// Bank against lane fields outside a lane operation

module entry_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic        op_readout,
  input  logic [1:0][7:0]  op_address,
  input  logic [1:0][31:0] op_data
);

  logic [1:0]        read_valid;
  logic [1:0][31:0]  read_data;
  logic              started = 1'b0;

  // The two banks see the same operation. Their address and data may differ
  // wherever the arbiter takes them from a lane's queue head without a grant.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    hpic_bank u_bank (
      .clk(clk), .rst_n(rst_n), .op_valid(op_valid), .op_clear(op_clear), .op_readout(op_readout),
      .op_address(op_address[copy]), .op_data(op_data[copy]), .read_valid(read_valid[copy]),
      .read_data(read_data[copy])
    );
  end

  // start both from a reset that spans a clock edge, with their registers equal
  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (!rst_n);
  always @(*) if (!rst_n) assume (!op_valid);

  // A valid operation uses the lane's address and data only when it is not a
  // clear or readout, and a clear or readout takes its address from the arbiter.
  // The bad change lets a clear or readout take the lane's address as well.
`ifdef BAD
  always @(*) if (op_valid && !op_clear) assume (op_address[0] == op_address[1]);
`else
  always @(*) if (op_valid) assume (op_address[0] == op_address[1]);
`endif
  always @(*) if (op_valid && !op_clear) assume (op_data[0] == op_data[1]);

  // equal outputs, and equal memory pins wherever an enable is high
  always @(*) if (started) assert (read_valid[0] == read_valid[1] && read_data[0] == read_data[1]);
  always @(*) if (started) assert (g_copy[0].u_bank.write_valid == g_copy[1].u_bank.write_valid);
  always @(*) if (started && g_copy[0].u_bank.write_valid) begin
    assert (g_copy[0].u_bank.write_address == g_copy[1].u_bank.write_address);
    assert (g_copy[0].u_bank.write_word == g_copy[1].u_bank.write_word);
  end

endmodule

// Arbiter against a changed head that is not valid

module head_miter
  import hpic_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [LANES-1:0][3:0]            lane_valid,
  input  logic [1:0][LANES-1:0][3:0][7:0]  lane_address,
  input  logic [1:0][LANES-1:0][3:0][31:0] lane_data,
  input  logic [3:0]                       read_request,
  input  logic [7:0]                       read_address
);

  logic [1:0][LANES-1:0][3:0] lane_pop;
  logic [1:0][3:0]            op_valid;
  logic [1:0][3:0]            op_clear;
  logic [1:0][3:0]            op_readout;
  logic [1:0][3:0][7:0]       op_address;
  logic [1:0][3:0][31:0]      op_data;
  logic [1:0]                 clear_busy;
  logic                       started = 1'b0;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    hpic_bank_arbiter u_arbiter (
      .clk(clk), .rst_n(rst_n), .lane_valid(lane_valid), .lane_address(lane_address[copy]),
      .lane_data(lane_data[copy]), .lane_pop(lane_pop[copy]), .read_request(read_request),
      .read_address(read_address), .op_valid(op_valid[copy]), .op_clear(op_clear[copy]),
      .op_readout(op_readout[copy]), .op_address(op_address[copy]), .op_data(op_data[copy]),
      .clear_busy(clear_busy[copy])
    );
  end

  // start from any state that both copies share
  logic state_equal;

  assign state_equal = g_copy[0].u_arbiter.clear_busy == g_copy[1].u_arbiter.clear_busy
    && g_copy[0].u_arbiter.clear_address == g_copy[1].u_arbiter.clear_address
    && g_copy[0].u_arbiter.last_lane == g_copy[1].u_arbiter.last_lane
    && op_valid[0] == op_valid[1] && op_clear[0] == op_clear[1] && op_readout[0] == op_readout[1];

  always @(posedge clk) started <= 1'b1;
  always @(*) if (!started) assume (state_equal);
  always @(*) if (started) assert (state_equal);

  // Lane 0's head for bank 0 may differ only while it is not valid. The bad
  // change lets it differ while valid as well.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      if (lane != 0 || bank != 0) begin : g_same
        always @(*) assume (lane_address[0][lane][bank] == lane_address[1][lane][bank]);
        always @(*) assume (lane_data[0][lane][bank] == lane_data[1][lane][bank]);
`ifndef BAD
      end else begin : g_head
        always @(*) if (lane_valid[lane][bank]) assume (lane_address[0][lane][bank] == lane_address[1][lane][bank]);
        always @(*) if (lane_valid[lane][bank]) assume (lane_data[0][lane][bank] == lane_data[1][lane][bank]);
`endif
      end
    end
  end

  // the bank sees the same operations, and the lane's fields only where it uses them
  always @(*) if (started) begin
    assert (lane_pop[0] == lane_pop[1] && clear_busy[0] == clear_busy[1]);
    assert (op_valid[0] == op_valid[1] && op_clear[0] == op_clear[1] && op_readout[0] == op_readout[1]);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    always @(*) if (started && op_valid[0][bank]) assert (op_address[0][bank] == op_address[1][bank]);
    always @(*) if (started && op_valid[0][bank] && !op_clear[0][bank]) assert (op_data[0][bank] == op_data[1][bank]);
  end

endmodule
