// ============================================================================
// rtr_write_xbar.sv : rotating crossbar from write staging to banks
// ============================================================================
module rtr_write_xbar
  import rtr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [BANK_W-1:0]                 phase,

  input  logic [NUM_PORTS-1:0]              write_valid,
  input  logic [NUM_PORTS-1:0][CHUNK_W-1:0] write_chunk,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0]  write_flit,

  output logic [NUM_BANKS-1:0]              bank_write,
  output logic [NUM_BANKS-1:0][CHUNK_W-1:0] bank_addr,
  output logic [NUM_BANKS-1:0][FLIT_W-1:0]  bank_data
);

  // Bank b is written by input (b - phase) mod 8 in the next cycle
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [PORT_W-1:0]  source;
    logic               bank_clk;
    logic               source_valid;
    logic [CHUNK_W-1:0] source_chunk;
    logic [FLIT_W-1:0]  source_flit;
    logic [CHUNK_W-1:0] addr;
    logic [FLIT_W-1:0]  data;

    assign source = PORT_W'(bank) - phase - PORT_W'(1);

    always_comb begin
      source_valid = 1'b0;
      source_chunk = '0;
      source_flit  = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (source == PORT_W'(port)) begin
          source_valid = source_valid | write_valid[port];
          source_chunk = source_chunk | write_chunk[port];
          source_flit  = source_flit | write_flit[port];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_write[bank] <= 1'b0;
      end else begin
        bank_write[bank] <= source_valid;
      end
    end

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      addr <= source_chunk;
      data <= source_flit;
    end

    assign bank_addr[bank] = addr;
    assign bank_data[bank] = data;
  end

endmodule
