// Path table control

module hpic_path_table
  import hpic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // host access to the next table
  input  logic             pt_wr_req,
  input  logic             pt_rd_req,
  input  logic [7:0]       pt_addr,
  input  logic [63:0]      pt_wr_data,
  output logic             pt_ack,
  output logic             pt_err,
  output logic [63:0]      pt_rd_data,
  input  logic             pt_commit_req,
  output logic             pt_commit_ack,
  output logic             pt_commit_err,
  output logic             pt_busy,
  output logic             pt_swap_done,

  // scheduler side
  input  logic             swap_allowed,
  output logic             swap,
  output logic             current,
  input  logic             weight_read,
  input  logic [6:0]       weight_path,
  input  logic             copy_allowed,

  // list build
  output logic             build_start,
  output logic             build_valid,
  output logic [6:0]       build_path,
  output logic [2:0]       build_user,
  output logic [8:0]       build_delay,
  output logic [2:0]       build_phase,
  output logic             build_done,

  // path memories
  output logic [1:0]       memory_enable,
  output logic [1:0]       memory_write,
  output logic [1:0]       memory_read,
  output logic [1:0][7:0]  memory_address,
  output logic [63:0]      memory_write_data,
  input  logic [1:0][63:0] memory_read_data
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    BUILD,
    READY,
    COPY
  } state_t;

  state_t      state;
  logic [10:0] walk;
  logic [9:0]  follow;
  logic        read_pending;
  logic        write_pending;
  logic        host_read_data;
  logic        host_memory;
  logic        build_read_data;
  logic        geometry_loaded;
  logic        geometry_valid;
  logic [2:0]  geometry_user;
  logic [8:0]  geometry_delay;
  logic [2:0]  geometry_phase;
  logic        copy_read_data;
  logic        copy_loaded;
  logic [63:0] copy_data;

  logic        clearing;
  logic        copy_write;
  logic        host_read;
  logic        host_write;
  logic        build_read;
  logic        copy_read;
  logic        next_read;
  logic        next_write;
  logic [7:0]  next_address;
  logic [7:0]  current_address;
  logic        copy_last;
  logic        accept_commit;

  // Port users of this cycle
  assign clearing = state == CLEAR;
  assign copy_write = copy_loaded;
  assign host_write = write_pending;
  assign host_read = read_pending && !copy_write;
  assign build_read = state == BUILD && !walk[10] && !host_read;
  assign copy_read = state == COPY && !walk[8] && copy_allowed && !read_pending;
  assign swap = state == READY && swap_allowed;
  assign accept_commit = pt_commit_req && state == IDLE;

  // Weight reads own the current memory while a step runs
  assert property (@(posedge clk) disable iff (!rst_n) !(weight_read && (copy_read || clearing)));

  assign next_read = host_read || build_read;
  assign next_write = host_write || copy_write;
  always_comb begin
    if (host_read || host_write) begin
      next_address = pt_addr;
    end else if (build_read) begin
      next_address = {walk[6:0], 1'b0};
    end else begin
      next_address = follow[7:0];
    end
  end
  assign current_address = weight_read ? {weight_path, 1'b1} : walk[7:0];

  // Drive both memories
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (clearing) begin
        memory_enable[m] = 1'b1;
        memory_write[m] = 1'b1;
        memory_read[m] = 1'b0;
        memory_address[m] = walk[7:0];
      end else if (current == 1'(m)) begin
        memory_enable[m] = weight_read || copy_read;
        memory_write[m] = 1'b0;
        memory_read[m] = weight_read || copy_read;
        memory_address[m] = current_address;
      end else begin
        memory_enable[m] = next_read || next_write;
        memory_write[m] = next_write;
        memory_read[m] = next_read;
        memory_address[m] = next_address;
      end
    end
  end

  always_comb begin
    if (clearing) begin
      memory_write_data = '0;
    end else if (host_write) begin
      memory_write_data = pt_wr_data;
    end else begin
      memory_write_data = copy_data;
    end
  end

  // Sequence clear, build, swap and copy
  assign copy_last = copy_write && follow[7:0] == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      walk <= '0;
      follow <= '0;
      current <= 1'b0;
      pt_busy <= 1'b1;
      pt_swap_done <= 1'b0;
      build_start <= 1'b0;
      build_done <= 1'b0;
    end else begin
      pt_swap_done <= 1'b0;
      build_start <= 1'b0;
      build_done <= 1'b0;
      case (state)
        CLEAR: begin
          walk <= walk + 11'd1;
          if (walk[7:0] == 8'd255) begin
            state <= IDLE;
            pt_busy <= 1'b0;
          end
        end
        IDLE: begin
          if (accept_commit) begin
            state <= BUILD;
            walk <= '0;
            follow <= '0;
            pt_busy <= 1'b1;
            build_start <= 1'b1;
          end
        end
        BUILD: begin
          if (build_read) begin
            walk <= walk + 11'd1;
          end
          if (geometry_loaded) begin
            follow <= follow + 10'd1;
          end
          if (geometry_loaded && follow == 10'd1023) begin
            state <= READY;
            build_done <= 1'b1;
          end
        end
        READY: begin
          if (swap) begin
            state <= COPY;
            current <= !current;
            walk <= '0;
            follow <= '0;
          end
        end
        COPY: begin
          if (copy_read) begin
            walk <= walk + 11'd1;
          end
          if (copy_write) begin
            follow <= follow + 10'd1;
          end
          if (copy_last) begin
            state <= IDLE;
            pt_busy <= 1'b0;
            pt_swap_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Host requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      host_read_data <= 1'b0;
      host_memory <= 1'b0;
      pt_ack <= 1'b0;
      pt_err <= 1'b0;
      pt_rd_data <= '0;
      pt_commit_ack <= 1'b0;
      pt_commit_err <= 1'b0;
    end else begin
      pt_ack <= 1'b0;
      pt_err <= 1'b0;
      pt_commit_ack <= 1'b0;
      pt_commit_err <= 1'b0;

      if (pt_wr_req) begin
        if (state == IDLE) begin
          write_pending <= 1'b1;
        end else begin
          pt_ack <= 1'b1;
          pt_err <= 1'b1;
        end
      end
      if (host_write) begin
        write_pending <= 1'b0;
        pt_ack <= 1'b1;
      end

      if (pt_rd_req) begin
        if (clearing) begin
          pt_ack <= 1'b1;
          pt_err <= 1'b1;
        end else begin
          read_pending <= 1'b1;
        end
      end
      host_read_data <= host_read;
      if (host_read) begin
        read_pending <= 1'b0;
        host_memory <= !current;
      end
      if (host_read_data) begin
        pt_rd_data <= memory_read_data[host_memory];
        pt_ack <= 1'b1;
      end

      if (pt_commit_req) begin
        pt_commit_ack <= 1'b1;
        pt_commit_err <= !accept_commit;
      end
    end
  end

  // Capture geometry and copy words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_read_data <= 1'b0;
      geometry_loaded <= 1'b0;
      geometry_valid <= 1'b0;
      geometry_user <= '0;
      geometry_delay <= '0;
      geometry_phase <= '0;
      copy_read_data <= 1'b0;
      copy_loaded <= 1'b0;
      copy_data <= '0;
    end else begin
      build_read_data <= build_read;
      geometry_loaded <= build_read_data;
      if (build_read_data) begin
        geometry_valid <= memory_read_data[!current][31];
        geometry_user <= memory_read_data[!current][18:16];
        geometry_delay <= memory_read_data[!current][11:3];
        geometry_phase <= memory_read_data[!current][2:0];
      end
      copy_read_data <= copy_read;
      copy_loaded <= copy_read_data;
      if (copy_read_data) begin
        copy_data <= memory_read_data[current];
      end
    end
  end

  // Candidate for the pass of this user
  assign build_valid = geometry_loaded && geometry_valid && geometry_user == follow[9:7];
  assign build_path = follow[6:0];
  assign build_user = geometry_user;
  assign build_delay = geometry_delay;
  assign build_phase = geometry_phase;

endmodule
