diff --git a/rtl/top/egress_packer.sv b/rtl/top/egress_packer.sv
index 468c029..2d16482 100644
--- a/rtl/top/egress_packer.sv
+++ b/rtl/top/egress_packer.sv
@@ -10,10 +10,10 @@ module egress_packer (
   output logic [1:0]      sram_write_enable,
   output logic [6:0]      sram_write_address,
   output logic [63:0]     sram_write_data,
-  output logic [1:0]      half_request,
-  input  logic [1:0]      half_ack,
-  output logic [1:0][6:0] half_last_word,
-  output logic [1:0][127:0] half_block_end
+  output logic [3:0]      region_request,
+  input  logic [3:0]      region_ack,
+  output logic [3:0][5:0] region_last_word,
+  output logic [3:0][63:0] region_block_end
 );
 
   localparam logic [1:0] TAG_EOB  = 2'b01;
@@ -29,36 +29,37 @@ module egress_packer (
   logic        discard;
   logic        head_eob;
 
-  logic [1:0]  ack_seen;
-  logic [1:0]  ack_previous;
-  logic [1:0]  free;
-  logic        open_half;
-  logic [7:0]  allocated;
+  logic [3:0]  ack_seen;
+  logic [3:0]  ack_previous;
+  logic [3:0]  free;
+  logic [1:0]  open_region;
+  logic [1:0]  next_region;
+  logic [6:0]  allocated;
   logic        pending_high;
   logic        open_ends_block;
   logic        hand_over_open;
-  logic        target_half;
-  logic [7:0]  words;
+  logic [1:0]  target_region;
+  logic [6:0]  words;
   logic        pending;
   logic        data_pop;
   logic        full;
   logic        close;
-  logic        close_half;
 
   logic        sample_valid;
   logic [31:0] sample;
   logic        sample_eob;
   logic [6:0]  sample_address;
-  logic        sample_half;
+  logic        sample_sram;
   logic        sample_close;
-  logic        sample_close_half;
+  logic [1:0]  sample_close_region;
 
   logic        high_valid;
   logic [31:0] high;
   logic        write_eob;
   logic        write_word;
   logic        write_close;
-  logic        write_close_half;
+  logic [1:0]  write_close_region;
+  logic [3:0]  map_shift;
 
   logic        active;
   logic        link_clk;
@@ -92,30 +93,33 @@ module egress_packer (
 
   // Synchronize the fabric's acknowledge toggles one stage deeper than the reset flags, so that a fabric
   // reset is always seen before the toggles that it returns to idle
-  for (genvar h = 0; h < 2; h++) begin : g_ack_sync
+  for (genvar r = 0; r < 4; r++) begin : g_ack_sync
     sync_bit #(
       .STAGES (3)
     ) u_ack_sync (
       .clk      (clk_core),
-      .data_in  (half_ack[h]),
-      .data_out (ack_seen[h])
+      .data_in  (region_ack[r]),
+      .data_out (ack_seen[r])
     );
   end
 
-  // Hand the open half over once its last word ends a block and the other half is free, and take the
-  // head sample into the other half in the same cycle
+  // Hand the open region over once its last word ends a block and the next region is free, and take
+  // the head sample into the next region in the same cycle. The pop looks up only the open region's
+  // free bit, because a handover already implies a free next region, and the full check compares the
+  // open count and leaves the handover to its last gate. Both keep the later four-way lookup off the
+  // decision's longest path.
   always_comb begin
     discard = head_data[33:32] == TAG_FILL || head_data[33:32] == TAG_CMT;
     head_eob = head_data[33:32] == TAG_EOB;
-    hand_over_open = open_ends_block && free[!open_half];
-    target_half = hand_over_open ? !open_half : open_half;
-    words = hand_over_open ? 8'd0 : allocated;
+    next_region = open_region + 2'd1;
+    hand_over_open = open_ends_block && free[next_region];
+    target_region = hand_over_open ? next_region : open_region;
+    words = hand_over_open ? 7'd0 : allocated;
     pending = hand_over_open ? 1'b0 : pending_high;
-    pop = head_valid && (discard || free[target_half]);
+    pop = head_valid && (discard || hand_over_open || free[open_region]);
     data_pop = pop && !discard;
-    full = pending ? words == 8'd128 : head_eob && words == 8'd127;
+    full = !hand_over_open && (pending_high ? allocated == 7'd64 : head_eob && allocated == 7'd63);
     close = hand_over_open || (data_pop && full);
-    close_half = hand_over_open ? open_half : target_half;
   end
 
   // Keep the control group clocked while anything can change
@@ -134,13 +138,13 @@ module egress_packer (
     .gated_clk   (control_clk)
   );
 
-  // Allocate words in the open half
+  // Allocate words in the open region
   always_ff @(posedge control_clk) begin
     if (!reset_n) begin
-      ack_previous <= 2'b00;
-      free <= 2'b11;
-      open_half <= 1'b0;
-      allocated <= 8'd0;
+      ack_previous <= 4'b0000;
+      free <= 4'b1111;
+      open_region <= 2'd0;
+      allocated <= 7'd0;
       pending_high <= 1'b0;
       open_ends_block <= 1'b0;
       sample_valid <= 1'b0;
@@ -150,38 +154,41 @@ module egress_packer (
       ack_previous <= ack_seen;
       sample_valid <= data_pop;
       sample_close <= close;
-      sample_close_half <= close_half;
+      sample_close_region <= open_region;
+
+      // Open the next region at each close
+      if (close)
+        open_region <= next_region;
+
+      // Count the words of the open region
       if (data_pop && full) begin
-        open_half <= !target_half;
-        allocated <= 8'd0;
+        allocated <= 7'd0;
         pending_high <= 1'b0;
         open_ends_block <= 1'b0;
       end
       else if (data_pop) begin
-        open_half <= target_half;
-        allocated <= pending ? words : words + 8'd1;
+        allocated <= pending ? words : words + 7'd1;
         pending_high <= !pending && !head_eob;
         open_ends_block <= head_eob;
       end
       else if (hand_over_open) begin
-        open_half <= !open_half;
-        allocated <= 8'd0;
+        allocated <= 7'd0;
         pending_high <= 1'b0;
         open_ends_block <= 1'b0;
       end
-      for (int h = 0; h < 2; h++) begin
-        if (close && close_half == 1'(h))
-          free[h] <= 1'b0;
-        else if (ack_seen[h] != ack_previous[h])
-          free[h] <= 1'b1;
+      for (int r = 0; r < 4; r++) begin
+        if (close && open_region == 2'(r))
+          free[r] <= 1'b0;
+        else if (ack_seen[r] != ack_previous[r])
+          free[r] <= 1'b1;
       end
     end
   end
 
-  // Hold each half's word count while the fabric owns it
+  // Hold each region's last-word index while the fabric owns it
   always_ff @(posedge control_clk) begin
     if (close)
-      half_last_word[close_half] <= hand_over_open ? 7'(allocated - 8'd1) : 7'd127;
+      region_last_word[open_region] <= hand_over_open ? 6'(allocated - 7'd1) : 6'd63;
   end
 
   // Register the popped sample
@@ -196,8 +203,8 @@ module egress_packer (
     if (pop) begin
       sample <= head_data[31:0];
       sample_eob <= head_eob;
-      sample_address <= pending ? 7'(words - 8'd1) : 7'(words);
-      sample_half <= target_half;
+      sample_address <= {target_region[1], pending ? 6'(words - 7'd1) : 6'(words)};
+      sample_sram <= target_region[0];
     end
   end
 
@@ -209,17 +216,21 @@ module egress_packer (
       high_valid <= 1'b0;
       sram_write_enable <= 2'b00;
       write_close <= 1'b0;
-      half_request <= 2'b00;
+      map_shift <= 4'b0000;
+      region_request <= 4'b0000;
     end
     else begin
       if (sample_valid)
         high_valid <= !write_word;
-      sram_write_enable[0] <= write_word && !sample_half;
-      sram_write_enable[1] <= write_word && sample_half;
+      sram_write_enable[0] <= write_word && !sample_sram;
+      sram_write_enable[1] <= write_word && sample_sram;
+      for (int r = 0; r < 4; r++) begin
+        map_shift[r] <= write_word && {sample_address[6], sample_sram} == 2'(r);
+      end
       write_close <= sample_close;
-      write_close_half <= sample_close_half;
+      write_close_region <= sample_close_region;
       if (write_close)
-        half_request[write_close_half] <= !half_request[write_close_half];
+        region_request[write_close_region] <= !region_request[write_close_region];
     end
   end
 
@@ -241,20 +252,20 @@ module egress_packer (
     end
   end
 
-  // Shift each written word's block-end mark into its half's map, so that the mark of word i of a half
-  // of n words sits at position n - 1 - i
-  for (genvar h = 0; h < 2; h++) begin : g_map
+  // Shift each written word's block-end mark into its region's map, so that the mark of word i of a
+  // region of n words sits at position n - 1 - i
+  for (genvar r = 0; r < 4; r++) begin : g_map
     logic map_clk;
 
     clock_gate u_map_gate (
       .clk         (clk_core),
-      .enable      (sram_write_enable[h]),
+      .enable      (map_shift[r]),
       .test_enable (scan_en),
       .gated_clk   (map_clk)
     );
 
     always_ff @(posedge map_clk) begin
-      half_block_end[h] <= {half_block_end[h][126:0], write_eob};
+      region_block_end[r] <= {region_block_end[r][62:0], write_eob};
     end
   end
 
diff --git a/rtl/top/egress_reader.sv b/rtl/top/egress_reader.sv
index 6bc73d7..79a1085 100644
--- a/rtl/top/egress_reader.sv
+++ b/rtl/top/egress_reader.sv
@@ -5,63 +5,75 @@ module egress_reader (
   input  logic            reset_n,
   input  logic            scan_en,
   input  logic            pause,
-  input  logic [1:0]      half_request,
-  output logic [1:0]      half_ack,
-  input  logic [1:0][6:0] half_last_word,
-  input  logic [1:0][127:0] half_block_end,
+  input  logic [3:0]      region_request,
+  output logic [3:0]      region_ack,
+  input  logic [3:0][5:0] region_last_word,
+  input  logic [3:0][63:0] region_block_end,
   output logic [1:0]      sram_read_enable,
   output logic [6:0]      sram_read_address,
   input  logic [1:0][63:0] sram_read_data,
   output logic            egr_valid,
   output logic            egr_last,
   output logic [63:0]     egr_data,
-  output logic [1:0]      fabric_owns,
+  output logic [3:0]      fabric_owns,
   output logic            block_event
 );
 
-  logic [1:0] request_seen;
-  logic       current_half;
+  logic [3:0] request_seen;
+  logic [1:0] current_region;
+  logic [1:0] next_region;
+  logic [1:0] descriptor_region;
+  logic [1:0] returning_region;
   logic       streaming;
-  logic [6:0] read_pointer;
-  logic       reads_done;
-  logic [6:0] last_word;
-  logic [6:0] map_index;
+  logic [5:0] read_pointer;
+  logic [5:0] map_index;
   logic       read_ends_block;
   logic       start;
   logic       read_next;
+  logic       read_final;
+  logic       read_onward;
+  logic       returning;
   logic       read_valid;
-  logic       read_half;
+  logic       read_sram;
   logic       read_last;
-  logic       returning;
   logic       active;
   logic       control_clk;
   logic       output_clk;
 
   // Synchronize the core's request toggles one stage deeper than the reset flags, so that a core reset
   // is always seen before the toggles that it returns to idle
-  for (genvar h = 0; h < 2; h++) begin : g_request_sync
+  for (genvar r = 0; r < 4; r++) begin : g_request_sync
     sync_bit #(
       .STAGES (3)
     ) u_request_sync (
       .clk      (clk_fab),
-      .data_in  (half_request[h]),
-      .data_out (request_seen[h])
+      .data_in  (region_request[r]),
+      .data_out (request_seen[r])
     );
   end
 
-  assign fabric_owns = request_seen ^ half_ack;
+  assign fabric_owns = request_seen ^ region_ack;
+
+  // Stream one word per cycle from the owned region, and go on into the next region without a gap
+  // when the fabric already owns it as the last word is read
+  assign next_region = current_region + 2'd1;
+  assign start = !streaming && fabric_owns[current_region];
+  assign read_next = streaming && !pause;
+  assign read_final = read_next && map_index == 6'd0;
+  assign read_onward = read_final && fabric_owns[next_region];
+
+  // Take the descriptor of the region that starts, or of the next one while streaming
+  assign descriptor_region = streaming ? next_region : current_region;
 
-  // Stream one word per cycle from the owned half
-  assign start = !streaming && fabric_owns[current_half];
-  assign read_next = streaming && !reads_done && !pause;
-  assign returning = streaming && reads_done && sram_read_enable != 2'b00;
+  // Find the region of the read in flight from its SRAM select and address
+  assign returning_region = {sram_read_address[6], sram_read_enable[1]};
 
   // Keep the control group clocked while anything can change
   always_ff @(posedge clk_fab) begin
     if (!reset_n)
       active <= 1'b1;
     else
-      active <= start || streaming || read_valid || egr_valid || block_event;
+      active <= start || streaming || returning || read_valid || egr_valid || block_event;
   end
 
   clock_gate u_control_gate (
@@ -73,15 +85,15 @@ module egress_reader (
 
   always_ff @(posedge control_clk) begin
     if (!reset_n) begin
-      half_ack <= 2'b00;
-      current_half <= 1'b0;
+      region_ack <= 4'b0000;
+      current_region <= 2'd0;
       streaming <= 1'b0;
-      read_pointer <= 7'd0;
-      reads_done <= 1'b0;
+      read_pointer <= 6'd0;
       sram_read_enable <= 2'b00;
       read_ends_block <= 1'b0;
+      returning <= 1'b0;
       read_valid <= 1'b0;
-      read_half <= 1'b0;
+      read_sram <= 1'b0;
       read_last <= 1'b0;
       egr_valid <= 1'b0;
       egr_last <= 1'b0;
@@ -90,31 +102,34 @@ module egress_reader (
     else begin
       if (start) begin
         streaming <= 1'b1;
-        read_pointer <= 7'd0;
-        map_index <= half_last_word[current_half];
-        reads_done <= 1'b0;
       end
-      else if (read_next) begin
-        read_pointer <= read_pointer + 7'd1;
-        map_index <= map_index - 7'd1;
-        reads_done <= read_pointer == last_word;
+      else if (read_final) begin
+        streaming <= read_onward;
+        current_region <= next_region;
+      end
+      if (start || read_onward) begin
+        read_pointer <= 6'd0;
+        map_index <= region_last_word[descriptor_region];
       end
-      sram_read_enable[0] <= read_next && !current_half;
-      sram_read_enable[1] <= read_next && current_half;
-      sram_read_address <= read_pointer;
-
-      // Read the word's block-end mark beside the word. The map holds the half's last word at position 0.
-      read_ends_block <= read_next && half_block_end[current_half][map_index];
-
-      // Return the half once its last word is read
-      if (returning) begin
-        half_ack[current_half] <= !half_ack[current_half];
-        current_half <= !current_half;
-        streaming <= 1'b0;
+      else if (read_next) begin
+        read_pointer <= read_pointer + 6'd1;
+        map_index <= map_index - 6'd1;
       end
+      sram_read_enable[0] <= read_next && !current_region[0];
+      sram_read_enable[1] <= read_next && current_region[0];
+      sram_read_address <= {current_region[1], read_pointer};
+
+      // Read the word's block-end mark beside the word. The map holds the region's last word at
+      // position 0, so the index counts down to zero at the last word.
+      read_ends_block <= read_next && region_block_end[current_region][map_index];
+
+      // Return each region in the cycle in which the SRAM reads its last word
+      returning <= read_final;
+      if (returning)
+        region_ack[returning_region] <= !region_ack[returning_region];
 
       read_valid <= sram_read_enable != 2'b00;
-      read_half <= current_half;
+      read_sram <= sram_read_enable[1];
       read_last <= read_ends_block;
       egr_valid <= read_valid;
       egr_last <= read_valid && read_last;
@@ -122,13 +137,6 @@ module egress_reader (
     end
   end
 
-  // Capture the half's descriptor at its start
-  always_ff @(posedge control_clk) begin
-    if (start) begin
-      last_word <= half_last_word[current_half];
-    end
-  end
-
   // Register the port data
   clock_gate u_output_gate (
     .clk         (clk_fab),
@@ -138,7 +146,7 @@ module egress_reader (
   );
 
   always_ff @(posedge output_clk) begin
-    egr_data <= sram_read_data[read_half];
+    egr_data <= sram_read_data[read_sram];
   end
 
 endmodule
diff --git a/rtl/top/firebrat.sv b/rtl/top/firebrat.sv
index e7adef2..c61982a 100644
--- a/rtl/top/firebrat.sv
+++ b/rtl/top/firebrat.sv
@@ -44,7 +44,7 @@ module firebrat (
   logic        egress_block_event;
   logic [1:0]  ingress_core_owns;
   logic        ingress_next_half;
-  logic [1:0]  egress_fabric_owns;
+  logic [3:0]  egress_fabric_owns;
 
   // Ingress
   logic [3:0]       ingress_write_enable;
@@ -67,10 +67,10 @@ module firebrat (
   logic [1:0]       egress_read_enable;
   logic [6:0]       egress_read_address;
   logic [1:0][63:0] egress_read_data;
-  logic [1:0]       egress_request;
-  logic [1:0]       egress_ack;
-  logic [1:0][6:0]  egress_last_word;
-  logic [1:0][127:0] egress_block_end;
+  logic [3:0]       egress_request;
+  logic [3:0]       egress_ack;
+  logic [3:0][5:0]  egress_last_word;
+  logic [3:0][63:0] egress_block_end;
 
   // Configuration
   logic             bridge_enable;
@@ -260,10 +260,10 @@ module firebrat (
     .sram_write_enable  (egress_write_enable),
     .sram_write_address (egress_write_address),
     .sram_write_data    (egress_write_data),
-    .half_request       (egress_request),
-    .half_ack           (egress_ack),
-    .half_last_word     (egress_last_word),
-    .half_block_end     (egress_block_end)
+    .region_request     (egress_request),
+    .region_ack         (egress_ack),
+    .region_last_word   (egress_last_word),
+    .region_block_end   (egress_block_end)
   );
 
   for (genvar s = 0; s < 2; s++) begin : g_egress_sram
@@ -286,10 +286,10 @@ module firebrat (
     .reset_n            (fabric_link_reset_n),
     .scan_en            (scan_en),
     .pause              (egress_pause),
-    .half_request       (egress_request),
-    .half_ack           (egress_ack),
-    .half_last_word     (egress_last_word),
-    .half_block_end     (egress_block_end),
+    .region_request     (egress_request),
+    .region_ack         (egress_ack),
+    .region_last_word   (egress_last_word),
+    .region_block_end   (egress_block_end),
     .sram_read_enable   (egress_read_enable),
     .sram_read_address  (egress_read_address),
     .sram_read_data     (egress_read_data),
diff --git a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
index 889fc98..16c94a1 100644
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -21,7 +21,7 @@ module reg_block #(
   output logic [10:0] fill_length,
   input  logic [1:0]  ingress_core_owns,
   input  logic        ingress_next_half,
-  input  logic [1:0]  egress_fabric_owns,
+  input  logic [3:0]  egress_fabric_owns,
   input  logic [7:0]  tile_busy,
   input  logic        drop_event,
   input  logic [1:0]  ingress_returned_event,
@@ -176,7 +176,7 @@ module reg_block #(
       end
       ADDR_EGR_STATUS: begin
         local_ok = !write;
-        local_data = {30'd0, egress_fabric_owns};
+        local_data = {28'd0, egress_fabric_owns};
       end
       ADDR_TILE_BUSY: begin
         local_ok = !write;
