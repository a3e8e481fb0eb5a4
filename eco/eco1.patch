diff -ruN a/rtl/rtr_apb_regs.sv b/rtl/rtr_apb_regs.sv
--- a/rtl/rtr_apb_regs.sv
+++ b/rtl/rtr_apb_regs.sv
@@ -26,6 +26,7 @@
 
   output logic                       counter_request,
   output logic [PORT_W:0]            counter_index,
+  output logic                       counter_clear,
   input  logic                       counter_done,
   input  logic [COUNT_W-1:0]         counter_data
 );
@@ -71,8 +72,12 @@
   // ==========================================================================
   // Transfer response
   // ==========================================================================
-  assign counter_request = access && !apb_pwrite && is_counter;
+  // A read of an ERR counter waits for a fresh snapshot, and a write to one
+  // waits until its clear has taken effect in the core. Both use the one
+  // handshake, and the write data is ignored.
+  assign counter_request = access && is_counter;
   assign counter_index   = apb_paddr[5:2];
+  assign counter_clear   = apb_pwrite;
 
   // PREADY rises one cycle after the reset release. A write is taken in
   // every access cycle out of reset, so a master that samples PREADY late
@@ -92,7 +97,7 @@
   end
 
   assign apb_pready  = ready && (apb_rst_n || test_mode) && (!counter_request || counter_done);
-  assign apb_pslverr = access && apb_pready && (!mapped || (apb_pwrite && !writable));
+  assign apb_pslverr = access && apb_pready && (!mapped || (apb_pwrite && !writable && !is_counter));
 
   always_comb begin
     apb_prdata = '0;
diff -ruN a/rtl/rtr_config_sync.sv b/rtl/rtr_config_sync.sv
--- a/rtl/rtr_config_sync.sv
+++ b/rtl/rtr_config_sync.sv
@@ -22,7 +22,8 @@
   output logic [3*RING_W-1:0]          ring,
   output logic                         alloc_enable,
   output logic                         credit_start,
-  output logic                         ports_open
+  output logic                         ports_open,
+  output logic                         settled
 );
 
   localparam int CONFIG_W = 4 + 3*COORD_W + 3*RING_W;
@@ -183,6 +184,8 @@
     end
   end
 
+  // Sixteen cycles out of reset, for the counter clear
+  assign settled      = (hold >= 6'd16);
   assign alloc_enable = (state == PREPARE) || (state == RUNNING);
   assign credit_start = (state == PREPARE) && hold_done && spares_ready;
   assign ports_open   = (state == RUNNING);
diff -ruN a/rtl/rtr_counter_sync.sv b/rtl/rtr_counter_sync.sv
--- a/rtl/rtr_counter_sync.sv
+++ b/rtl/rtr_counter_sync.sv
@@ -1,14 +1,19 @@
 // ============================================================================
-// rtr_counter_sync.sv : error counter snapshot into the APB domain
+// rtr_counter_sync.sv : error counter snapshot into the APB domain, and
+//                        the clear of one counter into the core domain
 // ============================================================================
 module rtr_counter_sync
   import rtr_pkg::*;
 (
   // Core domain
   input  logic                              clk,
+  input  logic                              core_rst_n,
+  input  logic                              core_settled,
   input  logic                              scan_en,
   input  logic [NUM_PORTS-1:0][COUNT_W-1:0] header_errors,
   input  logic [NUM_PORTS-1:0][COUNT_W-1:0] credit_errors,
+  output logic [NUM_PORTS-1:0]              header_clear,
+  output logic [NUM_PORTS-1:0]              credit_clear,
 
   // APB domain
   input  logic                              pclk,
@@ -16,6 +21,7 @@
   input  logic                              core_in_reset,
   input  logic                              read_request,
   input  logic [PORT_W:0]                   read_index,
+  input  logic                              read_clear,
   output logic                              read_done,
   output logic [COUNT_W-1:0]                read_data
 );
@@ -37,9 +43,10 @@
   );
 
   // The acknowledge follows the synchronized request and has no reset, so
-  // each request opens the snapshot gate exactly once, in reset or not. A
-  // core reset that cleared it while the request is up would reload the
-  // snapshot while the APB side captures it.
+  // each request opens the snapshot gate exactly once and clears its
+  // counter at most once, in reset or not. A core reset that cleared it
+  // while the request is up would reload the snapshot while the APB side
+  // captures it, and clear the counter again after the release.
   always_ff @(posedge clk) begin
     acknowledge <= request_seen;
   end
@@ -59,6 +66,43 @@
   end
 
   // ==========================================================================
+  // Counter clear
+  // ==========================================================================
+  // The index and clear bit of a write are held in pclk flops from the rise
+  // of the request until the acknowledge has been seen, so the core samples
+  // them as held data in the cycle of its snapshot. The decoded clear is
+  // registered once on its way to the input units, which stand on all four
+  // edges. It takes effect one cycle after the snapshot, long before the
+  // acknowledge reaches the APB side.
+  //
+  // A write can raise its request while the APB side still sees the core
+  // running, see a core reset only while the request is up, and then end
+  // as one that clears nothing, although the request reaches the core after
+  // its release. A clear in the first 16 cycles after a release is
+  // therefore dropped. The request of such a write reaches the core within
+  // 13 cycles of the release, and that of a write whose access phase begins
+  // once the APB side sees the release takes at least 20.
+  logic [PORT_W:0]        held_index;
+  logic                   held_clear;
+  logic [2*NUM_PORTS-1:0] clear;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      clear <= '0;
+    end else begin
+      for (int counter = 0; counter < 2*NUM_PORTS; counter++) begin
+        clear[counter] <= request_seen && !acknowledge && core_settled && held_clear
+                          && (held_index == (PORT_W+1)'(counter));
+      end
+    end
+  end
+
+  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_clear
+    assign header_clear[port] = clear[2*port];
+    assign credit_clear[port] = clear[2*port+1];
+  end
+
+  // ==========================================================================
   // One fresh snapshot per counter read
   // ==========================================================================
   logic               captured;
@@ -82,6 +126,15 @@
     end
   end
 
+  // No reset: an APB reset while the request is up leaves the held values
+  // in place for the core to sample.
+  always_ff @(posedge pclk) begin
+    if (!request && read_request && !acknowledge_seen && !core_in_reset && !captured) begin
+      held_index <= read_index;
+      held_clear <= read_clear;
+    end
+  end
+
   // The snapshot is captured into pclk flops when the acknowledge arrives,
   // so no core register reaches the APB read data.
   always_ff @(posedge pclk) begin
@@ -100,7 +153,8 @@
     end
   end
 
-  // A core in reset has no counters to read, so the access ends at once
+  // A core in reset has no counters to read or clear, so the access ends at
+  // once
   assign read_done = read_request && (core_in_reset || captured);
   assign read_data = core_in_reset ? '0 : value;
 
diff -ruN a/rtl/rtr_input_unit.sv b/rtl/rtr_input_unit.sv
--- a/rtl/rtr_input_unit.sv
+++ b/rtl/rtr_input_unit.sv
@@ -41,6 +41,8 @@
   input  logic [NUM_PORTS-1:0][VC_W-1:0]   free_vc,
   input  logic [NUM_PORTS-1:0][LEN_W-1:0]  free_extra,
 
+  input  logic                             header_clear,
+  input  logic                             credit_clear,
   output logic [COUNT_W-1:0]               header_errors,
   output logic [COUNT_W-1:0]               credit_errors
 );
