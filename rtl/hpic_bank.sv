// Reconstruction buffer bank

module hpic_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic        op_readout,
  input  logic [7:0]  op_address,
  input  logic [31:0] op_data,
  output logic        read_valid,
  output logic [31:0] read_data
);

  // access stage: port A read in flight
  logic        access_valid;
  logic        access_clear;
  logic        access_readout;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  // write stage: add and port B write
  logic        write_valid;
  logic        write_clear;
  logic        write_readout;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] read_register;
  logic        forward_newer;
  logic        forward_older;

  // results of the two previous write stages
  logic        retired_valid;
  logic [7:0]  retired_address;
  logic [31:0] retired_sum;
  logic [31:0] retired_older_sum;

  logic [31:0] memory_data;
  logic [31:0] base;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [31:0] write_word;

  hpic_sram_2p_256x32 u_mem (
    .clk(clk),
    .read_enable(op_valid),
    .read_address(op_address),
    .read_data(memory_data),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_word)
  );

  // advance the pipeline valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      write_valid <= 1'b0;
      retired_valid <= 1'b0;
      forward_newer <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      access_valid <= op_valid;
      write_valid <= access_valid;
      retired_valid <= write_valid;
      forward_newer <= access_valid && write_valid && (access_address == write_address);
      forward_older <= access_valid && retired_valid && (access_address == retired_address);
    end
  end

  // move the operation fields along
  always_ff @(posedge clk) begin
    access_clear <= op_clear;
    access_readout <= op_readout;
    access_address <= op_address;
    access_data <= op_data;
    write_clear <= access_clear;
    write_readout <= access_readout;
    write_address <= access_address;
    write_data <= access_data;
    read_register <= memory_data;
    retired_address <= write_address;
    retired_sum <= write_word;
    retired_older_sum <= retired_sum;
  end

  // Take the word from the two younger writes still in flight, because a read
  // at the edge of a write to the same address returns an undefined value.
  always_comb begin
    if (forward_newer) begin
      base = retired_sum;
    end else if (forward_older) begin
      base = retired_older_sum;
    end else begin
      base = read_register;
    end
  end

  // add with wrap on I and Q
  assign sum_i = base[31:16] + write_data[31:16];
  assign sum_q = base[15:0] + write_data[15:0];
  assign write_word = write_clear ? 32'd0 : {sum_i, sum_q};

  // return the word to the readout
  assign read_valid = write_valid && write_readout;
  assign read_data = base;

endmodule
