// ============================================================================
// torus_router.sv : adaptive 3D-torus router, top level
// ============================================================================
module torus_router (
  // Clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // +X link
  input  logic        xp_in_valid,
  input  logic [63:0] xp_in_flit,
  output logic        xp_in_credit,
  output logic [1:0]  xp_in_credit_vc,
  output logic        xp_out_valid,
  output logic [63:0] xp_out_flit,
  input  logic        xp_out_credit,
  input  logic [1:0]  xp_out_credit_vc,

  // -X link
  input  logic        xm_in_valid,
  input  logic [63:0] xm_in_flit,
  output logic        xm_in_credit,
  output logic [1:0]  xm_in_credit_vc,
  output logic        xm_out_valid,
  output logic [63:0] xm_out_flit,
  input  logic        xm_out_credit,
  input  logic [1:0]  xm_out_credit_vc,

  // +Y link
  input  logic        yp_in_valid,
  input  logic [63:0] yp_in_flit,
  output logic        yp_in_credit,
  output logic [1:0]  yp_in_credit_vc,
  output logic        yp_out_valid,
  output logic [63:0] yp_out_flit,
  input  logic        yp_out_credit,
  input  logic [1:0]  yp_out_credit_vc,

  // -Y link
  input  logic        ym_in_valid,
  input  logic [63:0] ym_in_flit,
  output logic        ym_in_credit,
  output logic [1:0]  ym_in_credit_vc,
  output logic        ym_out_valid,
  output logic [63:0] ym_out_flit,
  input  logic        ym_out_credit,
  input  logic [1:0]  ym_out_credit_vc,

  // +Z link
  input  logic        zp_in_valid,
  input  logic [63:0] zp_in_flit,
  output logic        zp_in_credit,
  output logic [1:0]  zp_in_credit_vc,
  output logic        zp_out_valid,
  output logic [63:0] zp_out_flit,
  input  logic        zp_out_credit,
  input  logic [1:0]  zp_out_credit_vc,

  // -Z link
  input  logic        zm_in_valid,
  input  logic [63:0] zm_in_flit,
  output logic        zm_in_credit,
  output logic [1:0]  zm_in_credit_vc,
  output logic        zm_out_valid,
  output logic [63:0] zm_out_flit,
  input  logic        zm_out_credit,
  input  logic [1:0]  zm_out_credit_vc,

  // Messaging unit 0 (injection in, ejection out)
  input  logic        mu0_in_valid,
  input  logic [63:0] mu0_in_flit,
  output logic        mu0_in_credit,
  output logic        mu0_out_valid,
  output logic [63:0] mu0_out_flit,
  input  logic        mu0_out_credit,

  // Messaging unit 1
  input  logic        mu1_in_valid,
  input  logic [63:0] mu1_in_flit,
  output logic        mu1_in_credit,
  output logic        mu1_out_valid,
  output logic [63:0] mu1_out_flit,
  input  logic        mu1_out_credit,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

endmodule
