diff -ruN pa/rtl3/regs_axi.sv pb/rtl3/regs_axi.sv
--- a/rtl3/regs_axi.sv	2026-12-25 19:37:20.572442751 +0000
+++ b/rtl3/regs_axi.sv	2026-12-25 19:37:20.574658021 +0000
@@ -1,8 +1,10 @@
 // AXI4-Lite slave and the aclk registers. Address and data of each channel are
 // held in a register until served, one access at a time, and a write waiting
-// beside a read goes first. Table accesses are passed to the overdrive unit
-// through a four-phase handshake: tbl_req stays high until tbl_ack, and the next
-// request waits for tbl_ack to fall.
+// beside a read goes first. Every handshake output comes from a register, and
+// a ready rises for one cycle in the cycle after the slave sees its valids.
+// Table accesses are passed to the overdrive unit through a four-phase
+// handshake: tbl_req stays high until tbl_ack, and the next request waits for
+// tbl_ack to fall.
 module regs_axi (
   input  logic        aclk,
   input  logic        root_clk,
@@ -91,10 +93,17 @@
 
   assign in_reset = !(aresetn_q || scan_mode);
 
-  // The registered reset lags the port by a cycle, so the ports are also held
-  // idle from the port itself: nothing is accepted while aresetn is low.
+  // The registered reset lags the port by a cycle, so the port itself also
+  // stops a held transaction from starting in the first cycle of a reset.
   assign bus_up = (aresetn && aresetn_q) || scan_mode;
 
+  // The port clears the handshake registers at once, so that both valids are
+  // low from the first cycle of a reset. Release follows aresetn_q, which
+  // holds their inputs at 0 for the cycle after the port rises.
+  logic handshake_clear_n;
+
+  assign handshake_clear_n = aresetn || scan_mode;
+
   // channel holding registers
   logic        aw_full;
   logic [11:2] aw_addr;
@@ -112,17 +121,32 @@
   // A write takes its address and data in one cycle, and nothing new is taken
   // while a response waits, so the slave serves one transaction at a time.
   logic write_ready;
+  logic read_ready;
+  logic write_ready_q;
+  logic read_ready_q;
+
+  assign write_ready = bus_up && !aw_full && !w_full && !bvalid && s_axi_awvalid && s_axi_wvalid;
+  assign read_ready  = bus_up && !ar_full && !rvalid && s_axi_arvalid;
+
+  always_ff @(posedge aclk or negedge handshake_clear_n) begin
+    if (!handshake_clear_n) begin
+      write_ready_q <= 1'b0;
+      read_ready_q  <= 1'b0;
+    end else begin
+      write_ready_q <= write_ready && !write_ready_q;
+      read_ready_q  <= read_ready && !read_ready_q;
+    end
+  end
 
-  assign write_ready   = bus_up && !aw_full && !w_full && !bvalid && s_axi_awvalid && s_axi_wvalid;
-  assign s_axi_awready = write_ready;
-  assign s_axi_wready  = write_ready;
-  assign s_axi_arready = bus_up && !ar_full && !rvalid;
-  assign s_axi_bvalid  = bus_up && bvalid;
-  assign s_axi_rvalid  = bus_up && rvalid;
-
-  assign aw_take = s_axi_awvalid && s_axi_awready;
-  assign w_take  = s_axi_wvalid && s_axi_wready;
-  assign ar_take = s_axi_arvalid && s_axi_arready;
+  assign s_axi_awready = write_ready_q;
+  assign s_axi_wready  = write_ready_q;
+  assign s_axi_arready = read_ready_q;
+  assign s_axi_bvalid  = bvalid;
+  assign s_axi_rvalid  = rvalid;
+
+  assign aw_take = s_axi_awvalid && s_axi_wvalid && write_ready_q;
+  assign w_take  = aw_take;
+  assign ar_take = s_axi_arvalid && read_ready_q;
 
   // access sequencing
   typedef enum logic [1:0] {
@@ -140,8 +164,8 @@
   logic   table_error;
   logic   table_refused;
 
-  assign start_write   = (state == IDLE) && aw_full && w_full && !bvalid;
-  assign start_read    = (state == IDLE) && !start_write && ar_full && !rvalid;
+  assign start_write   = (state == IDLE) && aw_full && w_full && !bvalid && bus_up;
+  assign start_read    = (state == IDLE) && !start_write && ar_full && !rvalid && bus_up;
   assign write_table   = (aw_addr[11:10] != 2'b00);
   assign read_table    = (ar_addr[11:10] != 2'b00);
   assign table_refused = !core_up || bist_busy;
@@ -300,9 +324,7 @@
       aw_full     <= 1'b0;
       w_full      <= 1'b0;
       ar_full     <= 1'b0;
-      bvalid      <= 1'b0;
       s_axi_bresp <= OKAY;
-      rvalid      <= 1'b0;
       s_axi_rresp <= OKAY;
       tbl_req     <= 1'b0;
       table_error <= 1'b0;
@@ -316,12 +338,6 @@
       if (ar_take) begin
         ar_full <= 1'b1;
       end
-      if (s_axi_bvalid && s_axi_bready) begin
-        bvalid <= 1'b0;
-      end
-      if (s_axi_rvalid && s_axi_rready) begin
-        rvalid <= 1'b0;
-      end
 
       case (state)
         IDLE: begin
@@ -329,25 +345,21 @@
             aw_full <= 1'b0;
             w_full  <= 1'b0;
             if (write_table && table_refused) begin
-              bvalid      <= 1'b1;
               s_axi_bresp <= SLVERR;
             end else if (write_table) begin
               tbl_req <= 1'b1;
               state   <= TABLE_WAIT;
             end else begin
-              bvalid      <= 1'b1;
               s_axi_bresp <= OKAY;
             end
           end else if (start_read) begin
             ar_full <= 1'b0;
             if (read_table && table_refused) begin
-              rvalid      <= 1'b1;
               s_axi_rresp <= SLVERR;
             end else if (read_table) begin
               tbl_req <= 1'b1;
               state   <= TABLE_WAIT;
             end else begin
-              rvalid      <= 1'b1;
               s_axi_rresp <= OKAY;
             end
           end
@@ -366,10 +378,8 @@
         TABLE_RELEASE: begin
           if (!tbl_ack) begin
             if (table_write) begin
-              bvalid      <= 1'b1;
               s_axi_bresp <= table_error ? SLVERR : OKAY;
             end else begin
-              rvalid      <= 1'b1;
               s_axi_rresp <= table_error ? SLVERR : OKAY;
             end
             state <= IDLE;
@@ -383,16 +393,45 @@
     end
   end
 
+  // response valids, cleared by the port with the ready registers
+  logic write_done;
+  logic read_done;
+
+  assign write_done = (start_write && (!write_table || table_refused))
+                      || ((state == TABLE_RELEASE) && !tbl_ack && table_write);
+  assign read_done  = (start_read && (!read_table || table_refused))
+                      || ((state == TABLE_RELEASE) && !tbl_ack && !table_write);
+
+  always_ff @(posedge aclk or negedge handshake_clear_n) begin
+    if (!handshake_clear_n) begin
+      bvalid <= 1'b0;
+      rvalid <= 1'b0;
+    end else if (in_reset) begin
+      bvalid <= 1'b0;
+      rvalid <= 1'b0;
+    end else begin
+      if (write_done) begin
+        bvalid <= 1'b1;
+      end else if (s_axi_bvalid && s_axi_bready) begin
+        bvalid <= 1'b0;
+      end
+      if (read_done) begin
+        rvalid <= 1'b1;
+      end else if (s_axi_rvalid && s_axi_rready) begin
+        rvalid <= 1'b0;
+      end
+    end
+  end
+
   // channel holding banks
   // Address and data load in the handshake cycle, so their gates take the
-  // valid inputs straight from the ports. An enable registered from them
-  // would act a cycle late, after the master may have changed the data.
+  // valid inputs straight from the ports with the ready registers.
   logic clk_write_channel;
   logic clk_ar_addr;
 
   odc_clock_gate u_gate_write_channel (
     .clk         (root_clk),
-    .enable      (active && (in_reset || write_ready)),
+    .enable      (active && (in_reset || aw_take)),
     .test_enable (scan_en),
     .gclk        (clk_write_channel)
   );
