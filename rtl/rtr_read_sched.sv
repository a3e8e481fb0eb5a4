// ============================================================================
// rtr_read_sched.sv : read slots, one per input phase
// ============================================================================
module rtr_read_sched
  import rtr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [BANK_W-1:0]                 phase,

  input  logic [NUM_PORTS-1:0]              request_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]  request_input,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0] request_chunk,
  output logic [NUM_PORTS-1:0]              request_grant,

  output logic [NUM_BANKS-1:0]              bank_read,
  output logic [NUM_BANKS-1:0][CHUNK_W-1:0] bank_addr
);

  // Round robin from the pointer
  function automatic logic [PORT_W:0] pick(input logic [NUM_PORTS-1:0] request,
                                           input logic [PORT_W-1:0]    first);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] pool;
    logic [PORT_W-1:0]    index;
    upper = request & ~((NUM_PORTS'(1) << first) - NUM_PORTS'(1));
    pool  = (upper != '0) ? upper : request;
    index = '0;
    for (int k = NUM_PORTS - 1; k >= 0; k--) begin
      if (pool[k]) begin
        index = PORT_W'(k);
      end
    end
    return {|request, index};
  endfunction

  // ==========================================================================
  // One read slot per input, on bank (phase + i - 1) mod 8
  // ==========================================================================
  logic [NUM_PORTS-1:0]              slot_idle;
  logic [NUM_PORTS-1:0]              slot_read;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] slot_addr;
  logic [NUM_PORTS-1:0][PORT_W:0]    slot_winner;

  for (genvar slot = 0; slot < NUM_PORTS; slot++) begin : g_slot
    logic [NUM_PORTS-1:0] asking;
    logic [2:0]           flits_left;
    logic [CHUNK_W-1:0]   chunk;
    logic [PORT_W-1:0]    pointer;
    logic                 start;

    for (genvar out = 0; out < NUM_PORTS; out++) begin : g_asking
      assign asking[out] = request_valid[out] && (request_input[out] == PORT_W'(slot));
    end

    // A slot is held for the eight flits of one chunk
    assign slot_winner[slot] = pick(asking, pointer);
    assign slot_idle[slot]   = (flits_left == 3'd0);
    assign start             = slot_idle[slot] && slot_winner[slot][PORT_W];
    assign slot_read[slot]   = start || (flits_left != 3'd0);
    assign slot_addr[slot]   = start ? request_chunk[slot_winner[slot][PORT_W-1:0]] : chunk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flits_left <= '0;
        pointer    <= '0;
      end else if (start) begin
        flits_left <= 3'd7;
        pointer    <= slot_winner[slot][PORT_W-1:0] + PORT_W'(1);
      end else if (flits_left != 3'd0) begin
        flits_left <= flits_left - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        chunk <= request_chunk[slot_winner[slot][PORT_W-1:0]];
      end
    end
  end

  // Outputs only ask when their chunk lines up, so a busy slot denies them
  always_comb begin
    request_grant = '0;
    for (int out = 0; out < NUM_PORTS; out++) begin
      if (request_valid[out]
          && slot_idle[request_input[out]]
          && (slot_winner[request_input[out]][PORT_W-1:0] == PORT_W'(out))) begin
        request_grant[out] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bank b serves slot (b - phase + 1) mod 8
  // ==========================================================================
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [PORT_W-1:0] slot;

    assign slot            = PORT_W'(bank) - phase + PORT_W'(1);
    assign bank_read[bank] = slot_read[slot];
    assign bank_addr[bank] = slot_addr[slot];
  end

endmodule
