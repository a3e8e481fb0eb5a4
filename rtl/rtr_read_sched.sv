// ============================================================================
// rtr_read_sched.sv : read turns, one per output, and bank addresses
// ============================================================================
module rtr_read_sched
  import rtr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [NUM_PORTS-1:0]              request_valid,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0] request_chunk,

  output logic [NUM_BANKS-1:0]              bank_read,
  output logic [NUM_BANKS-1:0][CHUNK_W-1:0] bank_addr
);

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
  // One chunk address per output, held for its eight reads
  // ==========================================================================
  // An output asks only in its own turn, so every request is served. The
  // address is registered before it reaches the banks, which takes the bank
  // address pins and the wires to the bank block out of the read choice.
  logic [NUM_PORTS-1:0]              held_read;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] held_addr;

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_out
    logic [2:0] flits_left;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flits_left     <= '0;
        held_read[out] <= 1'b0;
      end else if (request_valid[out]) begin
        flits_left     <= 3'd7;
        held_read[out] <= 1'b1;
      end else begin
        flits_left     <= (flits_left != 3'd0) ? flits_left - 3'd1 : 3'd0;
        held_read[out] <= (flits_left != 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid[out]) begin
        held_addr[out] <= request_chunk[out];
      end
    end
  end

  // ==========================================================================
  // Read turns
  // ==========================================================================
  // In each cycle output j addresses bank (phase + j) mod 8
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [PORT_W-1:0] out;

    assign out             = PORT_W'(bank) - phase;
    assign bank_read[bank] = held_read[out];
    assign bank_addr[bank] = held_addr[out];
  end

endmodule
