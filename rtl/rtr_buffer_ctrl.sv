// ============================================================================
// rtr_buffer_ctrl.sv : free list, chunk links and packet queues
// ============================================================================
module rtr_buffer_ctrl
  import rtr_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            alloc_enable,
  output logic [BANK_W-1:0]                               phase,
  output logic                                            spares_ready,

  // Spare chunks
  output logic [NUM_PORTS-1:0][CHUNK_W-1:0]               spare_chunk,
  input  logic [NUM_PORTS-1:0]                            spare_take,

  // Chunk starts from the write staging
  input  logic [NUM_PORTS-1:0]                            write_start,
  input  logic [NUM_PORTS-1:0]                            write_link,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]               write_chunk,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]               write_prev,
  input  logic [NUM_PORTS-1:0]                            bypass_kill,

  // Arrival queues
  input  logic [NUM_PORTS-1:0]                            arrive_valid,
  input  logic [NUM_PORTS-1:0][VC_W-1:0]                  arrive_vc,
  input  logic [NUM_PORTS-1:0][ARRIVE_W-1:0]              arrive_entry,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_valid,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_fresh,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_late,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0][ARRIVE_W-1:0] arrival_entry,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_pop,

  // Departure queues
  input  logic [NUM_PORTS-1:0]                            reserve_valid,
  input  logic [NUM_PORTS-1:0]                            reserve_bypass,
  input  logic [NUM_PORTS-1:0][VC_W-1:0]                  reserve_vc,
  input  logic [NUM_PORTS-1:0]                            depart_valid,
  input  logic [NUM_PORTS-1:0]                            bypass_valid,
  input  logic [NUM_PORTS-1:0][VC_W-1:0]                  depart_vc,
  input  logic [NUM_PORTS-1:0][DEPART_W-1:0]              depart_entry,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]               depart_room,
  output logic [NUM_PORTS-1:0]                            depart_empty,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]               departure_valid,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]               departure_started,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0][DEPART_W-1:0] departure_entry,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               departure_pop,

  // Chunk links for the outputs
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]               stream_chunk,
  output logic                                            scan_linked,
  output logic [CHUNK_W-1:0]                              scan_next,
  output logic                                            link_write,
  output logic [PORT_W-1:0]                               link_source,
  output logic [CHUNK_W-1:0]                              link_prev,
  output logic [CHUNK_W-1:0]                              link_next,

  // Chunks freed by the outputs
  input  logic [NUM_PORTS-1:0]                            free_valid,
  input  logic [NUM_PORTS-1:0]                            free_pass,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0]               free_chunk,
  input  logic [NUM_PORTS-1:0][PORT_W-1:0]                free_input,
  input  logic [NUM_PORTS-1:0]                            free_await
);

  localparam int GROUPS = NUM_CHUNKS / 8;
  localparam int HELD_W = 5;

  // ==========================================================================
  // Bank phase
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + BANK_W'(1);
    end
  end

  // ==========================================================================
  // Free map with the next free chunk registered ahead
  // ==========================================================================
  logic [NUM_CHUNKS-1:0] free_map;
  logic [NUM_CHUNKS-1:0] map_set;
  logic [NUM_CHUNKS-1:0] map_clear;
  logic [GROUPS-1:0]     group_any;
  logic [3:0]            first_group;
  logic [2:0]            first_member;
  logic [7:0]            group_bits;
  logic [CHUNK_W-1:0]    lookahead;
  logic                  lookahead_valid;
  logic                  lookahead_load;
  logic                  alloc_pop;

  // Lowest free group of eight, then its lowest bit
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |free_map[group*8 +: 8];
    end

    first_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        first_group = 4'(group);
      end
    end

    group_bits   = free_map[first_group*8 +: 8];
    first_member = '0;
    for (int member = 7; member >= 0; member--) begin
      if (group_bits[member]) begin
        first_member = 3'(member);
      end
    end
  end

  assign lookahead_load = !lookahead_valid || alloc_pop;

  always_comb begin
    map_clear = '0;
    if (lookahead_load && (|group_any)) begin
      map_clear[{first_group, first_member}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map        <= '1;
      lookahead       <= '0;
      lookahead_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~map_clear) | map_set;
      if (lookahead_load) begin
        lookahead       <= {first_group, first_member};
        lookahead_valid <= |group_any;
      end
    end
  end

  // ==========================================================================
  // Freed chunks
  // ==========================================================================
  // A chunk freed before the link to its successor arrived always becomes
  // its owner's spare, behind all the spares that it holds. Its owner then
  // reuses it only after starting that successor, so the late link never
  // lands on a chunk of another life. Two such chunks can stand above the
  // two spares that the allocator keeps, because a successor can take its
  // spare, and be refilled, before its predecessor's marked free.
  logic [NUM_PORTS-1:0][SPARE_W-1:0]                  spare_count;
  logic [NUM_PORTS-1:0][SPARE_SLOTS-1:0][CHUNK_W-1:0] spare_list;
  logic [NUM_PORTS-1:0][HELD_W-1:0]                   held;
  logic [NUM_PORTS-1:0]                               alloc_grant;
  logic [NUM_PORTS-1:0]                               awaited;
  logic [NUM_PORTS-1:0]                               refill;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]                  refill_chunk;
  logic [NUM_PORTS-1:0][3:0]                          released;
  logic [NUM_CHUNKS-1:0]                              free_mask;

  // A bypassed chunk returns its credit with a pass, which frees nothing
  logic [NUM_PORTS-1:0] chunk_free;

  assign chunk_free = free_valid & ~free_pass;

  // Owner match of every free, all in parallel
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] owns;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] plain;
  logic [NUM_PORTS-1:0]                to_spare;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int out = 0; out < NUM_PORTS; out++) begin
        owns[port][out]  = chunk_free[out] && (free_input[out] == PORT_W'(port));
        plain[port][out] = owns[port][out] && !free_await[out];
      end
    end
  end

  // Spare refill per input
  always_comb begin
    to_spare     = '0;
    refill       = '0;
    refill_chunk = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      awaited[port] = |(owns[port] & free_await);
      for (int out = NUM_PORTS - 1; out >= 0; out--) begin
        if (owns[port][out] && free_await[out]) begin
          refill_chunk[port] = free_chunk[out];
        end
      end
      if (awaited[port]) begin
        refill[port] = 1'b1;
      end else if ((plain[port] != '0) && (spare_count[port] < SPARE_W'(SPARE_CHUNKS))) begin
        refill[port] = 1'b1;
        for (int out = NUM_PORTS - 1; out >= 0; out--) begin
          if (plain[port][out]) begin
            refill_chunk[port] = free_chunk[out];
          end
        end
        for (int out = 0; out < NUM_PORTS; out++) begin
          if (plain[port][out] && ((plain[port] & ((NUM_PORTS'(1) << out) - NUM_PORTS'(1))) == '0)) begin
            to_spare[out] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    free_mask = '0;
    map_set   = '0;
    for (int out = 0; out < NUM_PORTS; out++) begin
      if (chunk_free[out]) begin
        free_mask[free_chunk[out]] = 1'b1;
      end
      if (chunk_free[out] && !free_await[out] && !to_spare[out]) begin
        map_set[free_chunk[out]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      released[port] = '0;
      for (int out = 0; out < NUM_PORTS; out++) begin
        released[port] = released[port] + 4'(plain[port][out] && !to_spare[out]);
      end
    end
  end

  // ==========================================================================
  // Chunk allocation, one per cycle
  // ==========================================================================
  logic [NUM_PORTS-1:0] alloc_request;
  logic [PORT_W-1:0]    alloc_pointer;
  logic [PORT_W:0]      alloc_pick;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
    localparam int LIMIT = (port < NUM_LINKS) ? RESV_LINK : RESV_INJECT;
    assign alloc_request[port] = alloc_enable
                              && (spare_count[port] < SPARE_W'(SPARE_CHUNKS))
                              && (held[port] < HELD_W'(LIMIT))
                              && !refill[port];
  end

  assign alloc_pick = pick(alloc_request, alloc_pointer);
  assign alloc_pop  = lookahead_valid && alloc_pick[PORT_W];

  always_comb begin
    alloc_grant = '0;
    if (alloc_pop) begin
      alloc_grant[alloc_pick[PORT_W-1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else if (alloc_pop) begin
      alloc_pointer <= alloc_pick[PORT_W-1:0] + PORT_W'(1);
    end
  end

  // Spares per input, taken from the front
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_spare
    logic                                add;
    logic [CHUNK_W-1:0]                  add_chunk;
    logic [SPARE_W-1:0]                  kept;
    logic [SPARE_SLOTS-1:0][CHUNK_W-1:0] shifted;

    assign add       = alloc_grant[port] || refill[port];
    assign add_chunk = alloc_grant[port] ? lookahead : refill_chunk[port];
    assign kept      = spare_count[port] - SPARE_W'(spare_take[port]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spare_count[port] <= '0;
        held[port]        <= '0;
      end else begin
        spare_count[port] <= kept + SPARE_W'(add);
        held[port]        <= held[port] + HELD_W'(alloc_grant[port]) - HELD_W'(released[port]);
      end
    end

    // Spare numbers are data, the count marks the live ones
    always_comb begin
      for (int index = 0; index < SPARE_SLOTS - 1; index++) begin
        shifted[index] = spare_take[port] ? spare_list[port][index + 1] : spare_list[port][index];
      end
      shifted[SPARE_SLOTS - 1] = spare_list[port][SPARE_SLOTS - 1];
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < SPARE_SLOTS; index++) begin
        spare_list[port][index] <= (add && (kept == SPARE_W'(index))) ? add_chunk : shifted[index];
      end
    end

    assign spare_chunk[port] = spare_list[port][0];
  end

  always_comb begin
    spares_ready = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (spare_count[port] < SPARE_W'(SPARE_CHUNKS)) begin
        spares_ready = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Chunk link table
  // ==========================================================================
  logic [NUM_PORTS-1:0]                begun_start;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]   begun_chunk;
  logic [NUM_CHUNKS-1:0]               started;
  logic [NUM_CHUNKS-1:0]               linked;
  logic [NUM_CHUNKS-1:0]               started_set;
  logic [NUM_CHUNKS-1:0]               linked_set;
  logic [CHUNK_W-1:0]                  link_data;
  logic [NUM_CHUNKS-1:0][CHUNK_W-1:0]  link;

  // Starts take effect with the bank write, one cycle after the staging
  // line hands flit 0 to the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begun_start <= '0;
    end else begin
      begun_start <= write_start;
    end
  end

  always_ff @(posedge clk) begin
    begun_chunk <= write_chunk;
  end

  // A bypassed head sets no started bit, so no output reads its spare. A
  // head written at once is masked in the cycle of the bypass grant's
  // arrival, and the bit of one granted a cycle late is cleared then.
  logic [NUM_CHUNKS-1:0] bypass_clear;

  always_comb begin
    bypass_clear = '0;
    for (int out = 0; out < NUM_PORTS; out++) begin
      if (bypass_valid[out]) begin
        bypass_clear[depart_entry[out][ENTRY_CHUNK_LSB +: CHUNK_W]] = 1'b1;
      end
    end
  end

  always_comb begin
    started_set = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (begun_start[port] && !bypass_kill[port]) begin
        started_set[begun_chunk[port]] = 1'b1;
      end
    end
  end

  // Links share one write port. Input i writes flit 0 only when the phase
  // stands at 7 - i in its staging line, so no two inputs start a chunk in
  // one cycle and the port is never contended. The start is registered, so
  // the link is written and broadcast with the bank write of flit 0.
  logic [NUM_PORTS-1:0] staged_link;
  logic [PORT_W-1:0]    staged_source;
  logic [CHUNK_W-1:0]   staged_prev;
  logic [CHUNK_W-1:0]   staged_next;

  assign staged_link = write_start & write_link;

  always_comb begin
    staged_source = '0;
    staged_prev   = '0;
    staged_next   = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (staged_link[port]) begin
        staged_source = staged_source | PORT_W'(port);
        staged_prev   = staged_prev | write_prev[port];
        staged_next   = staged_next | write_chunk[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write <= 1'b0;
    end else begin
      link_write <= |staged_link;
    end
  end

  always_ff @(posedge clk) begin
    link_source <= staged_source;
    link_prev   <= staged_prev;
    link_data   <= staged_next;
  end

  assign link_next = link_data;

  // A chunk that follows itself was freed and taken again before its link
  // was written. Only the broadcast carries that link, because the entry
  // already belongs to the new chunk.
  always_comb begin
    linked_set = '0;
    if (link_write && (link_prev != link_next)) begin
      linked_set[link_prev] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      linked  <= '0;
    end else begin
      started <= (started & ~free_mask & ~bypass_clear) | started_set;
      linked  <= (linked & ~free_mask & ~started_set) | linked_set;
    end
  end

  for (genvar chunk = 0; chunk < NUM_CHUNKS; chunk++) begin : g_link
    logic               link_clk;
    logic [CHUNK_W-1:0] value;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (linked_set[chunk]),
      .test_enable (scan_en),
      .gclk        (link_clk)
    );

    always_ff @(posedge link_clk) begin
      value <= link_data;
    end

    assign link[chunk] = value;
  end

  // The links have one read port, which serves the outputs in turn by bank
  // phase. An output usually takes its link from the broadcast instead.
  logic [CHUNK_W-1:0] scan_chunk;

  always_comb begin
    scan_chunk = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (phase == BANK_W'(port)) begin
        scan_chunk = scan_chunk | stream_chunk[port];
      end
    end
  end

  always_comb begin
    scan_linked = 1'b0;
    scan_next   = '0;
    for (int chunk = 0; chunk < NUM_CHUNKS; chunk++) begin
      if (scan_chunk == CHUNK_W'(chunk)) begin
        scan_linked = scan_linked | linked[chunk];
        scan_next   = scan_next | link[chunk];
      end
    end
  end

  // ==========================================================================
  // Arrival queues, one per input and VC
  // ==========================================================================
  // A pop comes late in the cycle from the allocators, so every next value
  // is prepared for both outcomes and the pop only selects between them.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_arrival
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
      if ((port < NUM_LINKS) || (vc == 0)) begin : g_queue
        localparam int DEPTH = (port >= NUM_LINKS) ? RESV_INJECT : ((vc == 0) ? RESV_ADAPT : RESV_ESCAPE);
        localparam int PTR_W = (DEPTH > 4) ? 3 : 2;

        logic [DEPTH-1:0][ARRIVE_W-1:0] slot;
        logic [PTR_W-1:0]               write_pointer;
        logic [PTR_W-1:0]               read_pointer;
        logic [PTR_W:0]                 count;
        logic                           push;
        logic                           pop;

        assign push = arrive_valid[port] && (arrive_vc[port] == VC_W'(vc));
        assign pop  = arrival_pop[port][vc];

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
          end else begin
            write_pointer <= write_pointer + PTR_W'(push);
            read_pointer  <= pop ? read_pointer + PTR_W'(1) : read_pointer;
            count         <= pop ? count + (PTR_W+1)'(push) - (PTR_W+1)'(1) : count + (PTR_W+1)'(push);
          end
        end

        for (genvar index = 0; index < DEPTH; index++) begin : g_slot
          logic slot_clk;
          logic [ARRIVE_W-1:0] value;

          rtr_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == PTR_W'(index))),
            .test_enable (scan_en),
            .gclk        (slot_clk)
          );

          always_ff @(posedge slot_clk) begin
            value <= arrive_entry[port];
          end

          assign slot[index] = value;
        end

        assign arrival_valid[port][vc] = (count != '0);

        // A head pushed in the cycle before is on its input's bus now, and
        // one cycle later in the first staging register. Either may still
        // take the bypass.
        logic fresh;
        logic late;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            fresh <= 1'b0;
            late  <= 1'b0;
          end else begin
            fresh <= pop ? (push && (count == (PTR_W+1)'(1))) : (push && (count == '0));
            late  <= fresh && !pop;
          end
        end

        assign arrival_fresh[port][vc] = fresh;
        assign arrival_late[port][vc]  = late;

        // The head is kept in a register of its own, so the allocation
        // that reads it sees no multiplexer in front of it.
        logic [ARRIVE_W-1:0] following;
        logic [ARRIVE_W-1:0] head;
        logic [ARRIVE_W-1:0] head_kept;
        logic [ARRIVE_W-1:0] head_popped;

        always_comb begin
          following = '0;
          for (int index = 0; index < DEPTH; index++) begin
            if ((read_pointer + PTR_W'(1)) == PTR_W'(index)) begin
              following = following | slot[index];
            end
          end
        end

        assign head_kept   = (push && (count == '0)) ? arrive_entry[port] : head;
        assign head_popped = (push && (count == (PTR_W+1)'(1))) ? arrive_entry[port] : following;

        always_ff @(posedge clk) begin
          head <= pop ? head_popped : head_kept;
        end

        assign arrival_entry[port][vc] = head;
      end else begin : g_none
        assign arrival_valid[port][vc] = 1'b0;
        assign arrival_fresh[port][vc] = 1'b0;
        assign arrival_late[port][vc]  = 1'b0;
        assign arrival_entry[port][vc] = '0;
      end
    end
  end

  // ==========================================================================
  // Departure queues, one per output and VC
  // ==========================================================================
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] depart_none;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_empty
    assign depart_empty[port] = &depart_none[port];
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_departure
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
      if ((port < NUM_LINKS) || (vc == 0)) begin : g_queue
        localparam int DEPTH = (port >= NUM_LINKS) ? EJECT_QUEUE : ((vc == 0) ? RESV_ADAPT : RESV_ESCAPE);
        localparam int PTR_W = (DEPTH > 4) ? 3 : 2;

        logic [DEPTH-1:0][DEPART_W-1:0] slot;
        logic [PTR_W-1:0]               write_pointer;
        logic [PTR_W-1:0]               read_pointer;
        logic [PTR_W:0]                 count;
        logic [PTR_W:0]                 claimed;
        logic                           room;
        logic                           none;
        logic                           push;
        logic                           claim;
        logic                           pop;

        assign push  = depart_valid[port] && (depart_vc[port] == VC_W'(vc));
        assign claim = reserve_valid[port] && !reserve_bypass[port] && (reserve_vc[port] == VC_W'(vc));
        assign pop   = departure_pop[port][vc];

        // A banked grant claims a slot, a cycle before the entry is
        // written. Room and emptiness are kept as flags of their own, set
        // from the claim count that the late claim and pop select.
        logic [PTR_W:0] claimed_up;
        logic [PTR_W:0] claimed_down;
        logic [PTR_W:0] claimed_next;

        assign claimed_up   = claimed + (PTR_W+1)'(1);
        assign claimed_down = claimed - (PTR_W+1)'(1);

        always_comb begin
          if (claim && !pop) begin
            claimed_next = claimed_up;
          end else if (pop && !claim) begin
            claimed_next = claimed_down;
          end else begin
            claimed_next = claimed;
          end
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            claimed       <= '0;
            room          <= 1'b1;
            none          <= 1'b1;
          end else begin
            write_pointer <= write_pointer + PTR_W'(push);
            read_pointer  <= pop ? read_pointer + PTR_W'(1) : read_pointer;
            count         <= pop ? count + (PTR_W+1)'(push) - (PTR_W+1)'(1) : count + (PTR_W+1)'(push);
            claimed       <= claimed_next;
            room          <= (claimed_next != (PTR_W+1)'(DEPTH));
            none          <= (claimed_next == '0);
          end
        end

        for (genvar index = 0; index < DEPTH; index++) begin : g_slot
          logic slot_clk;
          logic [DEPART_W-1:0] value;

          rtr_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == PTR_W'(index))),
            .test_enable (scan_en),
            .gclk        (slot_clk)
          );

          always_ff @(posedge slot_clk) begin
            value <= depart_entry[port];
          end

          assign slot[index] = value;
        end

        assign depart_room[port][vc]     = room;
        assign depart_none[port][vc]     = none;
        assign departure_valid[port][vc] = (count != '0);

        // The head is kept in a register of its own, so the output that
        // reads it sees no multiplexer in front of it.
        logic [DEPART_W-1:0] following;
        logic [DEPART_W-1:0] head;
        logic [DEPART_W-1:0] head_kept;
        logic [DEPART_W-1:0] head_popped;

        always_comb begin
          following = '0;
          for (int index = 0; index < DEPTH; index++) begin
            if ((read_pointer + PTR_W'(1)) == PTR_W'(index)) begin
              following = following | slot[index];
            end
          end
        end

        assign head_kept   = (push && (count == '0)) ? depart_entry[port] : head;
        assign head_popped = (push && (count == (PTR_W+1)'(1))) ? depart_entry[port] : following;

        always_ff @(posedge clk) begin
          head <= pop ? head_popped : head_kept;
        end

        assign departure_entry[port][vc] = head;

        // Started bit of the head chunk
        always_comb begin
          departure_started[port][vc] = 1'b0;
          for (int chunk = 0; chunk < NUM_CHUNKS; chunk++) begin
            if (head[ENTRY_CHUNK_LSB +: CHUNK_W] == CHUNK_W'(chunk)) begin
              departure_started[port][vc] = departure_started[port][vc] | started[chunk];
            end
          end
        end
      end else begin : g_none
        assign depart_room[port][vc]       = 1'b0;
        assign depart_none[port][vc]       = 1'b1;
        assign departure_valid[port][vc]   = 1'b0;
        assign departure_started[port][vc] = 1'b0;
        assign departure_entry[port][vc]   = '0;
      end
    end
  end

endmodule
