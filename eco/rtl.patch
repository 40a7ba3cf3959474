--- a/rtl/common/sync_reset.sv
+++ b/rtl/common/sync_reset.sv
@@ -9,6 +9,7 @@
   output logic in_reset,
   output logic ack,
   output logic peer_reset,
+  output logic peer_seen,
   output logic reset_n,
   output logic link_reset_n
 );
@@ -23,7 +24,6 @@
 
   logic   pin_n;
   logic   peer_pin_seen;
-  logic   peer_seen;
   logic   ack_seen;
   logic   settle_count;
   state_t state;
--- a/rtl/top/firebrat.sv
+++ b/rtl/top/firebrat.sv
@@ -31,6 +31,7 @@
   logic fabric_in_reset;
   logic fabric_ack;
   logic fabric_sees_core_reset;
+  logic fabric_sees_core_flag;
   logic fabric_reset_n;
   logic fabric_link_reset_n;
 
@@ -107,6 +108,7 @@
     .in_reset      (core_in_reset),
     .ack           (core_ack),
     .peer_reset    (),
+    .peer_seen     (),
     .reset_n       (),
     .link_reset_n  (core_link_reset_n)
   );
@@ -120,6 +122,7 @@
     .in_reset      (fabric_in_reset),
     .ack           (fabric_ack),
     .peer_reset    (fabric_sees_core_reset),
+    .peer_seen     (fabric_sees_core_flag),
     .reset_n       (fabric_reset_n),
     .link_reset_n  (fabric_link_reset_n)
   );
@@ -132,6 +135,7 @@
     .reset_n                (fabric_reset_n),
     .scan_en                (scan_en),
     .core_in_reset          (fabric_sees_core_reset),
+    .core_flag_seen         (fabric_sees_core_flag),
     .reg_req                (reg_req),
     .reg_we                 (reg_we),
     .reg_addr               (reg_addr),
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -7,6 +7,7 @@
   input  logic        reset_n,
   input  logic        scan_en,
   input  logic        core_in_reset,
+  input  logic        core_flag_seen,
   input  logic        reg_req,
   input  logic        reg_we,
   input  logic [11:0] reg_addr,
@@ -77,7 +78,9 @@
 
   logic [15:0] drops;
   logic [4:0]  irq_status;
-  logic [4:0]  irq_enable;
+  logic        egress_full;
+  logic        egress_full_flag;
+  logic [5:0]  irq_enable;
 
   logic        accept;
   logic        is_tile;
@@ -169,10 +172,10 @@
         local_data = {16'd0, drops};
       end
       ADDR_IRQ_STATUS: begin
-        local_data = {27'd0, irq_status};
+        local_data = {26'd0, egress_full_flag, irq_status};
       end
       ADDR_IRQ_ENABLE: begin
-        local_data = {27'd0, irq_enable};
+        local_data = {26'd0, irq_enable};
       end
       ADDR_EGR_STATUS: begin
         local_ok = !write;
@@ -309,7 +312,7 @@
       frame_length <= 11'd1024;
       block_length <= 11'd1024;
       fill_length <= 11'd0;
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
     end
     else if (accept && write && local_ok && !needs_core) begin
       case (address)
@@ -317,7 +320,7 @@
         ADDR_FRAME_LEN: frame_length <= write_data[10:0];
         ADDR_BLOCK_LEN: block_length <= write_data[10:0];
         ADDR_FILL_LEN: fill_length <= write_data[10:0];
-        ADDR_IRQ_ENABLE: irq_enable <= write_data[4:0];
+        ADDR_IRQ_ENABLE: irq_enable <= write_data[5:0];
         default: begin
         end
       endcase
@@ -329,7 +332,6 @@
     if (!reset_n) begin
       drops <= 16'd0;
       irq_status <= 5'd0;
-      reg_irq <= 1'b0;
     end
     else begin
       if (accept && write && address == ADDR_DROPS)
@@ -340,7 +342,27 @@
         irq_status <= (irq_status & ~write_data[4:0]) | event_hold;
       else
         irq_status <= irq_status | event_hold;
-      reg_irq <= (irq_status & irq_enable) != 5'd0;
+    end
+  end
+
+  // Set the egress-full flag in every cycle in which the fabric owns all four regions. It and the interrupt
+  // output run on the free clock, because no event holds the register groups' clock open while the regions
+  // stay full. The core's flag straight from its synchronizer masks the set, since a core reset returns the
+  // request toggles to idle and the regions can then look owned for a cycle before the fabric's registered
+  // view of the reset rises.
+  assign egress_full = egress_fabric_owns == 4'hF && !core_flag_seen;
+
+  always_ff @(posedge clk_fab) begin
+    if (!reset_n) begin
+      egress_full_flag <= 1'b0;
+      reg_irq <= 1'b0;
+    end
+    else begin
+      if (accept && write && address == ADDR_IRQ_STATUS)
+        egress_full_flag <= (egress_full_flag && !write_data[5]) || egress_full;
+      else
+        egress_full_flag <= egress_full_flag || egress_full;
+      reg_irq <= ({egress_full_flag, irq_status} & irq_enable) != 6'd0;
     end
   end
 
