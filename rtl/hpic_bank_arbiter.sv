// Bank arbiter and crossbar

module hpic_bank_arbiter
  import hpic_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // lane queue heads
  input  logic [LANES-1:0][3:0]       lane_valid,
  input  logic [LANES-1:0][3:0][7:0]  lane_address,
  input  logic [LANES-1:0][3:0][31:0] lane_data,
  output logic [LANES-1:0][3:0]       lane_pop,

  // readout read-and-clear requests
  input  logic [3:0]                  read_request,
  input  logic [7:0]                  read_address,

  // bank operations
  output logic [3:0]                  op_valid,
  output logic [3:0]                  op_clear,
  output logic [3:0]                  op_readout,
  output logic [3:0][7:0]             op_address,
  output logic [3:0][31:0]            op_data,

  output logic                        clear_busy
);

  localparam int LANE_W = $clog2(LANES);

  logic [7:0]                   clear_address;
  logic [3:0][LANE_W-1:0]       last_lane;
  logic [3:0][LANE_W-1:0]       chosen_lane;
  logic [3:0]                   lane_grant;

  // clear every word after reset, four banks at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_busy <= (clear_address != 8'd255);
      clear_address <= clear_address + 8'd1;
    end
  end

  // pick the next lane after the last one served
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      chosen_lane[bank] = '0;
      lane_grant[bank] = 1'b0;
      for (int distance = LANES; distance >= 1; distance--) begin
        if (lane_valid[(int'(last_lane[bank]) + distance) % LANES][bank]) begin
          chosen_lane[bank] = LANE_W'((int'(last_lane[bank]) + distance) % LANES);
          lane_grant[bank] = !clear_busy && !read_request[bank];
        end
      end
    end
  end

  always_comb begin
    lane_pop = '0;
    for (int bank = 0; bank < 4; bank++) begin
      lane_pop[chosen_lane[bank]][bank] = lane_grant[bank];
    end
  end

  // register the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
      last_lane <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        op_valid[bank] <= clear_busy || read_request[bank] || lane_grant[bank];
        if (lane_grant[bank]) begin
          last_lane[bank] <= chosen_lane[bank];
        end
      end
    end
  end

  // The readout has fixed priority and its requests are never made during the
  // clear, so a request is served in the cycle after it is raised.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      op_clear[bank] <= clear_busy || read_request[bank];
      op_readout[bank] <= !clear_busy && read_request[bank];
      if (clear_busy) begin
        op_address[bank] <= clear_address;
      end else if (read_request[bank]) begin
        op_address[bank] <= read_address;
      end else begin
        op_address[bank] <= lane_address[chosen_lane[bank]][bank];
      end
      op_data[bank] <= lane_data[chosen_lane[bank]][bank];
    end
  end

endmodule
