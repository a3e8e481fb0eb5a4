// ============================================================================
// rtr_output_unit.sv : packet streaming, VC rewrite and output credits
// ============================================================================
module rtr_output_unit
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              bypass_valid,
  input  logic                              bypass_late,
  input  logic [VC_W-1:0]                   bypass_vc,
  input  logic [DEPART_W-1:0]               bypass_entry,
  input  logic [NUM_PORTS-1:0]              tap_valid,

  input  logic [NUM_VCS-1:0]                departure_valid,
  input  logic [NUM_VCS-1:0]                departure_started,
  input  logic [NUM_VCS-1:0][DEPART_W-1:0]  departure_entry,
  output logic [NUM_VCS-1:0]                departure_pop,

  input  logic                              scan_linked,
  input  logic [CHUNK_W-1:0]                scan_next,
  input  logic                              link_write,
  input  logic [PORT_W-1:0]                 link_source,
  input  logic [CHUNK_W-1:0]                link_prev,
  input  logic [CHUNK_W-1:0]                link_next,

  output logic                              request_valid,
  output logic [CHUNK_W-1:0]                request_chunk,
  output logic [NUM_BANKS-1:0]              bank_select,
  output logic [NUM_PORTS-1:0]              tap_select,
  input  logic [FLIT_W-1:0]                 read_data,

  output logic                              free_valid,
  output logic                              free_pass,
  output logic [CHUNK_W-1:0]                free_chunk,
  output logic [PORT_W-1:0]                 free_input,
  output logic [VC_W-1:0]                   free_vc,
  output logic [LEN_W-1:0]                  free_extra,
  output logic                              free_await,

  input  logic                              reserve_valid,
  input  logic [VC_W-1:0]                   reserve_vc,
  input  logic [LEN_W-1:0]                  reserve_last,
  output logic [NUM_VCS-1:0][CREDIT_W-1:0]  credit,
  output logic                              stream_idle,
  output logic [NUM_PORTS-1:0]              stream_free,
  output logic [NUM_PORTS-1:0]              stream_pass,
  output logic [NUM_PORTS-1:0]              stream_pass_late,
  output logic [4:0]                        stream_left,
  output logic [CHUNK_W-1:0]                stream_chunk,

  output logic                              out_valid,
  output logic [FLIT_W-1:0]                 out_flit,
  input  logic                              out_credit,
  input  logic [VC_W-1:0]                   out_credit_vc
);

  localparam bit IS_LINK = (PORT < NUM_LINKS);
  localparam int VCS     = IS_LINK ? NUM_VCS : 1;

  // ==========================================================================
  // Bank phase and read turn
  // ==========================================================================
  // Each output counts the phase itself. The copy is equal to the buffer
  // controller's, and keeps the read choice off one register of high fanout.
  // A choice reads bank (phase + 1 + PORT) in the next cycle, so a chunk
  // starts in bank 0 when the phase stands at 7 - PORT.
  localparam logic [BANK_W-1:0] TURN = BANK_W'(NUM_BANKS - 1 - PORT);

  logic [BANK_W-1:0] phase;
  logic              turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + BANK_W'(1);
    end
  end

  assign turn = (phase == TURN);

  // ==========================================================================
  // Packet in progress
  // ==========================================================================
  logic               active;
  logic               bypass;
  logic [CHUNK_W-1:0] current_chunk;
  logic [PORT_W-1:0]  current_input;
  logic [VC_W-1:0]    current_vc;
  logic [VC_W-1:0]    out_vc;
  logic [LEN_W-1:0]   chunks_left;
  logic [LEN_W-1:0]   escape_extra;
  logic [2:0]         reads_left;
  logic [2:0]         pass_index;
  logic               pass_first;
  logic               next_valid;
  logic [CHUNK_W-1:0] next_chunk;

  // A bypass granted on time waits here one cycle, so that every bypassed
  // packet starts three cycles after its head was on the bus
  logic                pending;
  logic [VC_W-1:0]     pending_vc;
  logic [DEPART_W-1:0] pending_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= bypass_valid && !bypass_late;
    end
  end

  always_ff @(posedge clk) begin
    pending_vc    <= bypass_vc;
    pending_entry <= bypass_entry;
  end

  assign stream_chunk  = current_chunk;

  // ==========================================================================
  // Next banked packet
  // ==========================================================================
  // A head is ready in this output's turn once its flit 0 is written
  logic [VCS-1:0]      head_ready;
  logic [VCS-1:0]      head_pick;
  logic [1:0]          vc_pointer;
  logic [VC_W-1:0]     head_vc;
  logic                head_any;
  logic [DEPART_W-1:0] head;

  for (genvar vc = 0; vc < VCS; vc++) begin : g_ready
    assign head_ready[vc] = departure_valid[vc] && departure_started[vc] && turn;
  end

  // Round robin over the VCs
  always_comb begin
    head_pick = '0;
    for (int first = 0; first < VCS; first++) begin
      if (vc_pointer == 2'(first)) begin
        for (int step = VCS - 1; step >= 0; step--) begin
          if (head_ready[(first + step) % VCS]) begin
            head_pick                      = '0;
            head_pick[(first + step) % VCS] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    head     = '0;
    head_vc  = '0;
    head_any = |head_pick;
    for (int vc = 0; vc < VCS; vc++) begin
      if (head_pick[vc]) begin
        head    = head | departure_entry[vc];
        head_vc = head_vc | VC_W'(vc);
      end
    end
  end

  // ==========================================================================
  // Bypass
  // ==========================================================================
  // A bypassed packet streams from its input's tap as its flits arrive. The
  // allocator grants a bypass only when the packet on this output passes its
  // last flit at the latest in the cycle in which the new one starts. The
  // tap select is one-hot only while a bypassed packet streams.
  logic start_bypass;
  logic passing;
  logic pass_chunk_end;
  logic pass_end;

  assign passing        = |(tap_valid & tap_select);
  assign pass_chunk_end = passing && (pass_index == 3'd7);
  assign pass_end       = pass_chunk_end && (chunks_left == '0);

  // ==========================================================================
  // Read requests
  // ==========================================================================
  // A later chunk is read in the next turn once the previous chunk links to
  // it. Each output owns its turn, so every request is served.
  logic want_head;
  logic want_next;

  assign want_head = !active && head_any;
  assign want_next = active && !bypass && (reads_left == 3'd0) && next_valid && turn;

  assign request_valid = want_head || want_next;
  assign request_chunk = active ? next_chunk : head[ENTRY_CHUNK_LSB +: CHUNK_W];

  // Next chunk from the link broadcast, or from the shared link read in this
  // output's turn when the broadcast came before the chunk was current
  logic heard;
  logic scanned;
  logic capture;

  assign heard   = link_write && (link_source == current_input) && (link_prev == current_chunk);
  assign scanned = (phase == BANK_W'(PORT)) && scan_linked;
  assign capture = active && (chunks_left != '0) && (heard || scanned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (request_valid) begin
      next_valid <= 1'b0;
    end else if (capture) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_chunk <= heard ? link_next : scan_next;
    end
  end

  assign departure_pop = want_head ? NUM_VCS'(head_pick) : '0;

  // ==========================================================================
  // Output state
  // ==========================================================================
  logic [DEPART_W-1:0] start_entry;
  logic [VC_W-1:0]     start_vc;
  logic [PORT_W-1:0]   bypass_input;
  logic [LEN_W-1:0]    bypass_last;
  logic [VC_W-1:0]     bypass_from;

  assign start_bypass = pending || (bypass_valid && bypass_late);
  assign start_entry  = pending ? pending_entry : bypass_entry;
  assign start_vc     = pending ? pending_vc : bypass_vc;
  assign bypass_input = start_entry[DEPART_INPUT_LSB +: PORT_W];
  assign bypass_last  = start_entry[ENTRY_LAST_LSB +: LEN_W];
  assign bypass_from  = start_entry[DEPART_VC_LSB +: VC_W];

  // Packet, input, length and pass count of the next cycle, which the
  // allocator also sees registered
  logic              next_active;
  logic              next_bypass;
  logic [PORT_W-1:0] next_input;
  logic [LEN_W-1:0]  next_left;
  logic [2:0]        next_pass;

  always_comb begin
    next_active = active;
    next_bypass = bypass;
    next_input  = current_input;
    next_left   = chunks_left;
    next_pass   = pass_index;
    if (start_bypass) begin
      next_active = 1'b1;
      next_bypass = 1'b1;
      next_input  = bypass_input;
      next_left   = bypass_last;
      next_pass   = '0;
    end else if (passing) begin
      next_pass = pass_index + 3'd1;
      if (pass_end) begin
        next_active = 1'b0;
        next_bypass = 1'b0;
      end else if (pass_chunk_end) begin
        next_left = chunks_left - LEN_W'(1);
      end
    end else if (request_valid) begin
      if (active) begin
        next_left = chunks_left - LEN_W'(1);
      end else begin
        next_active = 1'b1;
        next_input  = head[DEPART_INPUT_LSB +: PORT_W];
        next_left   = head[ENTRY_LAST_LSB +: LEN_W];
      end
    end else if ((reads_left == 3'd1) && (chunks_left == '0)) begin
      next_active = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      bypass        <= 1'b0;
      current_input <= '0;
      chunks_left   <= '0;
      pass_index    <= '0;
    end else begin
      active        <= next_active;
      bypass        <= next_bypass;
      current_input <= next_input;
      chunks_left   <= next_left;
      pass_index    <= next_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_chunk <= '0;
      current_vc    <= '0;
      out_vc        <= '0;
      escape_extra  <= '0;
      reads_left    <= '0;
      pass_first    <= 1'b0;
      tap_select    <= '0;
      vc_pointer    <= '0;
    end else if (start_bypass) begin
      current_vc    <= bypass_from;
      out_vc        <= start_vc;
      escape_extra  <= (bypass_from == VC_W'(VC_ADAPT)) ? '0 : LEN_W'(MAX_PKT_CHUNKS - 1) - bypass_last;
      pass_first    <= 1'b1;
      tap_select    <= NUM_PORTS'(1) << bypass_input;
    end else if (passing) begin
      pass_first <= 1'b0;
      if (pass_end) begin
        tap_select <= '0;
      end
    end else if (request_valid) begin
      reads_left    <= 3'd7;
      current_chunk <= request_chunk;
      if (!active) begin
        current_vc    <= head[DEPART_VC_LSB +: VC_W];
        out_vc        <= head_vc;
        escape_extra  <= (head[DEPART_VC_LSB +: VC_W] == VC_W'(VC_ADAPT)) ? '0
                       : LEN_W'(MAX_PKT_CHUNKS - 1) - head[ENTRY_LAST_LSB +: LEN_W];
        vc_pointer    <= (32'(head_vc) + 1 == VCS) ? 2'd0 : 2'(head_vc) + 2'd1;
      end
    end else if (reads_left != 3'd0) begin
      reads_left <= reads_left - 3'd1;
    end
  end

  // ==========================================================================
  // State seen by the allocator
  // ==========================================================================
  // Registered from the next state, so that the allocation sees flops. The
  // output is free for an input when it is idle or streams that input, and
  // open to a bypass of an input when its bypassed packet comes from that
  // input or passes its last flit before a new head arrives: within three
  // cycles for a head on its bus, two for one a cycle later.
  logic              next_pending;
  logic              next_idle;
  logic [PORT_W-1:0] next_owner;
  logic              next_passing;
  logic              next_ending;
  logic              next_ending_late;
  logic [2:0]        next_reads;
  logic [2:0]        next_rest;

  assign next_pending = bypass_valid && !bypass_late;
  assign next_idle    = !next_active && !next_pending;
  assign next_owner   = next_pending ? bypass_entry[DEPART_INPUT_LSB +: PORT_W] : next_input;
  assign next_passing = next_pending || (next_active && next_bypass);
  assign next_ending  = !next_pending && (next_left == '0) && (next_pass >= 3'd5);
  assign next_ending_late = !next_pending && (next_left == '0) && (next_pass[2:1] == 2'b11);

  // Flits left in the packet, for the choice of ejection port
  assign next_reads = request_valid ? 3'd7 : ((reads_left != 3'd0) ? reads_left - 3'd1 : 3'd0);
  assign next_rest  = next_bypass ? ~next_pass : next_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_idle <= 1'b1;
      stream_free <= '1;
      stream_pass      <= '0;
      stream_pass_late <= '0;
      stream_left      <= '0;
    end else begin
      stream_idle <= next_idle;
      if (next_pending) begin
        stream_left <= {bypass_entry[ENTRY_LAST_LSB +: LEN_W], 3'd7};
      end else if (next_active) begin
        stream_left <= {next_left, next_rest};
      end else begin
        stream_left <= '0;
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        stream_free[port] <= next_idle || (next_owner == PORT_W'(port));
        stream_pass[port]      <= next_passing && (next_ending || (next_owner == PORT_W'(port)));
        stream_pass_late[port] <= next_passing && (next_ending_late || (next_owner == PORT_W'(port)));
      end
    end
  end

  // ==========================================================================
  // Frees and passes
  // ==========================================================================
  // A chunk is freed after its last read, so injection credits keep
  // flowing while the rest of a packet is still on its way. If its link is
  // not known then, the free waits for this output's turn on the shared link
  // read. A link missing there can only come later, over the broadcast, so
  // the chunk is marked and goes back to its owner as a spare. A bypassed
  // chunk returns its credit with its last flit and frees nothing.
  logic current_freed;
  logic known;
  logic free_now;
  logic free_late;

  assign known     = next_valid || capture;
  assign free_now  = (reads_left == 3'd1) && ((chunks_left == '0) || known);
  assign free_late = active && !bypass && (reads_left == 3'd0) && !current_freed
                  && (known || (phase == BANK_W'(PORT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid    <= 1'b0;
      free_await    <= 1'b0;
      current_freed <= 1'b0;
    end else begin
      free_valid <= free_now || free_late || pass_chunk_end;
      free_await <= free_late && !known;
      if (request_valid) begin
        current_freed <= 1'b0;
      end else if (free_now || free_late) begin
        current_freed <= 1'b1;
      end
    end
  end

  // A packet that arrived on an escape VC was charged four chunks, and its
  // last chunk returns the difference to its length
  always_ff @(posedge clk) begin
    free_pass  <= pass_chunk_end;
    free_chunk <= current_chunk;
    free_input <= current_input;
    free_vc    <= current_vc;
    free_extra <= (chunks_left == '0) ? escape_extra : '0;
  end

  // ==========================================================================
  // Read data and output register
  // ==========================================================================
  // The read scheduler registers the bank address, so the data of a read
  // chosen in cycle t leave the bank in cycle t + 2, from the bank that the
  // turn addressed in cycle t + 1.
  logic read_valid;
  logic read_header;
  logic data_valid;
  logic data_header;
  logic take;
  logic take_header;
  logic flit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_header <= 1'b0;
      data_valid  <= 1'b0;
      data_header <= 1'b0;
      bank_select <= '0;
    end else begin
      read_valid  <= request_valid || (reads_left != 3'd0);
      read_header <= request_valid && !active;
      data_valid  <= read_valid;
      data_header <= read_header;
      bank_select <= read_valid ? (NUM_BANKS'(1) << (phase + BANK_W'(PORT))) : '0;
    end
  end

  assign take        = data_valid || passing;
  assign take_header = data_header || (passing && pass_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take;
    end
  end

  rtr_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (flit_clk)
  );

  // The header leaves with the VC of the next link, 0 on ejection
  always_ff @(posedge flit_clk) begin
    out_flit <= read_data;
    if (take_header) begin
      out_flit[HDR_VC_LSB +: VC_W] <= IS_LINK ? out_vc : VC_W'(VC_ADAPT);
    end
  end

  // ==========================================================================
  // Downstream credit
  // ==========================================================================
  logic            credit_in;
  logic [VC_W-1:0] credit_in_vc;

  always_ff @(posedge clk) begin
    credit_in    <= out_credit;
    credit_in_vc <= out_credit_vc;
  end

  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_credit
    if (vc < VCS) begin : g_count
      logic returned;
      logic reserved;

      assign returned = credit_in && (!IS_LINK || (credit_in_vc == VC_W'(vc))) && (credit[vc] != '1);
      assign reserved = reserve_valid && (reserve_vc == VC_W'(vc));

      // The four possible reservations are subtracted ahead of the grant,
      // which arrives late in the cycle. An escape VC spends four chunks on
      // every packet.
      logic [CREDIT_W-1:0]                      kept;
      logic [MAX_PKT_CHUNKS-1:0][CREDIT_W-1:0] spent;

      assign kept = credit[vc] + CREDIT_W'(returned);

      for (genvar chunks = 0; chunks < MAX_PKT_CHUNKS; chunks++) begin : g_spent
        localparam int CHARGED = (vc == VC_ADAPT) ? chunks + 1 : MAX_PKT_CHUNKS;

        assign spent[chunks] = kept - CREDIT_W'(CHARGED);
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit[vc] <= '0;
        end else if (reserved) begin
          credit[vc] <= spent[reserve_last];
        end else begin
          credit[vc] <= kept;
        end
      end
    end else begin : g_none
      assign credit[vc] = '0;
    end
  end

endmodule
