--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -77,7 +77,9 @@
 
   logic [15:0] drops;
   logic [4:0]  irq_status;
-  logic [4:0]  irq_enable;
+  logic        egress_full;
+  logic        egress_full_flag;
+  logic [5:0]  irq_enable;
 
   logic        accept;
   logic        is_tile;
@@ -169,10 +171,10 @@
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
@@ -309,7 +311,7 @@
       frame_length <= 11'd1024;
       block_length <= 11'd1024;
       fill_length <= 11'd0;
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
     end
     else if (accept && write && local_ok && !needs_core) begin
       case (address)
@@ -317,7 +319,7 @@
         ADDR_FRAME_LEN: frame_length <= write_data[10:0];
         ADDR_BLOCK_LEN: block_length <= write_data[10:0];
         ADDR_FILL_LEN: fill_length <= write_data[10:0];
-        ADDR_IRQ_ENABLE: irq_enable <= write_data[4:0];
+        ADDR_IRQ_ENABLE: irq_enable <= write_data[5:0];
         default: begin
         end
       endcase
@@ -329,7 +331,6 @@
     if (!reset_n) begin
       drops <= 16'd0;
       irq_status <= 5'd0;
-      reg_irq <= 1'b0;
     end
     else begin
       if (accept && write && address == ADDR_DROPS)
@@ -340,7 +341,25 @@
         irq_status <= (irq_status & ~write_data[4:0]) | event_hold;
       else
         irq_status <= irq_status | event_hold;
-      reg_irq <= (irq_status & irq_enable) != 5'd0;
+    end
+  end
+
+  // Set the egress-full flag in every cycle in which the fabric owns all four regions. It and the interrupt
+  // output run on the free clock, because no event holds the register groups' clock open while the regions
+  // stay full.
+  assign egress_full = egress_fabric_owns == 4'hF;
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
 
