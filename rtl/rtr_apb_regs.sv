// ============================================================================
// rtr_apb_regs.sv : APB slave and configuration registers
// ============================================================================
module rtr_apb_regs
  import rtr_pkg::*;
(
  input  logic                       pclk,
  input  logic                       apb_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  output logic [3*COORD_W-1:0]       node,
  output logic [3*RING_W-1:0]        ring,
  output logic [NUM_LINKS-1:0][23:0] resv_link,
  output logic [1:0][7:0]            resv_inject,
  input  logic [6:0]                 core_status,

  output logic                       counter_request,
  output logic [PORT_W:0]            counter_index,
  input  logic                       counter_done,
  input  logic [COUNT_W-1:0]         counter_data
);

  localparam int REGS = 2 + NUM_PORTS;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic            access;
  logic            is_node;
  logic            is_ring;
  logic            is_resv;
  logic            is_status;
  logic            is_counter;
  logic            writable;
  logic            mapped;
  logic [2:0]      resv_index;
  logic [REGS-1:0] write_select;

  assign access     = apb_psel && apb_penable;
  assign is_node    = (apb_paddr == 12'h000);
  assign is_ring    = (apb_paddr == 12'h004);
  assign is_resv    = (apb_paddr[11:6] == 6'h00) && (apb_paddr[1:0] == 2'b00)
                   && (apb_paddr[5:2] >= 4'h4) && (apb_paddr[5:2] <= 4'hB);
  assign is_status  = (apb_paddr == 12'h040);
  assign is_counter = (apb_paddr[11:6] == 6'h04) && (apb_paddr[1:0] == 2'b00);
  assign resv_index = 3'(apb_paddr[5:2] - 4'h4);
  assign writable   = is_node || is_ring || is_resv;
  assign mapped     = writable || is_status || is_counter;

  always_comb begin
    write_select = '0;
    if (access && apb_pwrite) begin
      write_select[0] = is_node;
      write_select[1] = is_ring;
      if (is_resv) begin
        write_select[2 + resv_index] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Transfer response
  // ==========================================================================
  assign counter_request = access && !apb_pwrite && is_counter;
  assign counter_index   = apb_paddr[5:2];

  // PREADY rises one cycle after the reset release. A write is taken in
  // every access cycle out of reset, so a master that samples PREADY late
  // still finds its data written. The ready flop clears only at the next
  // edge, so the synchronized reset itself drops PREADY as soon as it
  // asserts. In test mode the reset pin reaches apb_rst_n directly, and the
  // term is held off there so that no timed path runs from the pin to
  // PREADY.
  logic ready;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready  = ready && (apb_rst_n || test_mode) && (!counter_request || counter_done);
  assign apb_pslverr = access && apb_pready && (!mapped || (apb_pwrite && !writable));

  always_comb begin
    apb_prdata = '0;
    if (access && !apb_pwrite) begin
      if (is_node) begin
        apb_prdata = {10'b0, node[12 +: 6], 2'b0, node[6 +: 6], 2'b0, node[0 +: 6]};
      end else if (is_ring) begin
        apb_prdata = {9'b0, ring[14 +: 7], 1'b0, ring[7 +: 7], 1'b0, ring[0 +: 7]};
      end else if (is_resv) begin
        for (int index = 0; index < NUM_LINKS; index++) begin
          if (resv_index == 3'(index)) begin
            apb_prdata = {8'b0, resv_link[index]};
          end
        end
        for (int index = 0; index < 2; index++) begin
          if (resv_index == 3'(NUM_LINKS + index)) begin
            apb_prdata = {24'b0, resv_inject[index]};
          end
        end
      end else if (is_status) begin
        apb_prdata = {20'b0, core_status[6:3], 5'b0, core_status[2:0]};
      end else if (is_counter && counter_done) begin
        apb_prdata = {16'b0, counter_data};
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [REGS-1:0] register_clk;

  for (genvar index = 0; index < REGS; index++) begin : g_gate
    rtr_clock_gate u_gate (
      .clk         (pclk),
      .enable      (write_select[index] || !apb_rst_n),
      .test_enable (scan_en),
      .gclk        (register_clk[index])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    if (!apb_rst_n) begin
      node <= '0;
    end else begin
      node <= {apb_pwdata[21:16], apb_pwdata[13:8], apb_pwdata[5:0]};
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (!apb_rst_n) begin
      ring <= {7'd4, 7'd4, 7'd4};
    end else begin
      ring <= {apb_pwdata[22:16], apb_pwdata[14:8], apb_pwdata[6:0]};
    end
  end

  for (genvar port = 0; port < NUM_LINKS; port++) begin : g_resv_link
    logic [23:0] value;

    always_ff @(posedge register_clk[2 + port]) begin
      if (!apb_rst_n) begin
        value <= {8'(RESV_ESCAPE), 8'(RESV_ESCAPE), 8'(RESV_ADAPT)};
      end else begin
        value <= apb_pwdata[23:0];
      end
    end

    assign resv_link[port] = value;
  end

  for (genvar port = 0; port < 2; port++) begin : g_resv_inject
    logic [7:0] value;

    always_ff @(posedge register_clk[2 + NUM_LINKS + port]) begin
      if (!apb_rst_n) begin
        value <= 8'(RESV_INJECT);
      end else begin
        value <= apb_pwdata[7:0];
      end
    end

    assign resv_inject[port] = value;
  end

endmodule
