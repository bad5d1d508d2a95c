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

  localparam int SLOTS = 2 ** LANE_W;

  logic [SLOTS-1:0][3:0]        valid_slot;
  logic [SLOTS-1:0][3:0][7:0]   address_slot;
  logic [SLOTS-1:0][3:0][31:0]  data_slot;

  // pad the lanes to a power of two, so that every lane index reads a defined value
  always_comb begin
    valid_slot = '0;
    address_slot = '0;
    data_slot = '0;
    valid_slot[LANES-1:0] = lane_valid;
    address_slot[LANES-1:0] = lane_address;
    data_slot[LANES-1:0] = lane_data;
  end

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
    logic [LANE_W:0] candidate;
    for (int bank = 0; bank < 4; bank++) begin
      chosen_lane[bank] = '0;
      lane_grant[bank] = 1'b0;
      for (int distance = LANES; distance >= 1; distance--) begin
        candidate = {1'b0, last_lane[bank]} + (LANE_W + 1)'(distance);
        if (candidate >= (LANE_W + 1)'(LANES)) begin
          candidate = candidate - (LANE_W + 1)'(LANES);
        end
        if (valid_slot[candidate[LANE_W-1:0]][bank]) begin
          chosen_lane[bank] = candidate[LANE_W-1:0];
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
        op_address[bank] <= address_slot[chosen_lane[bank]][bank];
      end
      op_data[bank] <= data_slot[chosen_lane[bank]][bank];
    end
  end

endmodule
