// Flip-flop synchronizer

module hpic_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-2:0][WIDTH-1:0] stage;

  // sample and resolve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      q <= '0;
    end else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES - 1; index++) begin
        stage[index] <= stage[index - 1];
      end
      q <= stage[STAGES - 2];
    end
  end

endmodule
