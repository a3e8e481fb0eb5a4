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

  input  logic [NUM_VCS-1:0]                departure_valid,
  input  logic [NUM_VCS-1:0]                departure_started,
  input  logic [NUM_VCS-1:0][DEPART_W-1:0]  departure_entry,
  output logic [NUM_VCS-1:0]                departure_pop,

  input  logic                              scan_linked,
  input  logic [CHUNK_W-1:0]                scan_next,
  input  logic [BANK_W-1:0]                 scan_turn,
  input  logic                              link_write,
  input  logic [PORT_W-1:0]                 link_source,
  input  logic [CHUNK_W-1:0]                link_prev,
  input  logic [CHUNK_W-1:0]                link_next,
  input  logic [BANK_W-1:0]                 link_turn,

  output logic                              request_valid,
  output logic [PORT_W-1:0]                 request_input,
  output logic [CHUNK_W-1:0]                request_chunk,
  input  logic                              request_grant,
  output logic [BANK_W-1:0]                 read_bank,
  input  logic [FLIT_W-1:0]                 read_data,

  output logic                              free_valid,
  output logic [CHUNK_W-1:0]                free_chunk,
  output logic [PORT_W-1:0]                 free_input,
  output logic [VC_W-1:0]                   free_vc,
  output logic [LEN_W-1:0]                  free_extra,
  output logic                              free_await,

  input  logic                              reserve_valid,
  input  logic [VC_W-1:0]                   reserve_vc,
  input  logic [LEN_W-1:0]                  reserve_last,
  output logic [NUM_VCS-1:0][CREDIT_W-1:0]  credit,
  output logic                              stream_active,
  output logic [PORT_W-1:0]                 stream_input,
  output logic [CHUNK_W-1:0]                stream_chunk,

  output logic                              out_valid,
  output logic [FLIT_W-1:0]                 out_flit,
  input  logic                              out_credit,
  input  logic [VC_W-1:0]                   out_credit_vc
);

  localparam bit IS_LINK = (PORT < NUM_LINKS);
  localparam int VCS     = IS_LINK ? NUM_VCS : 1;

  // ==========================================================================
  // Bank phase
  // ==========================================================================
  // Each output counts the phase itself. The copy is equal to the buffer
  // controller's, and keeps the read choice off one register of high fanout.
  logic [BANK_W-1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + BANK_W'(1);
    end
  end

  // ==========================================================================
  // Packet in progress
  // ==========================================================================
  logic               active;
  logic [CHUNK_W-1:0] current_chunk;
  logic [PORT_W-1:0]  current_input;
  logic [VC_W-1:0]    current_vc;
  logic [VC_W-1:0]    out_vc;
  logic [LEN_W-1:0]   chunks_left;
  logic [LEN_W-1:0]   escape_extra;
  logic [2:0]         reads_left;
  logic               next_valid;
  logic [CHUNK_W-1:0] next_chunk;
  logic [BANK_W-1:0]  next_turn;

  assign stream_active = active;
  assign stream_input  = current_input;
  assign stream_chunk  = current_chunk;

  // ==========================================================================
  // Next packet
  // ==========================================================================
  // A head is ready in its read turn once its flit 0 is written
  logic [VCS-1:0]      head_ready;
  logic [VCS-1:0]      head_pick;
  logic [1:0]          vc_pointer;
  logic [VC_W-1:0]     head_vc;
  logic                head_any;
  logic [DEPART_W-1:0] head;

  for (genvar vc = 0; vc < VCS; vc++) begin : g_ready
    assign head_ready[vc] = departure_valid[vc] && departure_started[vc]
                         && (departure_entry[vc][ENTRY_TURN_LSB +: BANK_W] == phase);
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
  // Read requests
  // ==========================================================================
  // A later chunk is read in its turn once the previous chunk links to it
  logic want_head;
  logic want_next;

  assign want_head = !active && head_any;
  assign want_next = active && (reads_left == 3'd0) && next_valid && (next_turn == phase);

  assign request_valid = want_head || want_next;
  assign request_input = active ? current_input : head[DEPART_INPUT_LSB +: PORT_W];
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
    end else if (request_grant) begin
      next_valid <= 1'b0;
    end else if (capture) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid) begin
      next_chunk <= heard ? link_next : scan_next;
      next_turn  <= heard ? link_turn : scan_turn;
    end
  end

  assign departure_pop = (!active && request_grant) ? NUM_VCS'(head_pick) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      current_chunk <= '0;
      current_input <= '0;
      current_vc    <= '0;
      out_vc        <= '0;
      chunks_left   <= '0;
      escape_extra  <= '0;
      reads_left    <= '0;
      vc_pointer    <= '0;
    end else if (request_grant) begin
      reads_left    <= 3'd7;
      current_chunk <= request_chunk;
      if (active) begin
        chunks_left <= chunks_left - LEN_W'(1);
      end else begin
        active        <= 1'b1;
        current_input <= head[DEPART_INPUT_LSB +: PORT_W];
        current_vc    <= head[DEPART_VC_LSB +: VC_W];
        out_vc        <= head_vc;
        chunks_left   <= head[ENTRY_LAST_LSB +: LEN_W];
        escape_extra  <= (head[DEPART_VC_LSB +: VC_W] == VC_W'(VC_ADAPT)) ? '0
                       : LEN_W'(MAX_PKT_CHUNKS - 1) - head[ENTRY_LAST_LSB +: LEN_W];
        vc_pointer    <= (32'(head_vc) + 1 == VCS) ? 2'd0 : 2'(head_vc) + 2'd1;
      end
    end else if (reads_left != 3'd0) begin
      reads_left <= reads_left - 3'd1;
      if ((reads_left == 3'd1) && (chunks_left == '0)) begin
        active <= 1'b0;
      end
    end
  end

  // A chunk is freed after its last read, so injection credits keep
  // flowing while the rest of a packet is still on its way. If its link is
  // not known then, the free waits for this output's turn on the shared link
  // read. A link missing there can only come later, over the broadcast, so
  // the chunk is marked and goes back to its owner as a spare.
  logic current_freed;
  logic known;
  logic free_now;
  logic free_late;

  assign known     = next_valid || capture;
  assign free_now  = active && (reads_left == 3'd1) && ((chunks_left == '0) || known);
  assign free_late = active && (reads_left == 3'd0) && !current_freed
                  && (known || (phase == BANK_W'(PORT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid    <= 1'b0;
      free_await    <= 1'b0;
      current_freed <= 1'b0;
    end else begin
      free_valid <= free_now || free_late;
      free_await <= free_late && !known;
      if (request_grant) begin
        current_freed <= 1'b0;
      end else if (free_now || free_late) begin
        current_freed <= 1'b1;
      end
    end
  end

  // A packet that arrived on an escape VC was charged four chunks, and the
  // free of its last chunk returns the difference to its length
  always_ff @(posedge clk) begin
    free_chunk <= current_chunk;
    free_input <= current_input;
    free_vc    <= current_vc;
    free_extra <= (chunks_left == '0) ? escape_extra : '0;
  end

  // ==========================================================================
  // Read data and output register
  // ==========================================================================
  // The read scheduler registers the bank address, so the data of a read
  // granted in cycle t leaves the bank in cycle t + 2.
  logic              read_valid;
  logic              read_header;
  logic [BANK_W-1:0] read_lane;
  logic              data_valid;
  logic              data_header;
  logic              flit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_header <= 1'b0;
      data_valid  <= 1'b0;
      data_header <= 1'b0;
    end else begin
      read_valid  <= request_grant || (reads_left != 3'd0);
      read_header <= request_grant && !active;
      data_valid  <= read_valid;
      data_header <= read_header;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= phase + BANK_W'(request_input) - BANK_W'(1);
    read_bank <= read_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= data_valid;
    end
  end

  rtr_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gclk        (flit_clk)
  );

  // The header leaves with the VC of the next link, 0 on ejection
  always_ff @(posedge flit_clk) begin
    out_flit <= read_data;
    if (data_header) begin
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
