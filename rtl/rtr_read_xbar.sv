// ============================================================================
// rtr_read_xbar.sv : crossbar from banks and bypass taps to outputs
// ============================================================================
module rtr_read_xbar
  import rtr_pkg::*;
(
  input  logic [NUM_BANKS-1:0][FLIT_W-1:0]                 bank_data,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0]                 tap_flit,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]              bank_select,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]              tap_select,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]                 read_data
);

  // One-hot AND-OR select, which maps to fewer cells than a mux tree. An
  // output selects at most one source.
  always_comb begin
    read_data = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_select[port][bank]) begin
          read_data[port] = read_data[port] | bank_data[bank];
        end
      end
      for (int input_port = 0; input_port < NUM_PORTS; input_port++) begin
        if (tap_select[port][input_port]) begin
          read_data[port] = read_data[port] | tap_flit[input_port];
        end
      end
    end
  end

endmodule
