// ============================================================================
// rtr_input_unit.sv : input register, header checks and write staging
// ============================================================================
module rtr_input_unit
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             ports_open,
  input  logic                             credit_start,
  input  logic                             bypass_kill,
  input  logic [3*COORD_W-1:0]             node,
  input  logic [3*RING_W-1:0]              ring,

  input  logic                             in_valid,
  input  logic [FLIT_W-1:0]                in_flit,
  output logic                             in_credit,
  output logic [VC_W-1:0]                  in_credit_vc,

  input  logic [CHUNK_W-1:0]               spare_chunk,
  output logic                             spare_take,

  output logic                             arrive_valid,
  output logic [VC_W-1:0]                  arrive_vc,
  output logic [ARRIVE_W-1:0]              arrive_entry,

  output logic                             bus_valid,
  output logic                             bus_store,
  output logic [2:0]                       bus_index,
  output logic [CHUNK_W-1:0]               bus_chunk,
  output logic [FLIT_W-1:0]                bus_flit,
  output logic                             bus_start,
  output logic                             bus_link,
  output logic [CHUNK_W-1:0]               bus_prev,

  input  logic [NUM_PORTS-1:0]             free_valid,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0] free_input,
  input  logic [NUM_PORTS-1:0][VC_W-1:0]   free_vc,
  input  logic [NUM_PORTS-1:0][LEN_W-1:0]  free_extra,

  output logic [COUNT_W-1:0]               header_errors,
  output logic [COUNT_W-1:0]               credit_errors
);

  localparam bit IS_LINK = (PORT < NUM_LINKS);
  localparam int VCS     = IS_LINK ? NUM_VCS : 1;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic              flit_valid;
  logic [FLIT_W-1:0] flit;

  always_ff @(posedge clk) begin
    flit_valid <= in_valid;
    flit       <= in_flit;
  end

  // ==========================================================================
  // Header decode and checks
  // ==========================================================================
  logic [3*COORD_W-1:0] destination;
  logic [3*COORD_W-1:0] intermediate;
  logic                 intermediate_valid;
  logic [VC_W-1:0]      header_vc;
  logic [LEN_W-1:0]     header_last;
  logic                 swap;
  logic                 toward_intermediate;
  logic [3*COORD_W-1:0] target;
  logic                 destination_ok;
  logic                 intermediate_ok;
  logic                 bad_header;

  assign destination        = flit[HDR_DX_LSB +: 3*COORD_W];
  assign intermediate       = flit[HDR_IX_LSB +: 3*COORD_W];
  assign intermediate_valid = flit[HDR_IVALID];
  assign header_vc          = IS_LINK ? flit[HDR_VC_LSB +: VC_W] : '0;
  assign header_last        = flit[HDR_LEN_LSB +: LEN_W];

  assign swap                = intermediate_valid && (intermediate == node);
  assign toward_intermediate = intermediate_valid && !swap;
  assign target              = toward_intermediate ? intermediate : destination;

  always_comb begin
    destination_ok  = 1'b1;
    intermediate_ok = 1'b1;
    for (int dim = 0; dim < 3; dim++) begin
      if ({1'b0, destination[dim*COORD_W +: COORD_W]} >= ring[dim*RING_W +: RING_W]) begin
        destination_ok = 1'b0;
      end
      if ({1'b0, intermediate[dim*COORD_W +: COORD_W]} >= ring[dim*RING_W +: RING_W]) begin
        intermediate_ok = 1'b0;
      end
    end
  end

  assign bad_header = !destination_ok
                   || (intermediate_valid && !intermediate_ok)
                   || (IS_LINK && (header_vc == 2'd3));

  // Route
  logic [5:0]        productive;
  logic [PORT_W-1:0] escape_port;

  rtr_route u_route (
    .target      (target),
    .node        (node),
    .ring        (ring),
    .productive  (productive),
    .escape_port (escape_port)
  );

  // ==========================================================================
  // Packet framing and sender credit
  // ==========================================================================
  logic               in_packet;
  logic [2:0]         flit_index;
  logic [LEN_W-1:0]   chunks_left;
  logic [VC_W-1:0]    packet_vc;
  logic               packet_keep;
  logic               chunk_keep;
  logic [CHUNK_W-1:0] current_chunk;

  logic [VCS-1:0][3:0] balance;
  logic [VCS-1:0][3:0] pending;

  logic               accept;
  logic               header;
  logic               chunk_start;
  logic [VC_W-1:0]    chunk_vc;
  logic [3:0]         chunk_balance;
  logic               paid_chunk;
  logic               keep_chunk;
  logic               consume;
  logic               missing_credit;
  logic               short_escape;
  logic               packet_bypass;
  logic               bypassed;
  logic [2:0]         head_age;

  assign accept      = flit_valid && ports_open;
  assign header      = !in_packet;
  assign chunk_start = accept && (flit_index == 3'd0);
  assign chunk_vc    = header ? header_vc : packet_vc;

  always_comb begin
    chunk_balance = '0;
    for (int vc = 0; vc < VCS; vc++) begin
      if (chunk_vc == VC_W'(vc)) begin
        chunk_balance = balance[vc];
      end
    end
  end

  // A torus sender needs credit for the whole packet before the head leaves,
  // four chunks on an escape VC. One that sends without it spends what it
  // holds on the first chunks, and only those are refunded, so credits
  // returned meanwhile do not pay for the rest. Injection pays chunk by chunk.
  logic               illegal_chunk;
  logic               escape_chunk;
  logic               whole_ok;
  logic [LEN_W-1:0]   paid_left;

  assign illegal_chunk  = IS_LINK && (chunk_vc == 2'd3);
  assign escape_chunk   = IS_LINK && (chunk_vc != VC_W'(VC_ADAPT));
  assign whole_ok       = !IS_LINK || (chunk_balance > (escape_chunk ? 4'(MAX_PKT_CHUNKS - 1) : 4'(header_last)));
  assign paid_chunk     = !illegal_chunk && ((header || !IS_LINK) ? (chunk_balance != '0) : (paid_left != '0));
  assign keep_chunk     = chunk_start && paid_chunk && (header ? (whole_ok && !bad_header) : packet_keep);
  assign consume        = chunk_start && paid_chunk;
  assign missing_credit = chunk_start && !paid_chunk && !illegal_chunk;

  // An escape packet whose balance covers its length but not the four that
  // it is charged is discarded, refunded and counted once
  assign short_escape = chunk_start && header && escape_chunk && !illegal_chunk
                     && (chunk_balance > 4'(header_last)) && !whole_ok;

  // A bypass is known two or three cycles after the head was decoded. A
  // bypassed head leaves the front spare in place, and the later chunks of
  // its packet take none.
  assign bypassed = !header && (packet_bypass || bypass_kill);

  assign spare_take = (keep_chunk && !header && !packet_bypass)
                   || (head_age[2] && !packet_bypass && !bypass_kill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_age      <= '0;
      packet_bypass <= 1'b0;
    end else begin
      head_age <= {head_age[1:0], keep_chunk && header};
      if (chunk_start && header) begin
        packet_bypass <= 1'b0;
      end else if (bypass_kill) begin
        packet_bypass <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      flit_index    <= '0;
      chunks_left   <= '0;
      packet_vc     <= '0;
      paid_left     <= '0;
      packet_keep   <= 1'b0;
      chunk_keep    <= 1'b0;
      current_chunk <= '0;
    end else if (accept) begin
      flit_index <= flit_index + 3'd1;

      if (chunk_start) begin
        packet_keep <= keep_chunk;
        chunk_keep  <= keep_chunk;
      end

      if (header) begin
        paid_left <= (chunk_balance > 4'(header_last)) ? header_last
                   : ((chunk_balance != '0) ? LEN_W'(chunk_balance - 4'd1) : '0);
      end else if (chunk_start && (paid_left != '0)) begin
        paid_left <= paid_left - LEN_W'(1);
      end

      if (keep_chunk) begin
        current_chunk <= spare_chunk;
      end

      if (header) begin
        in_packet   <= 1'b1;
        packet_vc   <= header_vc;
        chunks_left <= header_last;
      end else if (flit_index == 3'd7) begin
        if (chunks_left == '0) begin
          in_packet <= 1'b0;
        end else begin
          chunks_left <= chunks_left - LEN_W'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Arrival queue entry
  // ==========================================================================
  assign arrive_valid = keep_chunk && header;
  assign arrive_vc    = header_vc;

  always_comb begin
    arrive_entry                                  = '0;
    arrive_entry[ENTRY_CHUNK_LSB +: CHUNK_W]      = spare_chunk;
    arrive_entry[ENTRY_LAST_LSB +: LEN_W]         = header_last;
    arrive_entry[ARRIVE_PHASE2]                   = !toward_intermediate;
    arrive_entry[ARRIVE_PROD_LSB +: 6]            = productive;
    arrive_entry[ARRIVE_ESC_LSB +: PORT_W]        = escape_port;
  end

  // ==========================================================================
  // Bus to the staging line
  // ==========================================================================
  logic bus_clk;

  rtr_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  // The forwarded header loses its intermediate-valid bit at the swap
  always_ff @(posedge bus_clk) begin
    bus_flit             <= flit;
    bus_flit[HDR_IVALID] <= flit[HDR_IVALID] && !(header && swap);
    bus_chunk            <= chunk_start ? spare_chunk : current_chunk;
    bus_prev             <= current_chunk;
    bus_index            <= flit_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_store <= 1'b0;
      bus_start <= 1'b0;
      bus_link  <= 1'b0;
    end else begin
      bus_valid <= chunk_start ? keep_chunk : (accept && chunk_keep);
      bus_store <= (chunk_start ? keep_chunk : (accept && chunk_keep)) && !bypassed;
      bus_start <= keep_chunk && !bypassed;
      bus_link  <= keep_chunk && !header && !bypassed;
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================
  logic [VCS-1:0][3:0] freed;
  logic [VCS-1:0][3:0] refund;
  logic [VCS-1:0]      send;
  logic [VCS-1:0]      taken;
  logic [VCS-1:0][3:0] charged;
  logic [VC_W-1:0]     send_vc;

  // One credit per freed chunk, and the rest of four with the last chunk of
  // an escape packet
  always_comb begin
    freed = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (free_valid[port] && (free_input[port] == PORT_W'(PORT)) && (free_vc[port] == VC_W'(vc))) begin
          freed[vc] = freed[vc] + 4'd1 + 4'(free_extra[port]);
        end
      end
    end
  end

  // Lowest VC first, so the reset credits leave in VC order
  always_comb begin
    send    = '0;
    send_vc = '0;
    for (int vc = 0; vc < VCS; vc++) begin
      if (ports_open && (pending[vc] != '0) && (send == '0)) begin
        send[vc] = 1'b1;
        send_vc  = VC_W'(vc);
      end
    end
  end

  for (genvar vc = 0; vc < VCS; vc++) begin : g_vc
    localparam int RESERVED = (vc == 0) ? (IS_LINK ? RESV_ADAPT : RESV_INJECT) : RESV_ESCAPE;

    assign taken[vc] = consume && (chunk_vc == VC_W'(vc));

    // An escape head that finds four credits takes the rest of the four at
    // once. A bad header refunds all four, because its sender spent four.
    if (IS_LINK && (vc != VC_ADAPT)) begin : g_escape
      assign charged[vc] = (taken[vc] && header && whole_ok) ? 4'(MAX_PKT_CHUNKS) - 4'(header_last)
                                                            : 4'(taken[vc]);
    end else begin : g_adapt
      assign charged[vc] = 4'(taken[vc]);
    end

    assign refund[vc] = keep_chunk ? '0 : charged[vc];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[vc] <= '0;
        balance[vc] <= '0;
      end else begin
        if (credit_start) begin
          pending[vc] <= 4'(RESERVED);
        end else begin
          pending[vc] <= pending[vc] + freed[vc] + refund[vc] - 4'(send[vc]);
        end
        balance[vc] <= balance[vc] + 4'(send[vc]) - charged[vc];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit    <= 1'b0;
      in_credit_vc <= '0;
    end else begin
      in_credit    <= |send;
      in_credit_vc <= send_vc;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================
  logic header_error;
  logic credit_error;

  assign header_error = chunk_start && header && bad_header;
  assign credit_error = missing_credit || short_escape || (flit_valid && !ports_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_errors <= '0;
      credit_errors <= '0;
    end else begin
      if (header_error && (header_errors != '1)) begin
        header_errors <= header_errors + COUNT_W'(1);
      end
      if (credit_error && (credit_errors != '1)) begin
        credit_errors <= credit_errors + COUNT_W'(1);
      end
    end
  end

endmodule
