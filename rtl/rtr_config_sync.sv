// ============================================================================
// rtr_config_sync.sv : configuration load and check at core reset release
// ============================================================================
module rtr_config_sync
  import rtr_pkg::*;
(
  // APB domain
  input  logic                         pclk,
  input  logic                         apb_rst_n,
  input  logic [3*COORD_W-1:0]         apb_node,
  input  logic [3*RING_W-1:0]          apb_ring,
  input  logic [NUM_LINKS-1:0][23:0]   apb_resv_link,
  input  logic [1:0][7:0]              apb_resv_inject,
  output logic [7:0]                   apb_status,

  // Core domain
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         spares_ready,
  output logic [3*COORD_W-1:0]         node,
  output logic [3*RING_W-1:0]          ring,
  output logic                         alloc_enable,
  output logic                         credit_start,
  output logic                         ports_open
);

  localparam int CONFIG_W = 4 + 3*COORD_W + 3*RING_W;

  // ==========================================================================
  // Checks on the APB registers
  // ==========================================================================
  logic       ring_bad;
  logic       coord_bad;
  logic       resv_low;
  logic       resv_over;
  logic [12:0] resv_sum;

  always_comb begin
    ring_bad  = 1'b0;
    coord_bad = 1'b0;
    for (int dim = 0; dim < 3; dim++) begin
      if ((apb_ring[dim*RING_W +: RING_W] == '0) || (apb_ring[dim*RING_W +: RING_W] > RING_W'(64))) begin
        ring_bad = 1'b1;
      end
      if ({1'b0, apb_node[dim*COORD_W +: COORD_W]} >= apb_ring[dim*RING_W +: RING_W]) begin
        coord_bad = 1'b1;
      end
    end
  end

  always_comb begin
    resv_low = 1'b0;
    resv_sum = '0;
    for (int port = 0; port < NUM_LINKS; port++) begin
      if ((apb_resv_link[port][7:0] < 8'(RESV_ADAPT))
          || (apb_resv_link[port][15:8] < 8'(RESV_ESCAPE))
          || (apb_resv_link[port][23:16] < 8'(RESV_ESCAPE))) begin
        resv_low = 1'b1;
      end
      resv_sum = resv_sum + 13'(apb_resv_link[port][7:0]) + 13'(apb_resv_link[port][15:8])
               + 13'(apb_resv_link[port][23:16]);
    end
    for (int port = 0; port < 2; port++) begin
      if (apb_resv_inject[port] < 8'(RESV_INJECT)) begin
        resv_low = 1'b1;
      end
      resv_sum = resv_sum + 13'(apb_resv_inject[port]);
    end
    resv_over = (resv_sum > 13'(NUM_CHUNKS));
  end

  // ==========================================================================
  // APB side of the handshake
  // ==========================================================================
  logic                request;
  logic                request_seen;
  logic                acknowledge;
  logic                acknowledge_seen;
  logic [CONFIG_W-1:0] transfer;
  logic                transfer_clk;

  rtr_sync u_request_sync (
    .clk (pclk),
    .d   (request),
    .q   (request_seen)
  );

  // The acknowledge does not rise in the APB reset, so a core released
  // during it waits and loads the defaults. Nor does the reset clear it
  // while the request is up, which would reopen the transfer gate, so each
  // request takes exactly one transfer.
  always_ff @(posedge pclk) begin
    acknowledge <= request_seen && (apb_rst_n || acknowledge);
  end

  rtr_clock_gate u_transfer_gate (
    .clk         (pclk),
    .enable      (request_seen && !acknowledge),
    .test_enable (scan_en),
    .gclk        (transfer_clk)
  );

  // Held from the request until the next one, so the core samples it stable
  always_ff @(posedge transfer_clk) begin
    transfer <= {resv_over, resv_low, coord_bad, ring_bad, apb_node, apb_ring};
  end

  // ==========================================================================
  // Core load, check and credit hold
  // ==========================================================================
  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    PREPARE,
    RUNNING,
    FAULT
  } state_t;

  state_t              state;
  logic [5:0]          hold;
  logic                hold_done;
  logic [3:0]          cause;
  logic                shadow_load;
  logic                shadow_clk;

  rtr_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign hold_done   = (hold == 6'(RESET_CREDIT_HOLD));
  assign shadow_load = (state == LOAD_WAIT) && acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state   <= LOAD_IDLE;
      request <= 1'b0;
      hold    <= '0;
    end else begin
      if (!hold_done) begin
        hold <= hold + 6'd1;
      end
      case (state)
        LOAD_IDLE: begin
          if (!acknowledge_seen) begin
            request <= 1'b1;
            state   <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            state   <= (transfer[CONFIG_W-4 +: 4] != '0) ? FAULT : PREPARE;
          end
        end
        PREPARE: begin
          if (hold_done && spares_ready) begin
            state <= RUNNING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  rtr_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load || !core_rst_n),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n) begin
      cause <= '0;
      node  <= '0;
      ring  <= '0;
    end else begin
      {cause, node, ring} <= transfer;
    end
  end

  assign alloc_enable = (state == PREPARE) || (state == RUNNING);
  assign credit_start = (state == PREPARE) && hold_done && spares_ready;
  assign ports_open   = (state == RUNNING);

  // ==========================================================================
  // Status back to APB
  // ==========================================================================
  // STATUS shows the core in reset until the ports open or the check fails.
  // Counter reads only need the core out of reset. The state is decoded into
  // flops ahead of the synchronizer, so each first stage samples one flop.
  logic       awake;
  logic [2:0] status;
  logic [7:0] core_status;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      awake  <= 1'b0;
      status <= 3'b100;
    end else begin
      awake  <= 1'b1;
      status <= {(state != RUNNING) && (state != FAULT),
                 (state == FAULT),
                 (state == RUNNING)};
    end
  end

  assign core_status = {cause, awake, status};

  rtr_sync #(.WIDTH(8)) u_status_sync (
    .clk (pclk),
    .d   (core_status),
    .q   (apb_status)
  );

endmodule
