// ============================================================================
// rtr_pkg.sv : router constants and header fields
// ============================================================================
package rtr_pkg;

  // Ports
  localparam int NUM_PORTS   = 8;
  localparam int NUM_LINKS   = 6;
  localparam int PORT_XP     = 0;
  localparam int PORT_XM     = 1;
  localparam int PORT_YP     = 2;
  localparam int PORT_YM     = 3;
  localparam int PORT_ZP     = 4;
  localparam int PORT_ZM     = 5;
  localparam int PORT_MU0    = 6;
  localparam int PORT_MU1    = 7;

  // Flits, chunks and buffer
  localparam int FLIT_W          = 64;
  localparam int FLITS_PER_CHUNK = 8;
  localparam int NUM_CHUNKS      = 128;
  localparam int CHUNK_W         = 7;
  localparam int NUM_BANKS       = 8;
  localparam int BANK_W          = 3;
  localparam int MAX_PKT_CHUNKS  = 4;

  // Virtual channels
  localparam int NUM_VCS    = 3;
  localparam int VC_W       = 2;
  localparam int VC_ADAPT   = 0;
  localparam int VC_ESC1    = 1;
  localparam int VC_ESC2    = 2;

  // Coordinates
  localparam int COORD_W    = 6;
  localparam int RING_W     = 7;

  // Header fields (flit 0)
  localparam int HDR_DX_LSB  = 0;
  localparam int HDR_DY_LSB  = 6;
  localparam int HDR_DZ_LSB  = 12;
  localparam int HDR_IX_LSB  = 18;
  localparam int HDR_IY_LSB  = 24;
  localparam int HDR_IZ_LSB  = 30;
  localparam int HDR_IVALID  = 36;
  localparam int HDR_VC_LSB  = 37;
  localparam int HDR_LEN_LSB = 39;

  // Credit return after a core reset
  localparam int RESET_CREDIT_HOLD = 32;

  // Widths
  localparam int PORT_W  = 3;
  localparam int LEN_W   = 2;
  localparam int COUNT_W = 16;

  // Reservations in chunks. The minimums add up to the whole buffer, so a
  // configuration that passes the check holds exactly these values.
  localparam int RESV_ADAPT    = 4;
  localparam int RESV_ESCAPE   = 8;
  localparam int RESV_INJECT   = 4;
  localparam int RESV_LINK     = RESV_ADAPT + 2 * RESV_ESCAPE;

  // Spares per input. The allocator keeps two, and chunks freed before
  // their link was known can add two more.
  localparam int SPARE_CHUNKS  = 2;
  localparam int SPARE_SLOTS   = 4;
  localparam int SPARE_W       = 3;

  // Departure queue depths and output credit counters
  localparam int EJECT_QUEUE = 8;
  localparam int CREDIT_W    = 5;

  // Arrival queue entry
  localparam int ENTRY_CHUNK_LSB  = 0;
  localparam int ENTRY_LAST_LSB   = 7;
  localparam int ARRIVE_PHASE2    = 9;
  localparam int ARRIVE_PROD_LSB  = 10;
  localparam int ARRIVE_ESC_LSB   = 16;
  localparam int ARRIVE_W         = 19;

  // Departure queue entry
  localparam int DEPART_INPUT_LSB = 9;
  localparam int DEPART_VC_LSB    = 12;
  localparam int DEPART_W         = 14;

  // Staging line behind each input's bus, and the stage that the bypass taps
  localparam int STAGE_DEPTH      = 7;
  localparam int BYPASS_STAGE     = 3;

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

endpackage
