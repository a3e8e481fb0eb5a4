// ============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// ============================================================================
module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real HALF_NS = 5.0;
  localparam int  PATTERN = 200;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        xp_in_valid = 1'b0, xm_in_valid = 1'b0, yp_in_valid = 1'b0, ym_in_valid = 1'b0;
  logic        zp_in_valid = 1'b0, zm_in_valid = 1'b0, mu0_in_valid = 1'b0, mu1_in_valid = 1'b0;
  logic [63:0] xp_in_flit = '0, xm_in_flit = '0, yp_in_flit = '0, ym_in_flit = '0;
  logic [63:0] zp_in_flit = '0, zm_in_flit = '0, mu0_in_flit = '0, mu1_in_flit = '0;
  logic        xp_out_credit = 1'b0, xm_out_credit = 1'b0, yp_out_credit = 1'b0, ym_out_credit = 1'b0;
  logic        zp_out_credit = 1'b0, zm_out_credit = 1'b0, mu0_out_credit = 1'b0, mu1_out_credit = 1'b0;
  logic [1:0]  xp_out_credit_vc = '0, xm_out_credit_vc = '0, yp_out_credit_vc = '0;
  logic [1:0]  ym_out_credit_vc = '0, zp_out_credit_vc = '0, zm_out_credit_vc = '0;

  logic        xp_in_credit, xm_in_credit, yp_in_credit, ym_in_credit;
  logic        zp_in_credit, zm_in_credit, mu0_in_credit, mu1_in_credit;
  logic [1:0]  xp_in_credit_vc, xm_in_credit_vc, yp_in_credit_vc;
  logic [1:0]  ym_in_credit_vc, zp_in_credit_vc, zm_in_credit_vc;
  logic        xp_out_valid, xm_out_valid, yp_out_valid, ym_out_valid;
  logic        zp_out_valid, zm_out_valid, mu0_out_valid, mu1_out_valid;
  logic [63:0] xp_out_flit, xm_out_flit, yp_out_flit, ym_out_flit;
  logic [63:0] zp_out_flit, zm_out_flit, mu0_out_flit, mu1_out_flit;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  torus_router dut (.*);

  // Both clocks run at the shift period, in phase.
  always #(HALF_NS) clk = ~clk;
  always #(HALF_NS) pclk = ~pclk;

  // ==========================================================================
  // Shift
  // ==========================================================================
  // A bit driven before edge n leaves chain k after edge n + LENGTH[k] - 1,
  // inverted where the chain holds an odd number of inversions.
  function automatic int longest();
    int length = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length = (LENGTH[k] > length) ? LENGTH[k] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  bit pattern [CHAINS][CYCLES];
  int checked  [CHAINS];
  int wrong    [CHAINS];
  int failures = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = 0; n < CYCLES; n++) begin
        pattern[k][n] = $urandom_range(0, 1);
      end
    end

    for (int n = 0; n < CYCLES; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][n];
      end
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (LENGTH[k] > 0 && n >= LENGTH[k] - 1) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[k][n - LENGTH[k] + 1] ^ INVERT[k])) begin
            if (wrong[k] == 0) begin
              $display("scan: chain %0d gives %b at cycle %0d", k, scan_out[k], n);
            end
            wrong[k]++;
          end
        end
      end
    end

    // ==========================================================================
    // Outputs gated off outside test mode
    // ==========================================================================
    test_mode = 1'b0;
    #1;
    if (scan_out !== '0) begin
      $display("scan: scan_out is %b with test_mode low", scan_out);
      failures++;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] == 0 || wrong[k] > 0) begin
        failures++;
      end
      $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong", k, LENGTH[k], wrong[k], checked[k]);
    end
    if (failures > 0) begin
      $error("scan: FAIL, %0d faults", failures);
    end else begin
      $display("scan: PASS, %0d chains shifted over %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