@@ -377,15 +379,20 @@
   assign header_error = chunk_start && header && bad_header;
   assign credit_error = missing_credit || short_escape || (flit_valid && !ports_open);
 
+  // A clear from APB keeps an error of the same cycle, which then counts 1.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       header_errors <= '0;
       credit_errors <= '0;
     end else begin
-      if (header_error && (header_errors != '1)) begin
+      if (header_clear) begin
+        header_errors <= COUNT_W'(header_error);
+      end else if (header_error && (header_errors != '1)) begin
         header_errors <= header_errors + COUNT_W'(1);
       end
-      if (credit_error && (credit_errors != '1)) begin
+      if (credit_clear) begin
+        credit_errors <= COUNT_W'(credit_error);
+      end else if (credit_error && (credit_errors != '1)) begin
         credit_errors <= credit_errors + COUNT_W'(1);
       end
     end
diff -ruN a/rtl/torus_router.sv b/rtl/torus_router.sv
--- a/rtl/torus_router.sv
+++ b/rtl/torus_router.sv
@@ -191,9 +191,11 @@
   logic                       alloc_enable;
   logic                       credit_start;
   logic                       ports_open;
+  logic                       core_settled;
   logic                       spares_ready;
   logic                       counter_request;
   logic [PORT_W:0]            counter_index;
+  logic                       counter_clear;
   logic                       counter_done;
   logic [COUNT_W-1:0]         counter_data;
 
@@ -217,6 +219,7 @@
     .core_status     ({apb_status[7:4], apb_status[2:0]}),
     .counter_request (counter_request),
     .counter_index   (counter_index),
+    .counter_clear   (counter_clear),
     .counter_done    (counter_done),
     .counter_data    (counter_data)
   );
@@ -237,22 +240,30 @@
     .ring            (ring),
     .alloc_enable    (alloc_enable),
     .credit_start    (credit_start),
-    .ports_open      (ports_open)
+    .ports_open      (ports_open),
+    .settled         (core_settled)
   );
 
   logic [NUM_PORTS-1:0][COUNT_W-1:0] header_errors;
   logic [NUM_PORTS-1:0][COUNT_W-1:0] credit_errors;
+  logic [NUM_PORTS-1:0]              header_clear;
+  logic [NUM_PORTS-1:0]              credit_clear;
 
   rtr_counter_sync u_counter_sync (
     .clk           (clk),
+    .core_rst_n    (core_rst_n),
+    .core_settled  (core_settled),
     .scan_en       (scan_en),
     .header_errors (header_errors),
     .credit_errors (credit_errors),
+    .header_clear  (header_clear),
+    .credit_clear  (credit_clear),
     .pclk          (pclk),
     .apb_rst_n     (apb_rst_n),
     .core_in_reset (!apb_status[3]),
     .read_request  (counter_request),
     .read_index    (counter_index),
+    .read_clear    (counter_clear),
     .read_done     (counter_done),
     .read_data     (counter_data)
   );
@@ -316,6 +327,8 @@
       .free_input    (free_input),
       .free_vc       (free_vc),
       .free_extra    (free_extra),
+      .header_clear  (header_clear[port]),
+      .credit_clear  (credit_clear[port]),
       .header_errors (header_errors[port]),
       .credit_errors (credit_errors[port])
     );
diff -ruN a/tb/rtr_ref_pkg.sv b/tb/rtr_ref_pkg.sv
--- a/tb/rtr_ref_pkg.sv
+++ b/tb/rtr_ref_pkg.sv
@@ -80,6 +80,61 @@
     return REG_UNMAPPED;
   endfunction
 
+  // ==========================================================================
+  // Error counters
+  // ==========================================================================
+  // Counter k is ERR_HDR_p for k = 2p and ERR_CREDIT_p for k = 2p + 1
+  localparam int NUM_COUNTERS       = 16;
+  localparam int COUNTER_TOP        = (1 << COUNT_W) - 1;
+  localparam int COUNTER_WAIT_LIMIT = 8;
+
+  // The APB side sees the core released at the second pclk edge after the
+  // third clk edge after rst_n rises
+  localparam int RELEASE_CLK_EDGES  = 3;
+  localparam int RELEASE_PCLK_EDGES = 2;
+
+  // Cycles that the bench allows from a flit at the input pins to its count
+  localparam int COUNT_LAG = 16;
+
+  function automatic logic [11:0] counter_addr(int k);
+    return ADDR_ERR_HDR + 12'(4 * k);
+  endfunction
+
+  function automatic string counter_name(int k);
+    if (k % 2 == 0) return $sformatf("ERR_HDR_%0d", k / 2);
+    return $sformatf("ERR_CREDIT_%0d", k / 2);
+  endfunction
+
+  // Writes to STATUS and unmapped offsets fail, and counter writes clear
+  function automatic bit write_error(logic [11:0] addr);
+    return reg_kind(addr) == REG_STATUS || reg_kind(addr) == REG_UNMAPPED;
+  endfunction
+
+  function automatic bit read_error(logic [11:0] addr);
+    return reg_kind(addr) == REG_UNMAPPED;
+  endfunction
+
+  function automatic int count_add(int count, int events);
+    return (count + events > COUNTER_TOP) ? COUNTER_TOP : count + events;
+  endfunction
+
+  // Bounds of a counter after a clear, from the pin cycles of its events.
+  // An event counted before the access phase began is cleared, one at the
+  // pins from the cycle of the completing pclk edge on is kept, and one
+  // between may go either way. Events after until_cycle are left out.
+  function automatic void clear_bounds(longint events [$], longint access_cycle, longint done_cycle,
+                                       longint until_cycle, output int low, output int high);
+    low  = 0;
+    high = 0;
+    foreach (events[k]) begin
+      if (events[k] > until_cycle) continue;
+      if (events[k] >= done_cycle) low++;
+      if (events[k] + COUNT_LAG > access_cycle) high++;
+    end
+    low  = count_add(0, low);
+    high = count_add(0, high);
+  endfunction
+
   // Value of a read-write register as held in the configuration
   function automatic logic [31:0] config_read(ref_config_t cfg, logic [11:0] addr);
     logic [31:0] data;
diff -ruN a/tb/torus_router_tb.sv b/tb/torus_router_tb.sv
--- a/tb/torus_router_tb.sv
+++ b/tb/torus_router_tb.sv
@@ -28,6 +28,7 @@
   localparam int GEN_FIXED  = 1;
   localparam int GEN_RANDOM = 2;
   localparam int GEN_ROTATE = 3;
+  localparam int GEN_ERRORS = 4;
 
   // Head latency on the bypass and the largest banked one, in cycles from
   // input pins to output pins. A banked head takes BANKED_FIXED cycles plus
@@ -206,6 +207,10 @@
   int          exp_err_hdr    [NUM_PORTS];
   int          exp_err_credit [NUM_PORTS];
 
+  // Pin cycles of the errors of each counter, for the bounds of a clear
+  bit          event_log_on;
+  longint      event_log [NUM_COUNTERS][$];
+
   // Packets
   logic [63:0] pkt_header    [MAX_PACKETS];
   int          pkt_port      [MAX_PACKETS];
@@ -272,6 +277,7 @@
   int          gen_period;
   int          frame_len [FRAME_LENGTHS];
   int          ivalid_percent;
+  bit          error_mix;
 
   // Reset tracking
   longint      cycle;
@@ -554,6 +560,14 @@
     return pkt_enter[id] ? ENTER_NEED : ESCAPE_CHARGE;
   endfunction
 
+  // Every error is logged at the cycle of its head at the pins, which is
+  // exact for the 1-chunk packets of the counter clear run
+  task automatic note_events(int p, bit bad, int missing);
+    if (!event_log_on) return;
+    if (bad) event_log[2 * p].push_back(cycle + 1);
+    for (int k = 0; k < missing; k++) event_log[2 * p + 1].push_back(cycle + 1);
+  endtask
+
   task automatic start_packet(int p);
     int          id;
     int          len;
@@ -610,10 +624,12 @@
     if (!core_running) begin
       pkt_state[id] = PKT_DISCARD;
       exp_err_credit[p]++;
+      note_events(p, 1'b0, 1);
     end else if (bad || missing > 0) begin
       pkt_state[id]      = PKT_DISCARD;
       exp_err_hdr[p]    += bad ? 1 : 0;
       exp_err_credit[p] += missing;
+      note_events(p, bad, missing);
     end else begin
       pkt_state[id] = PKT_SENDING;
       outstanding++;
@@ -654,6 +670,28 @@
     end
   endtask
 
+  // Errors among good packets. A torus input sends in turn a 1-chunk packet
+  // on VC 1 without credit, a 1-chunk packet on VC 3 and a packet for
+  // ejection on VC 0. A messaging unit holds no credit and sends 1-chunk
+  // packets, each counted without credit and every other one a bad header
+  // as well. Without error_mix only the good packets are sent.
+  task automatic error_traffic(int p);
+    logic [63:0] header;
+    header = header_to(EJECT, 1);
+    if (p >= NUM_LINKS) begin
+      if (!error_mix) return;
+      if (gen_step[p] % 2 == 1) header[HDR_DX_LSB +: COORD_W] = 6'd63;
+      void'(queue_packet(p, header, -1, 1'b1));
+    end else if (error_mix && gen_step[p] % 3 == 0) begin
+      void'(queue_packet(p, header, VC_ESC1, 1'b1));
+    end else if (error_mix && gen_step[p] % 3 == 1) begin
+      void'(queue_packet(p, set_header_vc(header, 3), 3, 1'b0));
+    end else begin
+      void'(queue_packet(p, header_to(EJECT, 1 + random_below(2)), VC_ADAPT, 1'b0));
+    end
+    gen_step[p]++;
+  endtask
+
   // A negative length takes the length of the frame, which is the same
   // for packet k of every input
   task automatic generate_traffic(int p);
