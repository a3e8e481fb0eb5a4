// ============================================================================
// rtr_read_sched.sv : read slots, one per input phase
// ============================================================================
module rtr_read_sched
  import rtr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [NUM_PORTS-1:0]              request_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]  request_input,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0] request_chunk,
  output logic [NUM_PORTS-1:0]              request_grant,

  output logic [NUM_BANKS-1:0]              bank_read,
  output logic [NUM_BANKS-1:0][CHUNK_W-1:0] bank_addr
);

  // Round robin from the pointer, one-hot
  function automatic logic [NUM_PORTS-1:0] pick(input logic [NUM_PORTS-1:0] request,
                                                input logic [PORT_W-1:0]    first);
    logic [NUM_PORTS-1:0] upper;
    logic [NUM_PORTS-1:0] pool;
    logic [NUM_PORTS-1:0] chosen;
    upper  = request & ~((NUM_PORTS'(1) << first) - NUM_PORTS'(1));
    pool   = (upper != '0) ? upper : request;
    chosen = '0;
    for (int k = NUM_PORTS - 1; k >= 0; k--) begin
      if (pool[k]) begin
        chosen    = '0;
        chosen[k] = 1'b1;
      end
    end
    return chosen;
  endfunction

  // ==========================================================================
  // Bank phase
  // ==========================================================================
  // A copy of the buffer controller's phase, kept here for fanout
  logic [BANK_W-1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + BANK_W'(1);
    end
  end

  // ==========================================================================
  // One read slot per input, on bank (phase + i - 1) mod 8
  // ==========================================================================
  logic [NUM_PORTS-1:0]                 slot_read;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]    slot_addr;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  slot_grant;

  for (genvar slot = 0; slot < NUM_PORTS; slot++) begin : g_slot
    logic [NUM_PORTS-1:0] asking;
    logic [NUM_PORTS-1:0] winner;
    logic [2:0]           flits_left;
    logic [CHUNK_W-1:0]   chunk;
    logic [CHUNK_W-1:0]   start_chunk;
    logic [PORT_W-1:0]    pointer;
    logic                 idle;
    logic                 start;

    for (genvar out = 0; out < NUM_PORTS; out++) begin : g_asking
      assign asking[out] = request_valid[out] && (request_input[out] == PORT_W'(slot));
    end

    // A slot is held for the eight flits of one chunk
    assign winner           = pick(asking, pointer);
    assign idle             = (flits_left == 3'd0);
    assign start            = idle && (asking != '0);
    assign slot_grant[slot] = idle ? winner : '0;
    assign slot_read[slot]  = start || !idle;
    assign slot_addr[slot]  = start ? start_chunk : chunk;

    always_comb begin
      start_chunk = '0;
      for (int out = 0; out < NUM_PORTS; out++) begin
        if (winner[out]) begin
          start_chunk = start_chunk | request_chunk[out];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flits_left <= '0;
        pointer    <= '0;
      end else if (start) begin
        flits_left <= 3'd7;
        for (int out = 0; out < NUM_PORTS; out++) begin
          if (winner[out]) begin
            pointer <= PORT_W'(out + 1);
          end
        end
      end else if (!idle) begin
        flits_left <= flits_left - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        chunk <= start_chunk;
      end
    end
  end

  // Outputs only ask in their chunk's turn, so a busy slot denies them
  always_comb begin
    request_grant = '0;
    for (int slot = 0; slot < NUM_PORTS; slot++) begin
      request_grant = request_grant | slot_grant[slot];
    end
  end

  // ==========================================================================
  // Bank addresses, one cycle after the choice
  // ==========================================================================
  // The slot choice is registered before it reaches the banks, which takes
  // the bank address pins and the wires to the bank block out of the read
  // choice. Bank b reads slot (b - phase + 2) mod 8 one cycle later.
  logic [NUM_PORTS-1:0]              held_read;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] held_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_read <= '0;
    end else begin
      held_read <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    held_addr <= slot_addr;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [PORT_W-1:0] slot;

    assign slot            = PORT_W'(bank) - phase + PORT_W'(2);
    assign bank_read[bank] = held_read[slot];
    assign bank_addr[bank] = held_addr[slot];
  end

endmodule
