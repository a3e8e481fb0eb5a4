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

  import rtr_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic apb_rst_n;

  rtr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rtr_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Port bundles, indexed xp, xm, yp, ym, zp, zm, mu0, mu1
  // ==========================================================================
  logic [NUM_PORTS-1:0]             in_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0] in_flit;
  logic [NUM_PORTS-1:0]             in_credit;
  logic [NUM_PORTS-1:0][VC_W-1:0]   in_credit_vc;
  logic [NUM_PORTS-1:0]             out_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0] out_flit;
  logic [NUM_PORTS-1:0]             out_credit;
  logic [NUM_PORTS-1:0][VC_W-1:0]   out_credit_vc;

  assign in_valid = {mu1_in_valid, mu0_in_valid, zm_in_valid, zp_in_valid,
                     ym_in_valid, yp_in_valid, xm_in_valid, xp_in_valid};
  assign in_flit  = {mu1_in_flit, mu0_in_flit, zm_in_flit, zp_in_flit,
                     ym_in_flit, yp_in_flit, xm_in_flit, xp_in_flit};

  assign out_credit    = {mu1_out_credit, mu0_out_credit, zm_out_credit, zp_out_credit,
                          ym_out_credit, yp_out_credit, xm_out_credit, xp_out_credit};
  assign out_credit_vc = {2'b00, 2'b00, zm_out_credit_vc, zp_out_credit_vc,
                          ym_out_credit_vc, yp_out_credit_vc, xm_out_credit_vc, xp_out_credit_vc};

  assign xp_in_credit     = in_credit[PORT_XP];
  assign xm_in_credit     = in_credit[PORT_XM];
  assign yp_in_credit     = in_credit[PORT_YP];
  assign ym_in_credit     = in_credit[PORT_YM];
  assign zp_in_credit     = in_credit[PORT_ZP];
  assign zm_in_credit     = in_credit[PORT_ZM];
  assign mu0_in_credit    = in_credit[PORT_MU0];
  assign mu1_in_credit    = in_credit[PORT_MU1];
  assign xp_in_credit_vc  = in_credit_vc[PORT_XP];
  assign xm_in_credit_vc  = in_credit_vc[PORT_XM];
  assign yp_in_credit_vc  = in_credit_vc[PORT_YP];
  assign ym_in_credit_vc  = in_credit_vc[PORT_YM];
  assign zp_in_credit_vc  = in_credit_vc[PORT_ZP];
  assign zm_in_credit_vc  = in_credit_vc[PORT_ZM];

  assign xp_out_valid  = out_valid[PORT_XP];
  assign xm_out_valid  = out_valid[PORT_XM];
  assign yp_out_valid  = out_valid[PORT_YP];
  assign ym_out_valid  = out_valid[PORT_YM];
  assign zp_out_valid  = out_valid[PORT_ZP];
  assign zm_out_valid  = out_valid[PORT_ZM];
  assign mu0_out_valid = out_valid[PORT_MU0];
  assign mu1_out_valid = out_valid[PORT_MU1];
  assign xp_out_flit   = out_flit[PORT_XP];
  assign xm_out_flit   = out_flit[PORT_XM];
  assign yp_out_flit   = out_flit[PORT_YP];
  assign ym_out_flit   = out_flit[PORT_YM];
  assign zp_out_flit   = out_flit[PORT_ZP];
  assign zm_out_flit   = out_flit[PORT_ZM];
  assign mu0_out_flit  = out_flit[PORT_MU0];
  assign mu1_out_flit  = out_flit[PORT_MU1];

  // ==========================================================================
  // Configuration and status
  // ==========================================================================
  logic [3*COORD_W-1:0]       apb_node;
  logic [3*RING_W-1:0]        apb_ring;
  logic [NUM_LINKS-1:0][23:0] apb_resv_link;
  logic [1:0][7:0]            apb_resv_inject;
  logic [7:0]                 apb_status;
  logic [3*COORD_W-1:0]       node;
  logic [3*RING_W-1:0]        ring;
  logic                       alloc_enable;
  logic                       credit_start;
  logic                       ports_open;
  logic                       spares_ready;
  logic                       counter_request;
  logic [PORT_W:0]            counter_index;
  logic                       counter_done;
  logic [COUNT_W-1:0]         counter_data;

  rtr_apb_regs u_apb_regs (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .node            (apb_node),
    .ring            (apb_ring),
    .resv_link       (apb_resv_link),
    .resv_inject     (apb_resv_inject),
    .core_status     ({apb_status[7:4], apb_status[2:0]}),
    .counter_request (counter_request),
    .counter_index   (counter_index),
    .counter_done    (counter_done),
    .counter_data    (counter_data)
  );

  rtr_config_sync u_config_sync (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .apb_node        (apb_node),
    .apb_ring        (apb_ring),
    .apb_resv_link   (apb_resv_link),
    .apb_resv_inject (apb_resv_inject),
    .apb_status      (apb_status),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .spares_ready    (spares_ready),
    .node            (node),
    .ring            (ring),
    .alloc_enable    (alloc_enable),
    .credit_start    (credit_start),
    .ports_open      (ports_open)
  );

  logic [NUM_PORTS-1:0][COUNT_W-1:0] header_errors;
  logic [NUM_PORTS-1:0][COUNT_W-1:0] credit_errors;

  rtr_counter_sync u_counter_sync (
    .clk           (clk),
    .scan_en       (scan_en),
    .header_errors (header_errors),
    .credit_errors (credit_errors),
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .core_in_reset (!apb_status[3]),
    .read_request  (counter_request),
    .read_index    (counter_index),
    .read_done     (counter_done),
    .read_data     (counter_data)
  );

  // ==========================================================================
  // Input units
  // ==========================================================================
  logic [BANK_W-1:0]                 phase;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] spare_chunk;
  logic [NUM_PORTS-1:0]              spare_take;
  logic [NUM_PORTS-1:0]              arrive_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]    arrive_vc;
  logic [NUM_PORTS-1:0][ARRIVE_W-1:0] arrive_entry;
  logic [NUM_PORTS-1:0]              bus_valid;
  logic [NUM_PORTS-1:0]              bus_store;
  logic [NUM_PORTS-1:0][2:0]         bus_index;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] bus_chunk;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]  bus_flit;
  logic [NUM_PORTS-1:0]              bus_start;
  logic [NUM_PORTS-1:0]              bus_link;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] bus_prev;
  logic [NUM_PORTS-1:0]              bypass_kill;
  logic [NUM_PORTS-1:0]              free_valid;
  logic [NUM_PORTS-1:0]              free_pass;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] free_chunk;
  logic [NUM_PORTS-1:0][PORT_W-1:0]  free_input;
  logic [NUM_PORTS-1:0][VC_W-1:0]    free_vc;
  logic [NUM_PORTS-1:0][LEN_W-1:0]   free_extra;
  logic [NUM_PORTS-1:0]              free_await;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_input
    rtr_input_unit #(
      .PORT (port)
    ) u_input (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .ports_open    (ports_open),
      .credit_start  (credit_start),
      .bypass_kill   (bypass_kill[port]),
      .node          (node),
      .ring          (ring),
      .in_valid      (in_valid[port]),
      .in_flit       (in_flit[port]),
      .in_credit     (in_credit[port]),
      .in_credit_vc  (in_credit_vc[port]),
      .spare_chunk   (spare_chunk[port]),
      .spare_take    (spare_take[port]),
      .arrive_valid  (arrive_valid[port]),
      .arrive_vc     (arrive_vc[port]),
      .arrive_entry  (arrive_entry[port]),
      .bus_valid     (bus_valid[port]),
      .bus_store     (bus_store[port]),
      .bus_index     (bus_index[port]),
      .bus_chunk     (bus_chunk[port]),
      .bus_flit      (bus_flit[port]),
      .bus_start     (bus_start[port]),
      .bus_link      (bus_link[port]),
      .bus_prev      (bus_prev[port]),
      .free_valid    (free_valid),
      .free_input    (free_input),
      .free_vc       (free_vc),
      .free_extra    (free_extra),
      .header_errors (header_errors[port]),
      .credit_errors (credit_errors[port])
    );
  end

  // ==========================================================================
  // Staging lines
  // ==========================================================================
  logic [NUM_PORTS-1:0]              write_valid;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] write_chunk;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]  write_flit;
  logic [NUM_PORTS-1:0]              write_start;
  logic [NUM_PORTS-1:0]              write_link;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0] write_prev;
  logic [NUM_PORTS-1:0]              tap_valid;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]  tap_flit;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_stage
    rtr_stage_line #(
      .PORT (port)
    ) u_stage (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .bypass_kill (bypass_kill[port]),
      .bus_valid   (bus_valid[port]),
      .bus_store   (bus_store[port]),
      .bus_index   (bus_index[port]),
      .bus_chunk   (bus_chunk[port]),
      .bus_flit    (bus_flit[port]),
      .bus_start   (bus_start[port]),
      .bus_link    (bus_link[port]),
      .bus_prev    (bus_prev[port]),
      .write_valid (write_valid[port]),
      .write_chunk (write_chunk[port]),
      .write_flit  (write_flit[port]),
      .write_start (write_start[port]),
      .write_link  (write_link[port]),
      .write_prev  (write_prev[port]),
      .tap_valid   (tap_valid[port]),
      .tap_flit    (tap_flit[port])
    );
  end

  // ==========================================================================
  // Buffer control and allocation
  // ==========================================================================
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_fresh;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_late;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][ARRIVE_W-1:0] arrival_entry;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               arrival_pop;
  logic [NUM_PORTS-1:0]                            reserve_valid;
  logic [NUM_PORTS-1:0]                            reserve_bypass;
  logic [NUM_PORTS-1:0]                            bypass_valid;
  logic [NUM_PORTS-1:0]                            bypass_late;
  logic [NUM_PORTS-1:0][VC_W-1:0]                  reserve_vc;
  logic [NUM_PORTS-1:0][LEN_W-1:0]                 reserve_last;
  logic [NUM_PORTS-1:0]                            depart_valid;
  logic [NUM_PORTS-1:0][VC_W-1:0]                  depart_vc;
  logic [NUM_PORTS-1:0][DEPART_W-1:0]              depart_entry;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               depart_room;
  logic [NUM_PORTS-1:0]                            depart_empty;
  logic [NUM_PORTS-1:0]                            stream_idle;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             stream_free;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             stream_pass;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]             stream_pass_late;
  logic [NUM_PORTS-1:0][4:0]                       stream_left;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               departure_valid;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][DEPART_W-1:0] departure_entry;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               departure_pop;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]               departure_started;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]               stream_chunk;
  logic                                            scan_linked;
  logic [CHUNK_W-1:0]                              scan_next;
  logic                                            link_write;
  logic [PORT_W-1:0]                               link_source;
  logic [CHUNK_W-1:0]                              link_prev;
  logic [CHUNK_W-1:0]                              link_next;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][CREDIT_W-1:0] credit;

  rtr_buffer_ctrl u_buffer_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .alloc_enable      (alloc_enable),
    .phase             (phase),
    .spares_ready      (spares_ready),
    .spare_chunk       (spare_chunk),
    .spare_take        (spare_take),
    .write_start       (write_start),
    .write_link        (write_link),
    .write_chunk       (write_chunk),
    .write_prev        (write_prev),
    .bypass_kill       (bypass_kill),
    .arrive_valid      (arrive_valid),
    .arrive_vc         (arrive_vc),
    .arrive_entry      (arrive_entry),
    .arrival_valid     (arrival_valid),
    .arrival_fresh     (arrival_fresh),
    .arrival_late      (arrival_late),
    .arrival_entry     (arrival_entry),
    .arrival_pop       (arrival_pop),
    .reserve_valid     (reserve_valid),
    .reserve_bypass    (reserve_bypass),
    .reserve_vc        (reserve_vc),
    .depart_valid      (depart_valid),
    .bypass_valid      (bypass_valid),
    .depart_vc         (depart_vc),
    .depart_entry      (depart_entry),
    .depart_room       (depart_room),
    .depart_empty      (depart_empty),
    .departure_valid   (departure_valid),
    .departure_started (departure_started),
    .departure_entry   (departure_entry),
    .departure_pop     (departure_pop),
    .stream_chunk      (stream_chunk),
    .scan_linked       (scan_linked),
    .scan_next         (scan_next),
    .link_write        (link_write),
    .link_source       (link_source),
    .link_prev         (link_prev),
    .link_next         (link_next),
    .free_valid        (free_valid),
    .free_pass         (free_pass),
    .free_chunk        (free_chunk),
    .free_input        (free_input),
    .free_await        (free_await)
  );

  rtr_switch_alloc u_switch_alloc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .arrival_valid    (arrival_valid),
    .arrival_fresh    (arrival_fresh),
    .arrival_late     (arrival_late),
    .arrival_entry    (arrival_entry),
    .arrival_pop      (arrival_pop),
    .credit           (credit),
    .depart_room      (depart_room),
    .depart_empty     (depart_empty),
    .stream_idle      (stream_idle),
    .stream_free      (stream_free),
    .stream_pass      (stream_pass),
    .stream_pass_late (stream_pass_late),
    .stream_left      (stream_left),
    .reserve_valid    (reserve_valid),
    .reserve_bypass   (reserve_bypass),
    .reserve_vc       (reserve_vc),
    .reserve_last     (reserve_last),
    .depart_valid     (depart_valid),
    .bypass_valid     (bypass_valid),
    .bypass_late      (bypass_late),
    .depart_vc        (depart_vc),
    .depart_entry     (depart_entry),
    .bypass_kill      (bypass_kill)
  );

  // ==========================================================================
  // Banks and crossbars
  // ==========================================================================
  logic [NUM_BANKS-1:0]              bank_write;
  logic [NUM_BANKS-1:0][CHUNK_W-1:0] bank_write_addr;
  logic [NUM_BANKS-1:0][FLIT_W-1:0]  bank_write_data;
  logic [NUM_BANKS-1:0]              bank_read;
  logic [NUM_BANKS-1:0][CHUNK_W-1:0] bank_read_addr;
  logic [NUM_BANKS-1:0][FLIT_W-1:0]  bank_read_data;

  rtr_write_xbar u_write_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .write_valid (write_valid),
    .write_chunk (write_chunk),
    .write_flit  (write_flit),
    .bank_write  (bank_write),
    .bank_addr   (bank_write_addr),
    .bank_data   (bank_write_data)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    rtr_bank u_bank (
      .clk     (clk),
      .wr_en   (bank_write[bank]),
      .wr_addr (bank_write_addr[bank]),
      .wr_data (bank_write_data[bank]),
      .rd_en   (bank_read[bank]),
      .rd_addr (bank_read_addr[bank]),
      .rd_data (bank_read_data[bank])
    );
  end

  logic [NUM_PORTS-1:0]                 request_valid;
  logic [NUM_PORTS-1:0][CHUNK_W-1:0]    request_chunk;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  bank_select;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  tap_select;
  logic [NUM_PORTS-1:0][FLIT_W-1:0]     read_data;

  rtr_read_sched u_read_sched (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request_valid (request_valid),
    .request_chunk (request_chunk),
    .bank_read     (bank_read),
    .bank_addr     (bank_read_addr)
  );

  rtr_read_xbar u_read_xbar (
    .bank_data   (bank_read_data),
    .tap_flit    (tap_flit),
    .bank_select (bank_select),
    .tap_select  (tap_select),
    .read_data   (read_data)
  );

  // ==========================================================================
  // Output units
  // ==========================================================================
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_output
    rtr_output_unit #(
      .PORT (port)
    ) u_output (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .bypass_valid      (bypass_valid[port]),
      .bypass_late       (bypass_late[port]),
      .bypass_vc         (depart_vc[port]),
      .bypass_entry      (depart_entry[port]),
      .tap_valid         (tap_valid),
      .departure_valid   (departure_valid[port]),
      .departure_started (departure_started[port]),
      .departure_entry   (departure_entry[port]),
      .departure_pop     (departure_pop[port]),
      .scan_linked       (scan_linked),
      .scan_next         (scan_next),
      .link_write        (link_write),
      .link_source       (link_source),
      .link_prev         (link_prev),
      .link_next         (link_next),
      .request_valid     (request_valid[port]),
      .request_chunk     (request_chunk[port]),
      .bank_select       (bank_select[port]),
      .tap_select        (tap_select[port]),
      .read_data         (read_data[port]),
      .free_valid        (free_valid[port]),
      .free_pass         (free_pass[port]),
      .free_chunk        (free_chunk[port]),
      .free_input        (free_input[port]),
      .free_vc           (free_vc[port]),
      .free_extra        (free_extra[port]),
      .free_await        (free_await[port]),
      .reserve_valid     (reserve_valid[port]),
      .reserve_vc        (reserve_vc[port]),
      .reserve_last      (reserve_last[port]),
      .credit            (credit[port]),
      .stream_idle       (stream_idle[port]),
      .stream_free       (stream_free[port]),
      .stream_pass       (stream_pass[port]),
      .stream_pass_late  (stream_pass_late[port]),
      .stream_left       (stream_left[port]),
      .stream_chunk      (stream_chunk[port]),
      .out_valid         (out_valid[port]),
      .out_flit          (out_flit[port]),
      .out_credit        (out_credit[port]),
      .out_credit_vc     (out_credit_vc[port])
    );
  end

endmodule
