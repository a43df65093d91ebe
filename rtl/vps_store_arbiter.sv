module vps_store_arbiter (
  input logic clock,
  input logic reset_n,
  input logic write_request,
  input logic [vps_pkg::INDEX_BITS-1:0] write_index,
  output logic write_grant,
  input logic [1:0] read_push,
  input vps_pkg::entry_t [1:0] read_entry,
  input logic [1:0][3:0] read_region,
  output logic [1:0] queue_room,
  output logic store_enable,
  output logic store_write_enable,
  output logic [vps_pkg::INDEX_BITS-1:0] store_address,
  output logic read_done,
  output logic read_done_port,
  output logic [3:0] read_done_region,
  output vps_pkg::entry_t read_done_entry,
  output logic busy
);

  import vps_pkg::*;

  typedef struct packed {
    logic [3:0] region;
    entry_t entry;
  } read_request_t;

  // requester 0 is the record write, 1 and 2 the reads of ports 0 and 1
  logic [2:0] request;
  logic [2:0] grant;
  logic [1:0] last;
  read_request_t [1:0] queue_head;
  read_request_t granted_read;

  // two-entry read queue per port
  for (genvar port = 0; port < 2; port++) begin : queues
    logic [1:0] count;
    read_request_t second;
    read_request_t incoming;
    logic pop;

    assign incoming = {read_region[port], read_entry[port]};
    assign pop = grant[port + 1];

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        count <= '0;
      end else begin
        count <= count + 2'(read_push[port]) - 2'(pop);
      end
    end

    always_ff @(posedge clock) begin
      if (pop && count == 2'd2) begin
        queue_head[port] <= second;
      end else if (pop || count == 2'd0) begin
        queue_head[port] <= incoming;
      end
      if ((count == 2'd1) != pop) begin
        second <= incoming;
      end
    end

    assign request[port + 1] = count != 2'd0;
    assign queue_room[port] = count != 2'd2;
  end

  assign request[0] = write_request;

  // round robin, starting after the requester granted last
  always_comb begin
    case (last)
      2'd0: grant = request[1] ? 3'b010 : request[2] ? 3'b100 : {2'b00, request[0]};
      2'd1: grant = request[2] ? 3'b100 : request[0] ? 3'b001 : {1'b0, request[1], 1'b0};
      default: grant = request[0] ? 3'b001 : request[1] ? 3'b010 : {request[2], 2'b00};
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last <= 2'd2;
    end else if (|request) begin
      last <= grant[2] ? 2'd2 : grant[1] ? 2'd1 : 2'd0;
    end
  end

  // store access
  assign write_grant = grant[0];
  assign granted_read = grant[1] ? queue_head[0] : queue_head[1];
  assign store_enable = |request;
  assign store_write_enable = grant[0];
  assign store_address = grant[0] ? write_index : granted_read.entry.index;

  // read data leaves the macros in the next cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= grant[1] | grant[2];
    end
  end

  always_ff @(posedge clock) begin
    if (grant[1] || grant[2]) begin
      read_done_port <= grant[2];
      read_done_region <= granted_read.region;
      read_done_entry <= granted_read.entry;
    end
  end

  assign busy = (|request[2:1]) | read_done;

endmodule
