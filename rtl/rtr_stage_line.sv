// ============================================================================
// rtr_stage_line.sv : input staging line, write turn and bypass tap
// ============================================================================
module rtr_stage_line
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bypass_kill,

  input  logic                bus_valid,
  input  logic                bus_store,
  input  logic [2:0]          bus_index,
  input  logic [CHUNK_W-1:0]  bus_chunk,
  input  logic [FLIT_W-1:0]   bus_flit,
  input  logic                bus_start,
  input  logic                bus_link,
  input  logic [CHUNK_W-1:0]  bus_prev,

  output logic                write_valid,
  output logic [CHUNK_W-1:0]  write_chunk,
  output logic [FLIT_W-1:0]   write_flit,

  output logic                write_start,
  output logic                write_link,
  output logic [CHUNK_W-1:0]  write_prev,

  output logic                tap_valid,
  output logic [FLIT_W-1:0]   tap_flit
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
  // Stages, the bus first
  // ==========================================================================
  logic [STAGE_DEPTH:0]              valid;
  logic [STAGE_DEPTH:0]              store;
  logic [STAGE_DEPTH:0][2:0]         index;
  logic [STAGE_DEPTH:0][CHUNK_W-1:0] chunk;
  logic [STAGE_DEPTH:0][FLIT_W-1:0]  flit;
  logic [STAGE_DEPTH:0]              chosen;
  logic [STAGE_DEPTH-1:0]            move;
  logic [BANK_W-1:0]                 lane;

  assign valid[0] = bus_valid;
  assign store[0] = bus_store;
  assign index[0] = bus_index;
  assign chunk[0] = bus_chunk;
  assign flit[0]  = bus_flit;

  // The crossbar registers this cycle's choice, and bank (phase + 1 + PORT)
  // is this input's write turn in the next cycle.
  assign lane = phase + BANK_W'(PORT + 1);

  for (genvar stage = 0; stage <= STAGE_DEPTH; stage++) begin : g_choose
    assign chosen[stage] = store[stage] && (index[stage] == lane);
  end

  // Every flit reaches the bypass tap. Beyond it, only flits that still
  // wait for their lane move on.
  for (genvar stage = 0; stage < STAGE_DEPTH; stage++) begin : g_move
    if (stage < BYPASS_STAGE) begin : g_tap
      assign move[stage] = valid[stage];
    end else begin : g_wait
      assign move[stage] = store[stage] && !chosen[stage];
    end
  end

  for (genvar stage = 1; stage <= STAGE_DEPTH; stage++) begin : g_stage
    logic               stage_clk;
    logic [2:0]         stage_index;
    logic [CHUNK_W-1:0] stage_chunk;
    logic [FLIT_W-1:0]  stage_flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
        store[stage] <= 1'b0;
      end else begin
        valid[stage] <= move[stage-1];
        store[stage] <= move[stage-1] && store[stage-1] && !chosen[stage-1];
      end
    end

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (move[stage-1]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_index <= index[stage-1];
      stage_chunk <= chunk[stage-1];
      stage_flit  <= flit[stage-1];
    end

    assign index[stage] = stage_index;
    assign chunk[stage] = stage_chunk;
    assign flit[stage]  = stage_flit;
  end

  // ==========================================================================
  // Write to the crossbar
  // ==========================================================================
  logic [2:0] chosen_index;

  always_comb begin
    write_chunk  = '0;
    write_flit   = '0;
    chosen_index = '0;
    for (int stage = 0; stage <= STAGE_DEPTH; stage++) begin
      if (chosen[stage]) begin
        write_chunk  = write_chunk | chunk[stage];
        write_flit   = write_flit | flit[stage];
        chosen_index = chosen_index | index[stage];
      end
    end
  end

  assign write_valid = |chosen;

  // ==========================================================================
  // Chunk start, with the write of flit 0
  // ==========================================================================
  // Flit 0 of one chunk at most is in the line, so one record serves. A
  // bypassed head is known one cycle after its flit 0 was on the bus, and its
  // start is dropped there.
  logic               record_valid;
  logic               record_link;
  logic [CHUNK_W-1:0] record_prev;
  logic               start_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (bus_valid && bus_start) begin
      record_valid <= 1'b1;
    end else if (bypass_kill) begin
      record_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid && bus_start) begin
      record_link <= bus_link;
      record_prev <= bus_prev;
    end
  end

  assign start_known = chosen[0] ? bus_start : record_valid;
  assign write_start = write_valid && (chosen_index == 3'd0) && start_known && !bypass_kill;
  assign write_link  = chosen[0] ? bus_link : record_link;
  assign write_prev  = chosen[0] ? bus_prev : record_prev;

  // ==========================================================================
  // Bypass tap
  // ==========================================================================
  assign tap_valid = valid[BYPASS_STAGE];
  assign tap_flit  = flit[BYPASS_STAGE];

endmodule
