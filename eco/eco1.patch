diff -ruN a/rtl/rtr_apb_regs.sv b/rtl/rtr_apb_regs.sv
--- a/rtl/rtr_apb_regs.sv
+++ b/rtl/rtr_apb_regs.sv
@@ -25,6 +25,7 @@
 
   output logic                       counter_request,
   output logic [PORT_W:0]            counter_index,
+  output logic                       counter_clear,
   input  logic                       counter_done,
   input  logic [COUNT_W-1:0]         counter_data
 );
@@ -70,8 +71,12 @@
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
@@ -87,7 +92,7 @@
   end
 
   assign apb_pready  = ready && (!counter_request || counter_done);
-  assign apb_pslverr = access && apb_pready && (!mapped || (apb_pwrite && !writable));
+  assign apb_pslverr = access && apb_pready && (!mapped || (apb_pwrite && !writable && !is_counter));
 
   always_comb begin
     apb_prdata = '0;
diff -ruN a/rtl/rtr_counter_sync.sv b/rtl/rtr_counter_sync.sv
--- a/rtl/rtr_counter_sync.sv
+++ b/rtl/rtr_counter_sync.sv
@@ -1,5 +1,6 @@
 // ============================================================================
-// rtr_counter_sync.sv : error counter snapshot into the APB domain
+// rtr_counter_sync.sv : error counter snapshot into the APB domain, and
+//                        the clear of one counter into the core domain
 // ============================================================================
 module rtr_counter_sync
   import rtr_pkg::*;
@@ -10,6 +11,8 @@
   input  logic                              scan_en,
   input  logic [NUM_PORTS-1:0][COUNT_W-1:0] header_errors,
   input  logic [NUM_PORTS-1:0][COUNT_W-1:0] credit_errors,
+  output logic [NUM_PORTS-1:0]              header_clear,
+  output logic [NUM_PORTS-1:0]              credit_clear,
 
   // APB domain
   input  logic                              pclk,
@@ -17,6 +20,7 @@
   input  logic                              core_in_reset,
   input  logic                              read_request,
   input  logic [PORT_W:0]                   read_index,
+  input  logic                              read_clear,
   output logic                              read_done,
   output logic [COUNT_W-1:0]                read_data
 );
@@ -60,6 +64,35 @@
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
+  logic [PORT_W:0]        held_index;
+  logic                   held_clear;
+  logic [2*NUM_PORTS-1:0] clear;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      clear <= '0;
+    end else begin
+      for (int counter = 0; counter < 2*NUM_PORTS; counter++) begin
+        clear[counter] <= request_seen && !acknowledge && held_clear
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
@@ -83,6 +116,15 @@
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
@@ -101,7 +143,8 @@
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
@@ -194,6 +194,7 @@
   logic                       spares_ready;
   logic                       counter_request;
   logic [PORT_W:0]            counter_index;
+  logic                       counter_clear;
   logic                       counter_done;
   logic [COUNT_W-1:0]         counter_data;
 
@@ -216,6 +217,7 @@
     .core_status     ({apb_status[7:4], apb_status[2:0]}),
     .counter_request (counter_request),
     .counter_index   (counter_index),
+    .counter_clear   (counter_clear),
     .counter_done    (counter_done),
     .counter_data    (counter_data)
   );
@@ -241,6 +243,8 @@
 
   logic [NUM_PORTS-1:0][COUNT_W-1:0] header_errors;
   logic [NUM_PORTS-1:0][COUNT_W-1:0] credit_errors;
+  logic [NUM_PORTS-1:0]              header_clear;
+  logic [NUM_PORTS-1:0]              credit_clear;
 
   rtr_counter_sync u_counter_sync (
     .clk           (clk),
@@ -248,11 +252,14 @@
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
@@ -316,6 +323,8 @@
       .free_input    (free_input),
       .free_vc       (free_vc),
       .free_extra    (free_extra),
+      .header_clear  (header_clear[port]),
+      .credit_clear  (credit_clear[port]),
       .header_errors (header_errors[port]),
       .credit_errors (credit_errors[port])
     );
