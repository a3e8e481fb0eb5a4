// ============================================================================
// rtr_ref_pkg.sv : reference model of the router behaviour
// ============================================================================
package rtr_ref_pkg;

  import rtr_pkg::*;

  // ==========================================================================
  // Configuration and register map
  // ==========================================================================
  typedef struct packed {
    logic [5:0]           node_x;
    logic [5:0]           node_y;
    logic [5:0]           node_z;
    logic [6:0]           ring_x;
    logic [6:0]           ring_y;
    logic [6:0]           ring_z;
    logic [5:0][2:0][7:0] resv;
    logic [1:0][7:0]      resv_mu;
  } ref_config_t;

  localparam logic [11:0] ADDR_NODE     = 12'h000;
  localparam logic [11:0] ADDR_RING     = 12'h004;
  localparam logic [11:0] ADDR_RESV     = 12'h010;
  localparam logic [11:0] ADDR_RESV_MU0 = 12'h028;
  localparam logic [11:0] ADDR_RESV_MU1 = 12'h02C;
  localparam logic [11:0] ADDR_STATUS   = 12'h040;
  localparam logic [11:0] ADDR_ERR_HDR  = 12'h100;
  localparam logic [11:0] ADDR_ERR_CRD  = 12'h104;

  localparam int STATUS_RUNNING    = 0;
  localparam int STATUS_FAULT      = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_CAUSE_LSB  = 8;

  // Cause bits, in STATUS order from bit 8
  localparam int CAUSE_RING  = 0;
  localparam int CAUSE_COORD = 1;
  localparam int CAUSE_MIN   = 2;
  localparam int CAUSE_SUM   = 3;

  localparam int MIN_RESV_VC0 = 4;
  localparam int MIN_RESV_ESC = 8;
  localparam int MIN_RESV_MU  = 4;
  localparam int MAX_RING     = 64;

  // Escape VCs charge every packet one largest packet, and entering a ring
  // needs room for two
  localparam int ESCAPE_CHARGE = MAX_PKT_CHUNKS;
  localparam int ENTER_NEED    = 2 * ESCAPE_CHARGE;

  typedef enum int {
    REG_RW,
    REG_STATUS,
    REG_COUNTER,
    REG_UNMAPPED
  } reg_kind_e;

  function automatic ref_config_t config_default();
    ref_config_t cfg;
    cfg = '0;
    cfg.ring_x = 7'd4;
    cfg.ring_y = 7'd4;
    cfg.ring_z = 7'd4;
    for (int p = 0; p < NUM_LINKS; p++) begin
      cfg.resv[p][0] = 8'd4;
      cfg.resv[p][1] = 8'd8;
      cfg.resv[p][2] = 8'd8;
    end
    cfg.resv_mu[0] = 8'd4;
    cfg.resv_mu[1] = 8'd4;
    return cfg;
  endfunction

  function automatic reg_kind_e reg_kind(logic [11:0] addr);
    if (addr == ADDR_NODE || addr == ADDR_RING) return REG_RW;
    if (addr >= ADDR_RESV && addr <= ADDR_RESV_MU1 && addr[1:0] == 2'b00) return REG_RW;
    if (addr == ADDR_STATUS) return REG_STATUS;
    if (addr >= ADDR_ERR_HDR && addr < ADDR_ERR_HDR + 12'h040 && addr[1:0] == 2'b00) return REG_COUNTER;
    return REG_UNMAPPED;
  endfunction

  // Value of a read-write register as held in the configuration
  function automatic logic [31:0] config_read(ref_config_t cfg, logic [11:0] addr);
    logic [31:0] data;
    int          port;
    data = '0;
    if (addr == ADDR_NODE) begin
      data[5:0]   = cfg.node_x;
      data[13:8]  = cfg.node_y;
      data[21:16] = cfg.node_z;
    end else if (addr == ADDR_RING) begin
      data[6:0]   = cfg.ring_x;
      data[14:8]  = cfg.ring_y;
      data[22:16] = cfg.ring_z;
    end else if (addr == ADDR_RESV_MU0) begin
      data[7:0] = cfg.resv_mu[0];
    end else if (addr == ADDR_RESV_MU1) begin
      data[7:0] = cfg.resv_mu[1];
    end else if (addr >= ADDR_RESV && addr < ADDR_RESV_MU0) begin
      port        = int'(addr - ADDR_RESV) / 4;
      data[7:0]   = cfg.resv[port][0];
      data[15:8]  = cfg.resv[port][1];
      data[23:16] = cfg.resv[port][2];
    end
    return data;
  endfunction

  function automatic ref_config_t config_write(ref_config_t cfg, logic [11:0] addr, logic [31:0] data);
    ref_config_t next;
    int          port;
    next = cfg;
    if (addr == ADDR_NODE) begin
      next.node_x = data[5:0];
      next.node_y = data[13:8];
      next.node_z = data[21:16];
    end else if (addr == ADDR_RING) begin
      next.ring_x = data[6:0];
      next.ring_y = data[14:8];
      next.ring_z = data[22:16];
    end else if (addr == ADDR_RESV_MU0) begin
      next.resv_mu[0] = data[7:0];
    end else if (addr == ADDR_RESV_MU1) begin
      next.resv_mu[1] = data[7:0];
    end else if (addr >= ADDR_RESV && addr < ADDR_RESV_MU0) begin
      port               = int'(addr - ADDR_RESV) / 4;
      next.resv[port][0] = data[7:0];
      next.resv[port][1] = data[15:8];
      next.resv[port][2] = data[23:16];
    end
    return next;
  endfunction

  function automatic logic [31:0] reg_write_mask(logic [11:0] addr);
    if (addr == ADDR_NODE) return 32'h003F_3F3F;
    if (addr == ADDR_RING) return 32'h007F_7F7F;
    if (addr == ADDR_RESV_MU0 || addr == ADDR_RESV_MU1) return 32'h0000_00FF;
    if (reg_kind(addr) == REG_RW) return 32'h00FF_FFFF;
    return 32'h0;
  endfunction

  function automatic int ring_size(ref_config_t cfg, int dim);
    case (dim)
      0:       return int'(cfg.ring_x);
      1:       return int'(cfg.ring_y);
      default: return int'(cfg.ring_z);
    endcase
  endfunction

  function automatic int node_coord(ref_config_t cfg, int dim);
    case (dim)
      0:       return int'(cfg.node_x);
      1:       return int'(cfg.node_y);
      default: return int'(cfg.node_z);
    endcase
  endfunction

  function automatic int reservation(ref_config_t cfg, int port, int vc);
    if (port >= NUM_LINKS) return int'(cfg.resv_mu[port - NUM_LINKS]);
    return int'(cfg.resv[port][vc]);
  endfunction

  // Fault causes {sum, minimum, coordinate, ring}
  function automatic logic [3:0] config_fault(ref_config_t cfg);
    logic [3:0] cause;
    int         sum;
    cause = '0;
    sum   = 0;
    for (int dim = 0; dim < 3; dim++) begin
      if (ring_size(cfg, dim) < 1 || ring_size(cfg, dim) > MAX_RING) cause[CAUSE_RING] = 1'b1;
      if (node_coord(cfg, dim) >= ring_size(cfg, dim)) cause[CAUSE_COORD] = 1'b1;
    end
    for (int p = 0; p < NUM_LINKS; p++) begin
      if (cfg.resv[p][0] < MIN_RESV_VC0) cause[CAUSE_MIN] = 1'b1;
      if (cfg.resv[p][1] < MIN_RESV_ESC) cause[CAUSE_MIN] = 1'b1;
      if (cfg.resv[p][2] < MIN_RESV_ESC) cause[CAUSE_MIN] = 1'b1;
      sum += int'(cfg.resv[p][0]) + int'(cfg.resv[p][1]) + int'(cfg.resv[p][2]);
    end
    for (int m = 0; m < 2; m++) begin
      if (cfg.resv_mu[m] < MIN_RESV_MU) cause[CAUSE_MIN] = 1'b1;
      sum += int'(cfg.resv_mu[m]);
    end
    if (sum > NUM_CHUNKS) cause[CAUSE_SUM] = 1'b1;
    return cause;
  endfunction

  // STATUS once the core has loaded its configuration
  function automatic logic [31:0] status_loaded(ref_config_t cfg);
    logic [31:0] data;
    logic [3:0]  cause;
    cause = config_fault(cfg);
    data  = '0;
    data[STATUS_RUNNING] = (cause == 4'b0);
    data[STATUS_FAULT]   = (cause != 4'b0);
    data[STATUS_CAUSE_LSB +: 4] = cause;
    return data;
  endfunction

  // ==========================================================================
  // Header fields
  // ==========================================================================
  function automatic int hdr_dest(logic [63:0] header, int dim);
    return int'(header[HDR_DX_LSB + COORD_W * dim +: COORD_W]);
  endfunction

  function automatic int hdr_inter(logic [63:0] header, int dim);
    return int'(header[HDR_IX_LSB + COORD_W * dim +: COORD_W]);
  endfunction

  function automatic int hdr_vc(logic [63:0] header);
    return int'(header[HDR_VC_LSB +: VC_W]);
  endfunction

  function automatic int hdr_len(logic [63:0] header);
    return int'(header[HDR_LEN_LSB +: 2]) + 1;
  endfunction

  function automatic logic [63:0] make_header(int dest_x, int dest_y, int dest_z,
                                              int inter_x, int inter_y, int inter_z,
                                              bit inter_valid, int vc, int len,
                                              logic [22:0] carried);
    logic [63:0] header;
    header = '0;
    header[HDR_DX_LSB +: COORD_W] = dest_x[5:0];
    header[HDR_DY_LSB +: COORD_W] = dest_y[5:0];
    header[HDR_DZ_LSB +: COORD_W] = dest_z[5:0];
    header[HDR_IX_LSB +: COORD_W] = inter_x[5:0];
    header[HDR_IY_LSB +: COORD_W] = inter_y[5:0];
    header[HDR_IZ_LSB +: COORD_W] = inter_z[5:0];
    header[HDR_IVALID]            = inter_valid;
    header[HDR_VC_LSB +: VC_W]    = vc[1:0];
    header[HDR_LEN_LSB +: 2]      = 2'(len - 1);
    header[63:41]                 = carried;
    return header;
  endfunction

  function automatic logic [63:0] set_header_vc(logic [63:0] header, int vc);
    logic [63:0] result;
    result = header;
    result[HDR_VC_LSB +: VC_W] = vc[1:0];
    return result;
  endfunction

  // ==========================================================================
  // Header checks
  // ==========================================================================
  function automatic bit header_bad(ref_config_t cfg, int in_port, logic [63:0] header);
    for (int dim = 0; dim < 3; dim++) begin
      if (hdr_dest(header, dim) >= ring_size(cfg, dim)) return 1'b1;
      if (header[HDR_IVALID] && hdr_inter(header, dim) >= ring_size(cfg, dim)) return 1'b1;
    end
    if (in_port < NUM_LINKS && hdr_vc(header) == 3) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Routing
  // ==========================================================================
  typedef struct packed {
    logic        swapped;
    logic        at_target;
    logic [1:0]  phase;
    logic [5:0]  productive;
    logic [2:0]  escape_port;
    logic [63:0] header;
  } ref_route_t;

  function automatic ref_route_t route(ref_config_t cfg, logic [63:0] header_in);
    ref_route_t result;
    bit         at_inter;
    int         target;
    int         size;
    int         delta;
    bit         escape_found;

    result        = '0;
    result.header = header_in;

    // Intermediate swap
    at_inter = header_in[HDR_IVALID];
    for (int dim = 0; dim < 3; dim++) begin
      if (hdr_inter(header_in, dim) != node_coord(cfg, dim)) at_inter = 1'b0;
    end
    if (at_inter) begin
      result.swapped            = 1'b1;
      result.header[HDR_IVALID] = 1'b0;
    end
    result.phase = result.header[HDR_IVALID] ? 2'd1 : 2'd2;

    // Productive directions and the dimension-order escape port
    result.at_target = 1'b1;
    escape_found     = 1'b0;
    for (int dim = 0; dim < 3; dim++) begin
      target = result.header[HDR_IVALID] ? hdr_inter(result.header, dim) : hdr_dest(result.header, dim);
      size   = ring_size(cfg, dim);
      delta  = (target + size - node_coord(cfg, dim)) % size;
      if (delta != 0) begin
        result.at_target = 1'b0;
        if (2 * delta <= size) result.productive[2 * dim]     = 1'b1;
        if (2 * delta >= size) result.productive[2 * dim + 1] = 1'b1;
        if (!escape_found) begin
          escape_found       = 1'b1;
          result.escape_port = (2 * delta <= size) ? 3'(2 * dim) : 3'(2 * dim + 1);
        end
      end
    end
    return result;
  endfunction

  // Same escape VC, same ring, same direction
  function automatic bit keeps_ring(int in_port, int in_vc, int out_port, int out_vc);
    return (in_port < NUM_LINKS) && (in_vc == out_vc) && (out_port == (in_port ^ 1));
  endfunction

  // Credit that an escape allocation needs under the bubble rule
  function automatic int bubble_need(int in_port, int in_vc, int out_port, int out_vc);
    return keeps_ring(in_port, in_vc, out_port, out_vc) ? ESCAPE_CHARGE : ENTER_NEED;
  endfunction

  // Credits that a packet spends on a torus link
  function automatic int link_charge(int vc, int len);
    return (vc == VC_ADAPT) ? len : ESCAPE_CHARGE;
  endfunction

  // ERR_CREDIT count of a packet whose head finds the given balance, 0 when
  // it is accepted. The paid chunks are refunded and every later chunk
  // counts once, except that an escape packet whose balance covers its
  // length but not the four-credit charge counts once. On injection each
  // chunk is checked alone, so this holds for a sender that gets no credit
  // back during the packet.
  function automatic int credit_fault_count(int in_port, int vc, int len, int balance);
    if (in_port >= NUM_LINKS) return (balance >= 1) ? 0 : len;
    if (vc == VC_ADAPT) return (balance >= len) ? 0 : len - balance;
    if (balance >= ESCAPE_CHARGE) return 0;
    return (balance >= len) ? 1 : len - balance;
  endfunction

  // Header as it must leave on out_port with out_vc
  function automatic logic [63:0] header_out(ref_route_t routed, int out_port, int out_vc);
    return set_header_vc(routed.header, (out_port >= NUM_LINKS) ? 0 : out_vc);
  endfunction

  // Empty string when the choice of output, VC and credit is legal
  function automatic string check_output(ref_config_t cfg, int in_port, logic [63:0] header_in,
                                         int out_port, int out_vc, int credit);
    ref_route_t routed;
    int         len;
    int         need;
    routed = route(cfg, header_in);
    len    = hdr_len(header_in);

    if (routed.at_target) begin
      if (out_port < NUM_LINKS) return "packet at its target left on a torus output";
      if (credit < len) return $sformatf("ejection with %0d credits for %0d chunks", credit, len);
      return "";
    end
    if (out_port >= NUM_LINKS) return "packet not at its target ejected";
    if (out_vc == VC_ADAPT) begin
      if (!routed.productive[out_port]) return "adaptive VC on an unproductive output";
      if (credit < len) return $sformatf("adaptive head with %0d credits for %0d chunks", credit, len);
      return "";
    end
    if (out_vc != int'(routed.phase)) return $sformatf("escape VC %0d for a phase %0d packet", out_vc, routed.phase);
    if (out_port != int'(routed.escape_port)) return $sformatf("escape on port %0d, dimension order gives %0d",
                                                            out_port, routed.escape_port);
    need = bubble_need(in_port, hdr_vc(header_in), out_port, out_vc);
    if (credit < need) return $sformatf("escape head with %0d credits, bubble rule needs %0d", credit, need);
    return "";
  endfunction

endpackage