@@ -662,6 +700,10 @@
     int          out_class;
     logic [63:0] header;
     if (gen_mode[p] == GEN_OFF || gen_left[p] <= 0 || tx_queue[p].size() >= 2) return;
+    if (gen_mode[p] == GEN_ERRORS) begin
+      error_traffic(p);
+      return;
+    end
     if (gen_len[p] < 0) len = frame_len[gen_step[p] % FRAME_LENGTHS];
     else if (gen_len[p] == 0) len = random_length();
     else len = gen_len[p];
@@ -996,6 +1038,9 @@
   logic [31:0] apb_rsp_rdata;
   bit          apb_rsp_slverr;
   int          apb_rsp_waits;
+  longint      apb_access_cycle;
+  real         apb_access_ns;
+  longint      apb_done_cycle;
 
   // A request with apb_req_release set lifts presetn with its setup phase.
   initial begin
@@ -1010,11 +1055,16 @@
         apb_paddr   = apb_req_addr;
         apb_pwdata  = apb_req_wdata;
         @(posedge pclk);
+        apb_access_ns = $realtime;
         #1;
-        apb_penable   = 1'b1;
-        apb_rsp_waits = 0;
+        apb_penable      = 1'b1;
+        apb_rsp_waits    = 0;
+        apb_access_cycle = cycle;
         forever begin
           @(posedge pclk);
