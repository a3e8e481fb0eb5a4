// ============================================================================
// reset_x_tb.sv : control outputs known after reset
// ============================================================================
module reset_x_tb;

  localparam real CLK_HALF_NS  = 0.625;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int  RESET_PCLKS  = 8;
  localparam int  SETTLE_CLKS  = 4;
  localparam int  RUN_CLKS     = 400;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int CONTROLS = 20;

  string names [CONTROLS] = '{
    "xp_in_credit", "xm_in_credit", "yp_in_credit", "ym_in_credit",
    "zp_in_credit", "zm_in_credit", "mu0_in_credit", "mu1_in_credit",
    "in_credit_vc", "xp_out_valid", "xm_out_valid", "yp_out_valid",
    "ym_out_valid", "zp_out_valid", "zm_out_valid", "mu0_out_valid",
    "mu1_out_valid", "apb_pready", "apb_pslverr", "scan_out"
  };

  logic [11:0] controls [CONTROLS];

  always_comb begin
    controls[0]  = 12'(xp_in_credit);
    controls[1]  = 12'(xm_in_credit);
    controls[2]  = 12'(yp_in_credit);
    controls[3]  = 12'(ym_in_credit);
    controls[4]  = 12'(zp_in_credit);
    controls[5]  = 12'(zm_in_credit);
    controls[6]  = 12'(mu0_in_credit);
    controls[7]  = 12'(mu1_in_credit);
    controls[8]  = {xp_in_credit_vc, xm_in_credit_vc, yp_in_credit_vc,
                    ym_in_credit_vc, zp_in_credit_vc, zm_in_credit_vc};
    controls[9]  = 12'(xp_out_valid);
    controls[10] = 12'(xm_out_valid);
    controls[11] = 12'(yp_out_valid);
    controls[12] = 12'(ym_out_valid);
    controls[13] = 12'(zp_out_valid);
    controls[14] = 12'(zm_out_valid);
    controls[15] = 12'(mu0_out_valid);
    controls[16] = 12'(mu1_out_valid);
    controls[17] = 12'(apb_pready);
    controls[18] = 12'(apb_pslverr);
    controls[19] = 12'(scan_out);
  end

  int unknown [CONTROLS];
  int first_cycle [CONTROLS];
  int cycle = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first_cycle[index] = cycle;
          end
          unknown[index]++;
        end
      end
    end
  end

  // ==========================================================================
  // Reset, release and run
  // ==========================================================================
  int failures;

  initial begin
    repeat (RESET_PCLKS) @(posedge pclk);
    repeat (SETTLE_CLKS) @(posedge clk);
    checking = 1'b1;
    $display("reset-x: reset acted by cycle %0d, checking from here", cycle);

    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset-x: reset released at cycle %0d", cycle);

    repeat (RUN_CLKS) @(posedge clk);
    @(negedge clk);

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        $display("reset-x: %s unknown in %0d cycles, first at cycle %0d",
                 names[index], unknown[index], first_cycle[index]);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("reset-x: FAIL, %0d of %0d control groups unknown", failures, CONTROLS);
    end else begin
      $display("reset-x: PASS, %0d control groups known over %0d cycles", CONTROLS, cycle);
    end
    $finish;
  end

endmodule
