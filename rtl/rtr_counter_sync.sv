// ============================================================================
// rtr_counter_sync.sv : error counter snapshot into the APB domain
// ============================================================================
module rtr_counter_sync
  import rtr_pkg::*;
(
  // Core domain
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [NUM_PORTS-1:0][COUNT_W-1:0] header_errors,
  input  logic [NUM_PORTS-1:0][COUNT_W-1:0] credit_errors,

  // APB domain
  input  logic                              pclk,
  input  logic                              apb_rst_n,
  input  logic                              core_in_reset,
  input  logic                              read_request,
  input  logic [PORT_W:0]                   read_index,
  output logic                              read_done,
  output logic [COUNT_W-1:0]                read_data
);

  // ==========================================================================
  // Core snapshot
  // ==========================================================================
  logic                                request;
  logic                                request_seen;
  logic                                acknowledge;
  logic                                acknowledge_seen;
  logic [2*NUM_PORTS-1:0][COUNT_W-1:0] snapshot;
  logic                                snapshot_clk;

  rtr_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // The acknowledge follows the synchronized request and has no reset, so
  // each request opens the snapshot gate exactly once, in reset or not. A
  // core reset that cleared it while the request is up would reload the
  // snapshot while the APB side captures it.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  rtr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (request_seen && !acknowledge),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      snapshot[2*port]   <= header_errors[port];
      snapshot[2*port+1] <= credit_errors[port];
    end
  end

  // ==========================================================================
  // One fresh snapshot per counter read
  // ==========================================================================
  logic               captured;
  logic [COUNT_W-1:0] value;

  rtr_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      if (acknowledge_seen || core_in_reset) begin
        request <= 1'b0;
      end
    end else if (read_request && !acknowledge_seen && !core_in_reset && !captured) begin
      request <= 1'b1;
    end
  end

  // The snapshot is captured into pclk flops when the acknowledge arrives,
  // so no core register reaches the APB read data.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      captured <= 1'b0;
    end else if (read_done || core_in_reset) begin
      captured <= 1'b0;
    end else if (request && acknowledge_seen) begin
      captured <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (request && acknowledge_seen) begin
      value <= snapshot[read_index];
    end
  end

  // A core in reset has no counters to read, so the access ends at once
  assign read_done = read_request && (core_in_reset || captured);
  assign read_data = core_in_reset ? '0 : value;

endmodule