+          if (apb_req_write && apb_prdata !== 32'b0 && presetn === 1'b1) begin
+            fail($sformatf("apb_prdata %h during a write of %h", apb_prdata, apb_req_addr));
+          end
           if (apb_pready === 1'b1) break;
           if ($isunknown(apb_pready) && presetn === 1'b1) fail("apb_pready unknown");
           apb_rsp_waits++;
@@ -1023,6 +1073,7 @@
             break;
           end
         end
+        apb_done_cycle = cycle;
         apb_rsp_rdata  = apb_prdata;
         apb_rsp_slverr = apb_pslverr;
         if (!apb_req_write && $isunknown(apb_rsp_rdata)) begin
@@ -1060,29 +1111,50 @@
     waits  = apb_rsp_waits;
   endtask
 
+  // A counter write clears its counter once the APB side sees the core out
+  // of reset, and waits for it. One made in the first cycles after an edge
+  // of rst_n may go either way, and its run checks it.
   task automatic apb_write(logic [11:0] addr, logic [31:0] data);
     logic [31:0] rdata;
     bit          slverr;
     int          waits;
+    int          k;
+    bit          running;
+    bit          in_reset;
+    running  = (rst_n === 1'b1 && cycle - (credit_allowed_at - RESET_CREDIT_HOLD) > 64);
+    in_reset = (rst_low_edges > 64);
     apb_access(1'b1, addr, data, rdata, slverr, waits);
-    if (slverr != (reg_kind(addr) != REG_RW)) begin
+    if (slverr != write_error(addr)) begin
       fail($sformatf("APB write of %h: PSLVERR %0d", addr, slverr));
     end
-    if (reg_kind(addr) == REG_RW && waits != 0) begin
+    if (reg_kind(addr) != REG_COUNTER && waits != 0) begin
       fail($sformatf("APB write of %h took %0d wait states", addr, waits));
     end
+    if (reg_kind(addr) != REG_COUNTER) return;
+    k = int'(addr - ADDR_ERR_HDR) / 4;
+    if (waits > COUNTER_WAIT_LIMIT && period_ns < 1.26) begin
+      fail($sformatf("write of %s took %0d wait states, at most %0d", counter_name(k), waits, COUNTER_WAIT_LIMIT));
+    end
+    if (running && waits == 0) fail($sformatf("write of %s with the core running took no wait state", counter_name(k)));
+    if (in_reset && waits != 0) fail($sformatf("write of %s in core reset took %0d wait states", counter_name(k), waits));
+    if (waits == 0) return;
+    if (k % 2 == 0) exp_err_hdr[k / 2] = 0;
+    else exp_err_credit[k / 2] = 0;
   endtask
 
   task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
     bit slverr;
     int waits;
     apb_access(1'b0, addr, '0, data, slverr, waits);
-    if (slverr != (reg_kind(addr) == REG_UNMAPPED)) begin
+    if (slverr != read_error(addr)) begin
       fail($sformatf("APB read of %h: PSLVERR %0d", addr, slverr));
     end
     if (reg_kind(addr) != REG_COUNTER && waits != 0) begin
       fail($sformatf("APB read of %h took %0d wait states", addr, waits));
     end
+    if (reg_kind(addr) == REG_COUNTER && waits > COUNTER_WAIT_LIMIT && period_ns < 1.26) begin
+      fail($sformatf("read of %h took %0d wait states, at most %0d", addr, waits, COUNTER_WAIT_LIMIT));
+    end
   endtask
 
   task automatic apb_expect(logic [11:0] addr, logic [31:0] expected);
@@ -3212,16 +3284,17 @@
     counter_saturation();
   endtask
 
-  // Bad headers into closed ports, count + step * p of them on input p.
-  // Each counts as a flit without credit and never as a bad header.
-  task automatic closed_flood(int count, int step);
+  // Bad headers into closed ports, count + step * p of them on input p, or
+  // on only_port alone. Each counts as a flit without credit and never as
+  // a bad header.
+  task automatic closed_flood(int count, int step, int only_port = NO_PORT);
     int          left [NUM_PORTS];
     int          span;
     logic [63:0] header;
     header = header_to(EJECT, 1);
     header[HDR_DX_LSB +: COORD_W] = 6'd63;
     for (int p = 0; p < NUM_PORTS; p++) begin
-      left[p]           = count + step * p;
+      left[p]           = (only_port == NO_PORT || p == only_port) ? count + step * p : 0;
       exp_err_credit[p] = (exp_err_credit[p] + left[p] > COUNT_TOP) ? COUNT_TOP : exp_err_credit[p] + left[p];
       stray_flit[p]     = header;
     end
@@ -3243,16 +3316,17 @@
     wait_clk(8);
   endtask
 
-  // One-chunk bad headers back to back, count + step * p of them on input p.
-  // The torus inputs send VC 3, which is neither paid nor counted without
-  // credit. The messaging units send a destination beyond the ring and
-  // start a chunk only with a credit, which the discard refunds.
-  task automatic header_stream(int count, int step);
+  // One-chunk bad headers back to back, count + step * p of them on input p,
+  // or on only_port alone. The torus inputs send VC 3, which is neither
+  // paid nor counted without credit. The messaging units send a destination
+  // beyond the ring and start a chunk only with a credit, which the discard
+  // refunds.
+  task automatic header_stream(int count, int step, int only_port = NO_PORT);
     int          left [NUM_PORTS];
     bit          busy;
     logic [63:0] header;
     for (int p = 0; p < NUM_PORTS; p++) begin
-      left[p]        = count + step * p;
+      left[p]        = (only_port == NO_PORT || p == only_port) ? count + step * p : 0;
       exp_err_hdr[p] = (exp_err_hdr[p] + left[p] > COUNT_TOP) ? COUNT_TOP : exp_err_hdr[p] + left[p];
       header         = header_to(EJECT, 1);
       if (p < NUM_LINKS) header = set_header_vc(header, 3);
@@ -3286,8 +3360,10 @@
     end
   endtask
 
-  // Counts of first - p on input p, 1 + p more, and 256 more, each checked,
-  // then a core reset under the restored configuration clears them
+  // Counts of first - p on input p, 1 + p more, and 256 more, each checked.
+  // A write then clears the counter of zm, which counts from 0 again while
+  // the others stay at the top, and a core reset under the restored
+  // configuration clears them all.
   task automatic saturation_steps(bit headers, int first, ref_config_t restore);
     if (headers) header_stream(first, -1);
     else closed_flood(first, -1);
@@ -3299,6 +3375,13 @@
     else closed_flood(256, 0);
     check_counters();
 
+    // Saturated counter cleared by a write
+    apb_write(counter_addr(2 * PORT_ZM + (headers ? 0 : 1)), random_next());
+    apb_expect(counter_addr(2 * PORT_ZM + (headers ? 0 : 1)), 32'b0);
+    if (headers) header_stream(3, 0, PORT_ZM);
+    else closed_flood(3, 0, PORT_ZM);
+    check_counters();
+
     // A core reset clears them
     write_config(restore);
     core_reset(6, 0, NO_PORT);
@@ -3318,7 +3401,8 @@
     core_reset(6, 0, NO_PORT);
     check_status();
     saturation_steps(1'b0, COUNT_TOP - 1, restore);
-    $display("errors: ERR_CREDIT of every input held at %0d, cleared by a core reset", COUNT_TOP);
+    $display("errors: ERR_CREDIT of every input held at %0d, ERR_CREDIT_%0d cleared by a write and counting again, all cleared by a core reset",
+             COUNT_TOP, PORT_ZM);
   endtask
 
   // ERR_HDR of every input up to seven below its top value, one past it,
@@ -3327,8 +3411,8 @@
     start_up(config_at(1, 1, 1, 4, 4, 4));
     watchdog_cycles = cycle + FLITS_PER_CHUNK * (COUNT_TOP + NUM_PORTS + 256) + 20000;
     saturation_steps(1'b1, COUNT_TOP, reg_model);
-    $display("header_top: ERR_HDR of every input held at %0d after %0d cycles, ERR_CREDIT at 0, cleared by a core reset",
-             COUNT_TOP, cycle);
+    $display("header_top: ERR_HDR of every input held at %0d after %0d cycles, ERR_CREDIT at 0, ERR_HDR_%0d cleared by a write and counting again, all cleared by a core reset",
+             COUNT_TOP, cycle, PORT_ZM);
   endtask
 
   // Streams on the bypass and banked streams at once. xp, xm, yp and ym
@@ -3660,7 +3744,7 @@
       apb_expect(addr, 32'h0);
     end
 
-    // Read-only and unmapped offsets
+    // STATUS, counters and unmapped offsets
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
     apb_expect(ADDR_STATUS, status_loaded(core_cfg));
     /*verilator unroll_disable*/
@@ -3692,6 +3776,587 @@
     check_counters();
   endtask
 
+  // Errors on every counter and good packets for ejection. xp is closed,
+  // and each torus input spends its VC 1 and each messaging unit its pool
+  // on packets for xp, which stay in the buffer, so that no credit of
+  // those comes back and every later chunk on them counts exactly once.
+  task automatic start_error_traffic();
+    set_partner_defaults();
+    for (int v = 0; v < NUM_VCS; v++) rx_grant[PORT_XP][v] = 0;
+    core_reset(6, 0, NO_PORT);
+    wait_ready(300);
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      for (int k = 0; k < ((p < NUM_LINKS) ? RESV_ESCAPE / ESCAPE_CHARGE : reservation(core_cfg, p, 0)); k++) begin
+        void'(queue_packet(p, make_header(2, 1, 1, 2, 1, 1, 1, 0, 1, '0), (p < NUM_LINKS) ? VC_ESC1 : -1, 1'b0));
+      end
+      tx_enable[p] = 1'b1;
+    end
+    wait_clk(80);
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      if (tx_queue[p].size() != 0 || tx_credit[p][(p < NUM_LINKS) ? VC_ESC1 : 0] != 0) begin
+        fail($sformatf("%s still holds credit for xp", PORT_NAME[p]));
+      end
+    end
+    set_error_traffic(1'b1);
+  endtask
+
+  task automatic set_error_traffic(bit errors_on);
+    error_mix = errors_on;
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      gen_mode[p]  = GEN_ERRORS;
+      gen_left[p]  = 1000000;
+      tx_enable[p] = 1'b1;
+    end
+  endtask
+
+  function automatic bit error_packet(int p, int id);
+    return p >= NUM_LINKS || pkt_vc_mode[id] != VC_ADAPT;
+  endfunction
+
+  // Errors stop and the last ones are counted. Good packets go on.
+  task automatic pause_errors();
+    bit busy;
+    error_mix = 1'b0;
+    busy      = 1'b1;
+    for (int t = 0; t < 400 && busy; t++) begin
+      busy = 1'b0;
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        for (int k = 0; k < tx_queue[p].size(); k++) if (error_packet(p, tx_queue[p][k])) busy = 1'b1;
+        if (tx_id[p] >= 0 && error_packet(p, tx_id[p])) busy = 1'b1;
+      end
+      if (busy) wait_clk(1);
+    end
+    if (busy) fail("error packets still queued after 400 cycles");
+    wait_clk(COUNT_LAG);
+  endtask
+
+  task automatic wait_senders_idle(int timeout);
+    bit busy;
+    stop_traffic();
+    busy = 1'b1;
+    for (int t = 0; t < timeout && busy; t++) begin
+      busy = 1'b0;
+      for (int p = 0; p < NUM_PORTS; p++) if (tx_queue[p].size() != 0 || tx_id[p] >= 0) busy = 1'b1;
+      if (busy) wait_clk(1);
+    end
+    if (busy) fail($sformatf("senders still busy after %0d cycles", timeout));
+  endtask
+
+  // Every packet from first_id on has been delivered or discarded
+  task automatic wait_delivered(int first_id, int timeout);
+    bit busy;
+    wait_senders_idle(timeout);
+    busy = 1'b1;
+    for (int t = 0; t < timeout && busy; t++) begin
+      busy = 1'b0;
+      for (int id = first_id; id < next_packet; id++) begin
+        if (pkt_state[id] != PKT_DONE && pkt_state[id] != PKT_DISCARD) busy = 1'b1;
+      end
+      if (busy) wait_clk(1);
+    end
+    if (busy) fail($sformatf("packets from %0d on still in the router after %0d cycles", first_id, timeout));
+  endtask
+
+  function automatic int expected_count(int k);
+    return (k % 2 == 0) ? exp_err_hdr[k / 2] : exp_err_credit[k / 2];
+  endfunction
+
+  task automatic set_expected_count(int k, int value);
+    if (k % 2 == 0) exp_err_hdr[k / 2] = value;
+    else exp_err_credit[k / 2] = value;
+  endtask
+
+  // One APB transfer at the pins, set up at the next pclk edge, or at once
+  // when chained to the one before, which leaves no idle cycle between them
+  task automatic pin_transfer(bit write, logic [11:0] addr, bit chained, output logic [31:0] data,
+                              output bit slverr, output int waits, output longint access_cycle,
+                              output longint done_cycle);
+    if (!chained) begin
+      @(posedge pclk);
+      #1;
+    end
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = write;
+    apb_paddr   = addr;
+    apb_pwdata  = random_next();
+
+    @(posedge pclk);
+    #1;
+    apb_penable  = 1'b1;
+    access_cycle = cycle;
+    waits        = 0;
+    forever begin
+      @(posedge pclk);
+      if (write && apb_prdata !== 32'b0) fail($sformatf("apb_prdata %h during a write of %h", apb_prdata, addr));
+      if (apb_pready === 1'b1 || waits > 100) break;
+      waits++;
+    end
+    done_cycle = cycle;
+    data       = apb_prdata;
+    slverr     = apb_pslverr;
+
+    #1;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    if (waits > COUNTER_WAIT_LIMIT) begin
+      fail($sformatf("%s of %h took %0d wait states, at most %0d", write ? "write" : "read", addr, waits,
+                     COUNTER_WAIT_LIMIT));
+    end
+  endtask
+
+  // All sixteen counters in back-to-back reads
+  task automatic read_counters(output int values [NUM_COUNTERS]);
+    logic [31:0] data;
+    bit          slverr;
+    int          waits;
+    longint      access_cycle;
+    longint      done_cycle;
+    /*verilator unroll_disable*/
+    for (int k = 0; k < NUM_COUNTERS; k++) begin
+      pin_transfer(1'b0, counter_addr(k), k > 0, data, slverr, waits, access_cycle, done_cycle);
+      if (slverr || $isunknown(data)) fail($sformatf("read of %s: %h, PSLVERR %0d", counter_name(k), data, slverr));
+      values[k] = int'(data);
+    end
+  endtask
+
+  // Every counter as the model has it, except counter k, which must lie
+  // within the bounds of its clear and is then taken as read
+  task automatic check_after_clear(int k, longint access_cycle, longint done_cycle, bit need_event, string label);
+    int values [NUM_COUNTERS];
+    int low;
+    int high;
+    low  = 0;
+    high = 0;
+    if (k >= 0) begin
+      clear_bounds(event_log[k], access_cycle, done_cycle, cycle, low, high);
+      if (need_event && low == 0) fail($sformatf("%s: no error of %s after its clear", label, counter_name(k)));
+    end
+    read_counters(values);
+    for (int j = 0; j < NUM_COUNTERS; j++) begin
+      if (j == k) begin
+        if (values[j] < low || values[j] > high) begin
+          fail($sformatf("%s: %s is %0d after its clear, %0d to %0d expected (%0d before)", label, counter_name(k),
+                         values[j], low, high, expected_count(k)));
+        end
+        set_expected_count(k, values[j]);
+      end else if (values[j] != expected_count(j)) begin
+        fail($sformatf("%s: %s is %0d, expected %0d", label, counter_name(j), values[j], expected_count(j)));
+      end
+    end
+  endtask
+
+  // Every counter cleared in mid-traffic and read in the transfer right
+  // after its clear, then again with the fifteen others once the errors
+  // have paused
+  task automatic clear_every_counter();
+    logic [31:0] data;
+    bit          slverr;
+    int          waits;
+    longint      access_cycle;
+    longint      done_cycle;
+    longint      read_access_cycle;
+    longint      read_done_cycle;
+    int          low;
+    int          high;
+    int          k;
+    int          most_waits;
+    most_waits = 0;
+    /*verilator unroll_disable*/
+    for (int round = 0; round < NUM_COUNTERS; round++) begin
+      k = (round * 5) % NUM_COUNTERS;
+      set_error_traffic(1'b1);
+      wait_clk((round == 0) ? 160 : 16);
+      pin_transfer(1'b1, counter_addr(k), 1'b0, data, slverr, waits, access_cycle, done_cycle);
+      if (slverr || waits == 0) begin
+        fail($sformatf("write of %s: %0d wait states, PSLVERR %0d", counter_name(k), waits, slverr));
+      end
+      if (waits > most_waits) most_waits = waits;
+
+      // Read in the next transfer
+      pin_transfer(1'b0, counter_addr(k), 1'b1, data, slverr, waits, read_access_cycle, read_done_cycle);
+      clear_bounds(event_log[k], access_cycle, done_cycle, read_done_cycle, low, high);
+      if (slverr || data > high) begin
+        fail($sformatf("read of %s right after its clear is %0d, at most %0d since the clear (%0d before)",
+                       counter_name(k), data, high, expected_count(k)));
+      end
+
+      // All sixteen, with the errors paused once counter k has one after
+      // its clear. An input can wait long for credit behind its good
+      // packets, so a fixed wait left some counter without one at some
+      // pclk phases.
+      wait_clk(24);
+      for (int t = 0; t < 400 && (event_log[k].size() == 0 || event_log[k][$] < done_cycle); t++) wait_clk(1);
+      pause_errors();
+      check_after_clear(k, access_cycle, done_cycle, 1'b1, "clear in traffic");
+    end
+    $display("counter clear: %0d counters cleared in traffic, at most %0d wait states a write, by cycle %0d",
+             NUM_COUNTERS, most_waits, cycle);
+  endtask
+
+  // presetn alone while a clear of counter k waits. It clears when the
+  // reset asserts after the edge that ends the first access cycle, and
+  // not when before.
+  task automatic clear_across_apb_reset(int k, bit after_edge);
+    @(posedge pclk);
+    #1;
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b1;
+    apb_paddr   = counter_addr(k);
+    apb_pwdata  = random_next();
+    @(posedge pclk);
+    #1;
+    apb_penable = 1'b1;
+
+    // Reset in the wait, or within the first access cycle
+    if (after_edge) begin
+      @(posedge pclk);
+      if (apb_pready !== 1'b0) fail($sformatf("write of %s completed without a wait state", counter_name(k)));
+      #1;
+    end else begin
+      #4;
+    end
+    presetn = 1'b0;
+    #0.1;
+    if (apb_pready !== 1'b0) fail("apb_pready high as presetn asserts");
+    repeat (3) begin
+      @(posedge pclk);
+      if (apb_pready !== 1'b0) fail("apb_pready high in APB reset");
+    end
+
+    // The master drops the transfer with its own reset
+    #1;
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite  = 1'b0;
+    reg_model   = config_default();
+    presetn     = 1'b1;
+    repeat (4) @(posedge pclk);
+    #1;
+    if (after_edge) set_expected_count(k, 0);
+  endtask
+
+  // presetn alone, then a clear set up in the first cycle after it
+  task automatic clear_after_apb_reset(int k);
+    logic [31:0] data;
+    bit          slverr;
+    int          waits;
+    @(posedge pclk);
+    #1;
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    reg_model       = config_default();
+    apb_req_release = 1'b1;
+    apb_access(1'b1, counter_addr(k), random_next(), data, slverr, waits);
+    if (slverr || waits < 1 || waits > 3 + COUNTER_WAIT_LIMIT) begin
+      fail($sformatf("write of %s in the first cycle after presetn: %0d wait states, PSLVERR %0d", counter_name(k),
+                     waits, slverr));
+    end
+    set_expected_count(k, 0);
+  endtask
+
+  // rst_n while a clear of counter k waits: the write ends once the APB
+  // side sees the core reset, and every counter is 0
+  task automatic clear_across_core_reset(int k);
+    logic [31:0] data;
+    bit          slverr;
+    int          waits;
+    bit          waiting;
+    longint      fall_cycle;
+    fork
+      apb_access(1'b1, counter_addr(k), random_next(), data, slverr, waits);
+      begin
+        wait (apb_penable === 1'b1);
+        @(posedge pclk);
+        waiting = (apb_pready === 1'b0);
+        #1;
+        for (int p = 0; p < NUM_PORTS; p++) tx_enable[p] = 1'b0;
+        core_reset(20, 0, NO_PORT);
+      end
+      begin
+        wait (apb_penable === 1'b1);
+        wait (rst_n === 1'b0);
+        fall_cycle = cycle;
+      end
+    join
+
+    $display("counter clear: write of %s waiting when rst_n asserted ended %0d cycles later, after %0d wait states",
+             counter_name(k), apb_done_cycle - fall_cycle, waits);
+    if (!waiting) fail($sformatf("write of %s was not waiting when rst_n asserted", counter_name(k)));
+    if (slverr || waits > COUNTER_WAIT_LIMIT) begin
+      fail($sformatf("write of %s across rst_n: %0d wait states, PSLVERR %0d", counter_name(k), waits, slverr));
+    end
+    wait_ready(400);
+    check_status();
+    check_after_clear(-1, 0, 0, 1'b0, "after rst_n");
+    for (int p = 0; p < NUM_PORTS; p++) tx_enable[p] = 1'b1;
+  endtask
+
+  // A clear set up idle pclk cycles after rst_n rises, with a stray flit
+  // that the core counts just after its synchronized release (DR-44). The
+  // APB side sees the release late, so a write whose access phase begins
+  // before that pclk edge finds the core in reset, takes no wait state and
+  // leaves the flit counted. One that begins at the edge or later waits and
+  // clears. The edge is taken from the run, because pclk drifts against
+  // clk, and a pclk edge at the same time as the clk edge is not after it.
+  task automatic clear_after_core_reset(int port, int hold, int idle);
+    logic [31:0] data;
+    bit          slverr;
+    int          waits;
+    int          k;
+    int          low;
+    int          high;
+    int          edges;
+    real         rise_ns;
+    real         clk_edge_ns;
+    real         seen_ns;
+    real         delay_ns;
+    string       label;
+    string       outcome;
+    k = 2 * port + 1;
+    wait_senders_idle(400);
+    @(posedge pclk);
+    #1;
+    fork
+      core_reset(hold, 0, NO_PORT);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        rise_ns = $realtime;
+        repeat (idle) @(posedge pclk);
+        if (idle > 0) #1;
+        apb_access(1'b1, counter_addr(k), random_next(), data, slverr, waits);
+      end
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        wait_clk(5);
+        stray_flit[port]  = header_to(EJECT, 1);
+        stray_valid[port] = 1'b1;
+        event_log[k].push_back(cycle + 1);
+        wait_clk(1);
+        stray_valid[port] = 1'b0;
+        exp_err_credit[port]++;
+      end
+
+      // The pclk edge at which the APB side sees the release
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        repeat (RELEASE_CLK_EDGES) @(posedge clk);
+        clk_edge_ns = $realtime;
+        edges       = 0;
+        while (edges < RELEASE_PCLK_EDGES) begin
+          @(posedge pclk);
+          if ($realtime > clk_edge_ns) edges++;
+        end
+        seen_ns = $realtime;
+      end
+    join
+
+    delay_ns = apb_access_ns - rise_ns;
+    label    = $sformatf("write of %s, access phase %0.2f ns after rst_n rose, release seen at %0.2f ns",
+                         counter_name(k), delay_ns, seen_ns - rise_ns);
+    if (waits == 0) outcome = "no wait state";
+    else outcome = $sformatf("%0d wait states", waits);
+    if (slverr || waits > COUNTER_WAIT_LIMIT) fail($sformatf("%s: %s, PSLVERR %0d", label, outcome, slverr));
+    if (apb_access_ns < seen_ns && waits != 0) begin
+      fail($sformatf("%s took %0d wait states with the core still seen in reset", label, waits));
+    end
+    if (apb_access_ns >= seen_ns && waits == 0) begin
+      fail($sformatf("%s took no wait state with the core seen released", label));
+    end
+
+    // The count agrees with the wait
+    wait_ready(400);
+    check_status();
+    low  = expected_count(k);
+    high = expected_count(k);
+    if (waits != 0) clear_bounds(event_log[k], apb_access_cycle, apb_done_cycle, cycle, low, high);
+    apb_read(counter_addr(k), data);
+    if (data < low || data > high) begin
+      fail($sformatf("%s: %s is %0d after %s, %0d to %0d expected", label, counter_name(k), data, outcome, low,
+                     high));
+    end
+    set_expected_count(k, int'(data));
+    $display("counter clear: %s: %s, then %0d", label, outcome, data);
+  endtask
+
+  // One flit at offset cycles from the access phase of a clear of
+  // ERR_CREDIT_port, with the ports closed, and the count after it
+  task automatic lone_flit_clear(int port, int offset, output int count);
+    logic [31:0] data;
+    bit          slverr;
+    int          waits;
+    int          flit_offset;
+    longint      start_cycle;
+    longint      flit_cycle;
+    @(posedge pclk);
+    #1;
+    start_cycle = cycle;
+    fork
+      begin
+        @(posedge pclk);
+        #1;
+        apb_access(1'b1, counter_addr(2 * port + 1), random_next(), data, slverr, waits);
+      end
+
+      // Three pclk periods take 24 or 25 clk cycles as pclk drifts. A flit
+      // before the access phase goes 24 cycles on, so at offset or earlier,
+      // and a later one counts from the access phase itself.
+      begin
+        if (offset < 1) begin
+          wait_clk(3 * FLITS_PER_CHUNK - 1 + offset);
+        end else begin
+          wait (apb_access_cycle > start_cycle);
+          if (offset > 1) wait_clk(offset - 1);
+        end
+        flit_cycle        = cycle + 1;
+        stray_valid[port] = 1'b1;
+        wait_clk(1);
+        stray_valid[port] = 1'b0;
+      end
+    join
+
+    flit_offset = int'(flit_cycle - apb_access_cycle);
+    if (slverr || waits < 1 || waits > COUNTER_WAIT_LIMIT) begin
+      fail($sformatf("write of %s with the ports closed: %0d wait states, PSLVERR %0d",
+                     counter_name(2 * port + 1), waits, slverr));
+    end
+
+    wait_clk(COUNT_LAG);
+    apb_read(counter_addr(2 * port + 1), data);
+    count = int'(data);
+    if (flit_offset + COUNT_LAG <= 0 && count != 0) begin
+      fail($sformatf("flit %0d cycles before the access phase kept by the clear", -flit_offset));
+    end
+    if (flit_offset >= apb_done_cycle - apb_access_cycle && count != 1) begin
+      fail($sformatf("flit %0d cycles after the access phase, at or after the write's end, cleared", flit_offset));
+    end
+    if (count > 1) fail($sformatf("%s is %0d after one flit", counter_name(2 * port + 1), count));
+    exp_err_credit[port] = count;
+  endtask
+
+  // A clear among flits in every cycle, the ports closed by a configuration
+  // fault, so that one of them is counted in the core cycle of the clear.
+  // The count gives the first flit kept. Lone flits then go on each side
+  // of it, before the access phase and at the write's end.
+  task automatic clear_sweep(int port);
+    logic [31:0] data;
+    bit          slverr;
+    int          waits;
+    int          low;
+    int          high;
+    int          count;
+    int          kept_from;
+    int          done_offset;
+    longint      first;
+    longint      last;
+    longint      access_cycle;
+    longint      done_cycle;
+    longint      events [$];
+    ref_config_t restore;
+    restore = reg_model;
+    wait_senders_idle(400);
+    apb_write(ADDR_RING, 32'h0004_0400);
+    core_reset(6, 0, NO_PORT);
+    check_status();
+    wait_clk(64);
+
+    // Flits in every cycle across the write
+    stray_flit[port] = header_to(EJECT, 1);
+    @(posedge pclk);
+    #1;
+    first             = cycle + 1;
+    stray_valid[port] = 1'b1;
+    @(posedge pclk);
+    #1;
+    apb_access(1'b1, counter_addr(2 * port + 1), random_next(), data, slverr, waits);
+    access_cycle = apb_access_cycle;
+    done_cycle   = apb_done_cycle;
+    wait_clk(FLITS_PER_CHUNK);
+    stray_valid[port] = 1'b0;
+    last              = cycle;
+    if (slverr || waits < 1 || waits > COUNTER_WAIT_LIMIT) begin
+      fail($sformatf("write of %s with the ports closed: %0d wait states, PSLVERR %0d",
+                     counter_name(2 * port + 1), waits, slverr));
+    end
+
+    // Kept flits, which are the last ones
+    wait_clk(COUNT_LAG);
+    apb_read(counter_addr(2 * port + 1), data);
+    for (longint t = first; t <= last; t++) events.push_back(t);
+    clear_bounds(events, access_cycle, done_cycle, last, low, high);
+    if (data < low || data > high) begin
+      fail($sformatf("%s is %0d after a clear among %0d flits, %0d to %0d expected", counter_name(2 * port + 1),
+                     data, last - first + 1, low, high));
+    end
+    kept_from   = int'(last - longint'(data) + 1 - access_cycle);
+    done_offset = int'(done_cycle - access_cycle);
+    $display("counter clear: flits in every cycle from %0d to %0d around the access phase, kept from %0d on, write done at %0d",
+             first - access_cycle, last - access_cycle, kept_from, done_offset);
+    exp_err_credit[port] = int'(data);
+
+    // Lone flits
+    lone_flit_clear(port, -COUNT_LAG, count);
+    lone_flit_clear(port, kept_from - 1, count);
+    $display("counter clear: lone flit at %0d counts %0d", kept_from - 1, count);
+    lone_flit_clear(port, kept_from, count);
+    $display("counter clear: lone flit at %0d counts %0d", kept_from, count);
+    lone_flit_clear(port, done_offset, count);
+
+    // Ports open again
+    write_config(restore);
+    core_reset(6, 0, NO_PORT);
+    wait_ready(400);
+    check_status();
+  endtask
+
+  // Clears of the error counters by APB writes
+  task automatic run_counter_clear();
+    int first_id;
+    start_up(config_at(1, 1, 1, 4, 4, 4));
+    rx_delay_min    = 1;
+    rx_delay_max    = 4;
+    stall_limit     = 100000;
+    watchdog_cycles = cycle + 100000;
+    event_log_on    = 1'b1;
+    start_error_traffic();
+    clear_every_counter();
+
+    // APB reset alone across a clear, before one and ahead of one, with
+    // good traffic only
+    first_id = next_packet;
+    set_error_traffic(1'b0);
+    clear_across_apb_reset(2 * PORT_YP + 1, 1'b1);
+    clear_across_apb_reset(2 * PORT_MU0, 1'b0);
+    clear_after_apb_reset(2 * PORT_ZM);
+    check_after_clear(-1, 0, 0, 1'b0, "after presetn");
+    apb_expect(ADDR_NODE, config_read(config_default(), ADDR_NODE));
+    wait_delivered(first_id, 600);
+
+    // Core reset across a clear, then clears just after it. Holds of 14,
+    // 20, 19 and 15 cycles start the access phase about 10, 13.5, 14.5 and
+    // 19.5 ns after rst_n rises, around the pclk edge at which the APB side
+    // sees the release, 13.5 to 23.5 ns after. An idle pclk cycle moves the
+    // last to about 29.5 ns, late enough that the stray flit must be
+    // cleared.
+    set_error_traffic(1'b0);
+    clear_across_core_reset(2 * PORT_XM + 1);
+    clear_after_core_reset(PORT_ZP, 14, 0);
+    clear_after_core_reset(PORT_XP, 20, 0);
+    clear_after_core_reset(PORT_YP, 19, 0);
+    clear_after_core_reset(PORT_MU1, 15, 0);
+    clear_after_core_reset(PORT_MU0, 15, 1);
+    set_error_traffic(1'b0);
+    wait_clk(200);
+    drain(2000);
+
+    clear_sweep(PORT_YM);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3716,6 +4381,8 @@
     gap_percent     = 0;
     lockstep        = 1'b0;
     ivalid_percent  = 0;
+    error_mix       = 1'b0;
+    event_log_on    = 1'b0;
     rx_delay_min    = 1;
     rx_delay_max    = 1;
     max_latency     = 0;
@@ -3793,8 +4460,10 @@
       "config":         begin
         run_registers();
         run_config();
+        run_counter_clear();
       end
       "shuffle":        run_shuffle_phases(1, 2);
+      "counter_clear":  run_counter_clear();
       // The third phase runs alone, outside the sign-off bench: it fails on
       // the design as built and is kept as a known miss
       "shuffle_offset": run_shuffle_phases(3, 3);
