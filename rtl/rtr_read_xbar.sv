// ============================================================================
// rtr_read_xbar.sv : crossbar from bank read data to outputs
// ============================================================================
module rtr_read_xbar
  import rtr_pkg::*;
(
  input  logic [NUM_BANKS-1:0][FLIT_W-1:0]  bank_data,
  input  logic [NUM_PORTS-1:0][BANK_W-1:0]  read_bank,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]  read_data
);

  // One-hot AND-OR select, which maps to fewer cells than a mux tree
  always_comb begin
    read_data = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (read_bank[port] == BANK_W'(bank)) begin
          read_data[port] = read_data[port] | bank_data[bank];
        end
      end
    end
  end

endmodule
