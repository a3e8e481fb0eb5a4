// ============================================================================
// rtr_bank.sv : one 128x64 two-port buffer bank
// ============================================================================
module rtr_bank (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  // Every write covers the whole word, so the mask is tied high.
  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .waddr_in  (wr_addr),
    .raddr_in  (rd_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
