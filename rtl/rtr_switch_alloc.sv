// ============================================================================
// rtr_switch_alloc.sv : output and VC choice with credit reservation
// ============================================================================
module rtr_switch_alloc
  import rtr_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_fresh,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_late,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][ARRIVE_W-1:0] arrival_entry,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_pop,

  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][CREDIT_W-1:0] credit,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               depart_room,
  input  logic [NUM_PORTS-1:0]                            depart_empty,
  input  logic [NUM_PORTS-1:0]                            stream_idle,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             stream_free,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             stream_pass,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             stream_pass_late,
  input  logic [NUM_PORTS-1:0][4:0]                       stream_left,

  output logic [NUM_PORTS-1:0]                            reserve_valid,
  output logic [NUM_PORTS-1:0]                            reserve_bypass,
  output logic [NUM_PORTS-1:0][VC_W-1:0]                  reserve_vc,
  output logic [NUM_PORTS-1:0][LEN_W-1:0]                 reserve_last,

  output logic [NUM_PORTS-1:0]                            depart_valid,
  output logic [NUM_PORTS-1:0]                            bypass_valid,
  output logic [NUM_PORTS-1:0]                            bypass_late,
  output logic [NUM_PORTS-1:0][VC_W-1:0]                  depart_vc,
  output logic [NUM_PORTS-1:0][DEPART_W-1:0]              depart_entry,
  output logic [NUM_PORTS-1:0]                            bypass_kill
);

  // ==========================================================================
  // Output and VC offered to each queued packet
  // ==========================================================================
  // An output is free for an input when nothing waits for it and it streams
  // nothing or that input's previous packet. Preferring free outputs keeps
  // two streams from queueing on one port while another idles. A bypass
  // granted in the cycle before does not show in the output yet.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             free_for;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_free
    for (genvar out = 0; out < NUM_PORTS; out++) begin : g_out
      assign free_for[port][out] = depart_empty[out] && !bypass_valid[out] && stream_free[out][port];
    end
  end

  // Credit for one to eight chunks, per output and VC
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][7:0]          enough;

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_enough
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
      for (genvar chunks = 0; chunks < 8; chunks++) begin : g_chunks
        assign enough[out][vc][chunks] = depart_room[out][vc] && (credit[out][vc] > CREDIT_W'(chunks));
      end
    end
  end

  // VC 0 of a holding output is offered to its held queue only. The hold is
  // registered, so it only masks the credit check.
  logic [NUM_PORTS-1:0]                            held;
  logic [NUM_PORTS-1:0][PORT_W-1:0]                held_input;
  logic [NUM_PORTS-1:0][VC_W-1:0]                  held_queue;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               offer_ok;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_W-1:0]   offer_port;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][VC_W-1:0]     offer_vc;
  logic [NUM_PORTS-1:0]                            eject_second;
  logic                                            eject_sooner;

  assign eject_sooner = (stream_left[PORT_MU1] < stream_left[PORT_MU0]);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
      logic [ARRIVE_W-1:0]  entry;
      logic [LEN_W-1:0]     last;
      logic [5:0]           productive;
      logic [PORT_W-1:0]    escape_port;
      logic [VC_W-1:0]      escape_vc;
      logic                 keeps_ring;
      logic [2:0]           escape_index;
      logic [7:0]           escape_enough;
      logic [NUM_PORTS-1:0] adapt_enough;
      logic [1:0]           eject_ok;
      logic [1:0]           eject_free;
      logic [1:0]           eject_open;
      logic                 eject_second_pick;
      logic [5:0]           adapt_ok;
      logic [5:0]           adapt_free;
      logic [5:0]           adapt_pick;
      logic                 escape_ok;

      assign entry       = arrival_entry[port][vc];
      assign last        = entry[ENTRY_LAST_LSB +: LEN_W];
      assign productive  = entry[ARRIVE_PROD_LSB +: 6];
      assign escape_port = entry[ARRIVE_ESC_LSB +: PORT_W];
      assign escape_vc   = entry[ARRIVE_PHASE2] ? VC_W'(VC_ESC2) : VC_W'(VC_ESC1);

      // Bubble rule. Every packet is charged four credits on an escape VC,
      // so only a packet that stays on its escape ring in the same direction
      // may take the last free packet slot. Entering a ring asks for eight.
      assign keeps_ring   = (port < NUM_LINKS) && (escape_vc == VC_W'(vc))
                         && (escape_port == (PORT_W'(port) ^ PORT_W'(1)));
      assign escape_index = {!keeps_ring, 2'b11};

      always_comb begin
        escape_enough = '0;
        for (int out = 0; out < NUM_LINKS; out++) begin
          if (escape_port == PORT_W'(out)) begin
            escape_enough = escape_enough | (entry[ARRIVE_PHASE2] ? enough[out][VC_ESC2] : enough[out][VC_ESC1]);
          end
        end
      end

      // Adaptive credit, unless another queue holds the output
      for (genvar out = 0; out < NUM_PORTS; out++) begin : g_hold_mask
        assign adapt_enough[out] = enough[out][VC_ADAPT][{1'b0, last}]
                                && (!held[out] || ((held_input[out] == PORT_W'(port))
                                                   && (held_queue[out] == VC_W'(vc))));
      end

      assign escape_ok   = escape_enough[escape_index];
      assign eject_ok[0] = adapt_enough[PORT_MU0];
      assign eject_ok[1] = adapt_enough[PORT_MU1];

      assign eject_free[0] = eject_ok[0] && free_for[port][PORT_MU0];
      assign eject_free[1] = eject_ok[1] && free_for[port][PORT_MU1];
      assign eject_open[0] = eject_ok[0] && depart_empty[PORT_MU0] && !bypass_valid[PORT_MU0];
      assign eject_open[1] = eject_ok[1] && depart_empty[PORT_MU1] && !bypass_valid[PORT_MU1];

      // A free port first. When neither is free, the port with nothing
      // queued, and of two such ports the one whose packet ends first.
      // Otherwise alternate.
      always_comb begin
        if (eject_free[0] != eject_free[1]) begin
          eject_second_pick = eject_free[1];
        end else if (!eject_free[0] && (eject_open[0] != eject_open[1])) begin
          eject_second_pick = eject_open[1];
        end else if (!eject_free[0] && eject_open[0] && (stream_left[PORT_MU0] != stream_left[PORT_MU1])) begin
          eject_second_pick = eject_sooner;
        end else begin
          eject_second_pick = eject_ok[1] && (eject_second[port] || !eject_ok[0]);
        end
      end

      for (genvar out = 0; out < NUM_LINKS; out++) begin : g_adapt
        assign adapt_ok[out]   = productive[out] && adapt_enough[out];
        assign adapt_free[out] = adapt_ok[out] && free_for[port][out];
      end

      assign adapt_pick = (adapt_free != '0) ? adapt_free : adapt_ok;

      always_comb begin
        offer_port[port][vc] = escape_port;
        offer_vc[port][vc]   = escape_vc;
        offer_ok[port][vc]   = arrival_valid[port][vc] && escape_ok;
        if (productive == '0) begin
          offer_ok[port][vc]   = arrival_valid[port][vc] && (|eject_ok);
          offer_vc[port][vc]   = VC_W'(VC_ADAPT);
          offer_port[port][vc] = eject_second_pick ? PORT_W'(PORT_MU1) : PORT_W'(PORT_MU0);
        end else if (|adapt_ok) begin
          offer_ok[port][vc] = arrival_valid[port][vc];
          offer_vc[port][vc] = VC_W'(VC_ADAPT);
          for (int out = NUM_LINKS - 1; out >= 0; out--) begin
            if (adapt_pick[out]) begin
              offer_port[port][vc] = PORT_W'(out);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // One queue per input asks
  // ==========================================================================
  logic [NUM_PORTS-1:0][1:0]            vc_pointer;
  logic [NUM_PORTS-1:0]                 ask_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]       ask_queue;
  logic [NUM_PORTS-1:0][PORT_W-1:0]     ask_port;
  logic [NUM_PORTS-1:0][VC_W-1:0]       ask_vc;
  logic [NUM_PORTS-1:0][ARRIVE_W-1:0]   ask_entry;
  logic [NUM_PORTS-1:0]                 ask_fresh;
  logic [NUM_PORTS-1:0]                 ask_late;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_ask
    logic [PORT_W:0] choice;

    assign choice          = pick(NUM_PORTS'(offer_ok[port]), {1'b0, vc_pointer[port]});
    assign ask_valid[port] = choice[PORT_W];
    assign ask_queue[port] = choice[VC_W-1:0];

    always_comb begin
      ask_port[port]  = '0;
      ask_vc[port]    = '0;
      ask_entry[port] = '0;
      ask_fresh[port] = 1'b0;
      ask_late[port]  = 1'b0;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (ask_queue[port] == VC_W'(vc)) begin
          ask_port[port]  = ask_port[port] | offer_port[port][vc];
          ask_vc[port]    = ask_vc[port] | offer_vc[port][vc];
          ask_entry[port] = ask_entry[port] | arrival_entry[port][vc];
          ask_fresh[port] = ask_fresh[port] | arrival_fresh[port][vc];
          ask_late[port]  = ask_late[port] | arrival_late[port][vc];
        end
      end
    end
  end

  // ==========================================================================
  // Round robin per output
  // ==========================================================================
  logic [NUM_PORTS-1:0][PORT_W-1:0] out_pointer;
  logic [NUM_PORTS-1:0][PORT_W:0]   winner;
  logic [NUM_PORTS-1:0]             granted;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] won_chunk;
  logic [NUM_PORTS-1:0][VC_W-1:0]    won_queue;
  logic [NUM_PORTS-1:0]              won_bypass;
  logic [NUM_PORTS-1:0]              won_late;

  // A packet whose head is on its bus or in the first staging register may
  // take the bypass of an output with nothing queued whose current packet
  // ends before the new head reaches the output, two cycles after the grant
  // at the earliest. That holds for an idle output, for a bypassed
  // packet of the same input, whose flits precede the new head on that
  // input's bus, and for a bypassed packet whose last chunk has at most two
  // flits left, since a chunk's flits never leave a gap. An output granted a
  // bypass in the cycle before does not show it yet.
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] bypass_ready;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] bypass_ready_late;

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_ready
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      assign bypass_ready[out][port]      = depart_empty[out] && !bypass_valid[out]
                                         && (stream_idle[out] || stream_pass[out][port]);
      assign bypass_ready_late[out][port] = depart_empty[out] && !bypass_valid[out]
                                         && (stream_idle[out] || stream_pass_late[out][port]);
    end
  end

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_output
    logic [NUM_PORTS-1:0] asking;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_asking
      assign asking[port] = ask_valid[port] && (ask_port[port] == PORT_W'(out));
    end

    assign winner[out]        = pick(asking, out_pointer[out]);
    assign reserve_valid[out] = winner[out][PORT_W];

    always_comb begin
      reserve_vc[out]   = '0;
      reserve_last[out] = '0;
      won_chunk[out]    = '0;
      won_queue[out]    = '0;
      won_bypass[out]   = 1'b0;
      won_late[out]     = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (winner[out][PORT_W-1:0] == PORT_W'(port)) begin
          reserve_vc[out]   = reserve_vc[out] | ask_vc[port];
          reserve_last[out] = reserve_last[out] | ask_entry[port][ENTRY_LAST_LSB +: LEN_W];
          won_chunk[out]    = won_chunk[out] | ask_entry[port][ENTRY_CHUNK_LSB +: CHUNK_W];
          won_queue[out]    = won_queue[out] | ask_queue[port];
          won_bypass[out]   = won_bypass[out] | (ask_fresh[port] && bypass_ready[out][port])
                                              | (ask_late[port] && bypass_ready_late[out][port]);
          won_late[out]     = won_late[out] | ask_late[port];
        end
      end
    end

    assign reserve_bypass[out] = winner[out][PORT_W] && won_bypass[out];
  end

  always_comb begin
    granted = '0;
    for (int out = 0; out < NUM_PORTS; out++) begin
      if (winner[out][PORT_W]) begin
        granted[winner[out][PORT_W-1:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    arrival_pop = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (granted[port]) begin
        arrival_pop[port][ask_queue[port]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // VC 0 hold against starvation
  // ==========================================================================
  // A queue offered nothing is starved on each of its VC 0 candidates (its
  // productive torus outputs, or both ejection ports) that another input wins
  // on VC 0 in this cycle.
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0] candidate;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_candidate
    for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
      logic [5:0] productive;

      assign productive                             = arrival_entry[port][vc][ARRIVE_PROD_LSB +: 6];
      assign candidate[port][vc][NUM_LINKS-1:0]     = productive;
      assign candidate[port][vc][PORT_MU1:PORT_MU0] = (productive == '0) ? 2'b11 : 2'b00;
    end
  end

  // Starved inputs of each output, and the queues offered nothing
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]   waiting;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] starved;

  always_comb begin
    starved = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        waiting[port][vc] = arrival_valid[port][vc] && !offer_ok[port][vc];
        for (int out = 0; out < NUM_PORTS; out++) begin
          if (waiting[port][vc] && candidate[port][vc][out]) begin
            starved[out][port] = 1'b1;
          end
        end
      end
    end
  end

  // The hold is chosen one cycle after the starvation, from registered
  // requests, which keeps the round robin out of the allocation's path. A
  // starved queue is not granted in that cycle, so its head is unchanged
  // when the hold is chosen. As before, an output that holds a packet
  // records no new starvation.
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]   waiting_seen;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] hold_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_request <= '0;
    end else begin
      for (int out = 0; out < NUM_PORTS; out++) begin
        hold_request[out] <= (!held[out] && winner[out][PORT_W] && (reserve_vc[out] == VC_W'(VC_ADAPT)))
                           ? (starved[out] & ~(NUM_PORTS'(1) << winner[out][PORT_W-1:0])) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    waiting_seen <= waiting;
  end

  // Lowest starved queue of each input
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0][VC_W-1:0] starved_queue;

  always_comb begin
    starved_queue = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = NUM_VCS - 1; vc >= 0; vc--) begin
        for (int out = 0; out < NUM_PORTS; out++) begin
          if (waiting_seen[port][vc] && candidate[port][vc][out]) begin
            starved_queue[out][port] = VC_W'(vc);
          end
        end
      end
    end
  end

  logic [NUM_PORTS-1:0][PORT_W-1:0] hold_pointer;
  logic [NUM_PORTS-1:0][PORT_W:0]   hold_choice;

  for (genvar out = 0; out < NUM_PORTS; out++) begin : g_hold
    assign hold_choice[out] = pick(hold_request[out], hold_pointer[out]);
  end

  // A packet granted in the cycle of the choice is not held. The hold ends
  // when the held queue is granted, on any output and VC, or found empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= '0;
      held_input   <= '0;
      held_queue   <= '0;
      hold_pointer <= '0;
    end else begin
      for (int out = 0; out < NUM_PORTS; out++) begin
        if (held[out]) begin
          if (arrival_pop[held_input[out]][held_queue[out]] || !arrival_valid[held_input[out]][held_queue[out]]) begin
            held[out] <= 1'b0;
          end
        end else if (hold_choice[out][PORT_W]
                     && !arrival_pop[hold_choice[out][PORT_W-1:0]][starved_queue[out][hold_choice[out][PORT_W-1:0]]]) begin
          held[out]         <= 1'b1;
          held_input[out]   <= hold_choice[out][PORT_W-1:0];
          held_queue[out]   <= starved_queue[out][hold_choice[out][PORT_W-1:0]];
          hold_pointer[out] <= hold_choice[out][PORT_W-1:0] + PORT_W'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vc_pointer   <= '0;
      out_pointer  <= '0;
      eject_second <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (granted[port]) begin
          vc_pointer[port] <= (ask_queue[port] == 2'd2) ? 2'd0 : ask_queue[port] + 2'd1;
          if (ask_port[port] == PORT_W'(PORT_MU0)) begin
            eject_second[port] <= 1'b1;
          end else if (ask_port[port] == PORT_W'(PORT_MU1)) begin
            eject_second[port] <= 1'b0;
          end
        end
      end
      for (int out = 0; out < NUM_PORTS; out++) begin
        if (winner[out][PORT_W]) begin
          out_pointer[out] <= winner[out][PORT_W-1:0] + PORT_W'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Grants to the departure queues
  // ==========================================================================
  // A bypassed grant goes to its output directly and tells its input, which
  // keeps its head's spare and stores nothing more of the packet
  logic [NUM_PORTS-1:0] kill;

  always_comb begin
    kill = '0;
    for (int out = 0; out < NUM_PORTS; out++) begin
      if (reserve_bypass[out]) begin
        kill[winner[out][PORT_W-1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depart_valid  <= '0;
      bypass_valid  <= '0;
      bypass_kill   <= '0;
    end else begin
      depart_valid  <= reserve_valid & ~reserve_bypass;
      bypass_valid  <= reserve_bypass;
      bypass_kill   <= kill;
    end
  end

  always_ff @(posedge clk) begin
    bypass_late <= won_late;
    for (int out = 0; out < NUM_PORTS; out++) begin
      depart_vc[out]                                <= reserve_vc[out];
      depart_entry[out][ENTRY_CHUNK_LSB +: CHUNK_W] <= won_chunk[out];
      depart_entry[out][ENTRY_LAST_LSB +: LEN_W]    <= reserve_last[out];
      depart_entry[out][DEPART_INPUT_LSB +: PORT_W] <= winner[out][PORT_W-1:0];
      depart_entry[out][DEPART_VC_LSB +: VC_W]      <= won_queue[out];
    end
  end

endmodule
