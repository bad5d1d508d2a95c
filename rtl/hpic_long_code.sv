// Uplink long scrambling code

module hpic_long_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        start,
  input  logic        reload,
  input  logic [2:0]  user,
  input  logic [23:0] code,
  input  logic        save,
  input  logic [2:0]  save_user,
  output logic [3:0]  c1,
  output logic [3:0]  c2
);

  localparam int USERS = hpic_pkg::USERS;

  // x(i+m) in x_state[m], y(i+m) in y_state[m]
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic [24:0] x_next;
  logic [24:0] y_next;
  logic [24:0] x_saved [USERS];
  logic [24:0] y_saved [USERS];

  // advance both generators by four chips
  always_comb begin
    x_next = {4'b0, x_state[24:4]};
    y_next = {4'b0, y_state[24:4]};
    for (int k = 0; k < 4; k++) begin
      x_next[21 + k] = x_state[k + 3] ^ x_state[k];
      y_next[21 + k] = y_state[k + 3] ^ y_state[k + 2] ^ y_state[k + 1] ^ y_state[k];
    end
  end

  // load at the start of a user's block, then step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state <= '0;
      y_state <= '0;
    end else if (enable) begin
      if (start && reload) begin
        x_state <= {1'b1, code};
        y_state <= '1;
      end else if (start) begin
        x_state <= x_saved[user];
        y_state <= y_saved[user];
      end else begin
        x_state <= x_next;
        y_state <= y_next;
      end
    end
  end

  // keep each user's state between blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < USERS; u++) begin
        x_saved[u] <= '0;
        y_saved[u] <= '0;
      end
    end else if (save) begin
      x_saved[save_user] <= x_next;
      y_saved[save_user] <= y_next;
    end
  end

  // take the code bits of chips i to i+3, c2 at the even chip of each pair
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      c1[j] = x_state[j] ^ y_state[j];
    end
    for (int p = 0; p < 2; p++) begin
      c2[2 * p]     = x_state[2 * p + 4] ^ x_state[2 * p + 7] ^ x_state[2 * p + 18]
                    ^ y_state[2 * p + 4] ^ y_state[2 * p + 6] ^ y_state[2 * p + 17];
      c2[2 * p + 1] = c2[2 * p];
    end
  end

endmodule
