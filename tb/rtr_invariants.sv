// ============================================================================
// rtr_invariants.sv : invariants bound into the router's RTL modules
// ============================================================================
`timescale 1ns/1ps

// ============================================================================
// Allocator hold
// ============================================================================
// A held queue still holds the starved packet, because only a grant empties
// it and a grant ends the hold
module rtr_hold_invariant
  import rtr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [NUM_PORTS-1:0]              held,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]  held_input,
  input  logic [NUM_PORTS-1:0][VC_W-1:0]    held_queue,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] arrival_valid
);

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_out
    held_queue_filled : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      held[out] |-> arrival_valid[held_input[out]][held_queue[out]]
    ) else $fatal(1, "%m: output %0d holds queue %0d of input %0d while it is empty", out,
                  $sampled(held_queue[out]), $sampled(held_input[out]));
  end

endmodule

// ============================================================================
// Link table read
// ============================================================================
// The phase picks one output for the link read, so the gathered chunk is
// exactly that output's streaming chunk
module rtr_link_read_invariant
  import rtr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [BANK_W-1:0]                 phase,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0] stream_chunk,
  input  logic [CHUNK_W-1:0]                scan_chunk
);

  one_output_read : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    scan_chunk === stream_chunk[phase]
  ) else $fatal(1, "%m: link read in phase %0d gathers chunk %0d, that output streams chunk %0d",
                $sampled(phase), $sampled(scan_chunk), $sampled(stream_chunk[phase]));

endmodule

// ============================================================================
// Output read turn
// ============================================================================
// Each chunk is read in eight cycles from a turn, so the next turn finds
// the reads of the chunk before done
module rtr_read_turn_invariant
  import rtr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       turn,
  input  logic [2:0] reads_left
);

  turn_reads_done : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    turn |-> (reads_left == 3'd0)
  ) else $fatal(1, "%m: read turn with %0d reads of the chunk before left", $sampled(reads_left));

endmodule

// ============================================================================
// Spare list count
// ============================================================================
// The depth and the count's width come from the buffer controller, so a
// longer list or a wider count needs no change here
module rtr_spare_invariant
  import rtr_pkg::*;
#(
  parameter int DEPTH      = 3,
  parameter int COUNT_BITS = 2
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [NUM_PORTS-1:0][COUNT_BITS-1:0] spare_count,
  input  logic [NUM_PORTS-1:0]                 spare_take,
  input  logic [NUM_PORTS-1:0]                 spare_add
);

  initial begin
    if (DEPTH > (1 << COUNT_BITS) - 1) begin
      $fatal(1, "%m: a count of %0d bits cannot hold a full list of %0d spares", COUNT_BITS, DEPTH);
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    no_take_from_empty : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      spare_take[port] |-> (spare_count[port] != '0)
    ) else $fatal(1, "%m: input %0d takes a spare from an empty list", port);

    no_add_to_full : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      spare_add[port] |-> (int'(spare_count[port]) - int'(spare_take[port]) < DEPTH)
    ) else $fatal(1, "%m: input %0d adds a spare to a full list of %0d (count %0d, take %0d)", port, DEPTH,
                  $sampled(spare_count[port]), $sampled(spare_take[port]));

    count_within_list : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      int'(spare_count[port]) <= DEPTH
    ) else $fatal(1, "%m: input %0d counts %0d spares in a list of %0d", port, $sampled(spare_count[port]),
                  DEPTH);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
// The netlists hold none of these modules, so the binds find no target there
bind rtr_switch_alloc rtr_hold_invariant u_hold_invariant (
  .clk           (clk),
  .rst_n         (rst_n),
  .held          (held),
  .held_input    (held_input),
  .held_queue    (held_queue),
  .arrival_valid (arrival_valid)
);

bind rtr_buffer_ctrl rtr_link_read_invariant u_link_read_invariant (
  .clk          (clk),
  .rst_n        (rst_n),
  .phase        (phase),
  .stream_chunk (stream_chunk),
  .scan_chunk   (scan_chunk)
);

bind rtr_output_unit rtr_read_turn_invariant u_read_turn_invariant (
  .clk        (clk),
  .rst_n      (rst_n),
  .turn       (turn),
  .reads_left (reads_left)
);

bind rtr_buffer_ctrl rtr_spare_invariant #(
  .DEPTH      ($size(spare_list, 2)),
  .COUNT_BITS ($bits(spare_count[0]))
) u_spare_invariant (
  .clk         (clk),
  .rst_n       (rst_n),
  .spare_count (spare_count),
  .spare_take  (spare_take),
  .spare_add   (alloc_grant | refill)
);
