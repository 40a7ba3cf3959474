diff --git a/tb/firebrat_tb.sv b/tb/firebrat_tb.sv
index 5634d6e..3f8928e 100644
--- a/tb/firebrat_tb.sv
+++ b/tb/firebrat_tb.sv
@@ -32,6 +32,9 @@ module firebrat_tb;
   localparam logic [7:0] OP_EGR_WAIT = 8'h41;
   localparam logic [7:0] OP_EGR_LOOSE = 8'h42;
   localparam logic [7:0] OP_EGR_COUNT = 8'h43;
+  localparam logic [7:0] OP_EGR_GAPLESS = 8'h44;
+  localparam logic [7:0] OP_EGR_FLUSH = 8'h45;
+  localparam logic [7:0] OP_EGR_STATUS = 8'h46;
   localparam logic [7:0] OP_RESET_CORE = 8'h50;
   localparam logic [7:0] OP_RESET_FAB = 8'h51;
   localparam logic [7:0] OP_HOLD_DROPS = 8'h52;
@@ -46,6 +49,7 @@ module firebrat_tb;
   localparam logic [11:0] ADDR_CTRL = 12'h001;
   localparam logic [11:0] ADDR_ING_STATUS = 12'h006;
   localparam logic [11:0] ADDR_DROPS = 12'h007;
+  localparam logic [11:0] ADDR_EGR_STATUS = 12'h00A;
   localparam logic [11:0] ADDR_TILE0_STATUS = 12'h411;
 
   localparam int COMMAND_DEPTH = 65536;
@@ -129,6 +133,13 @@ module firebrat_tb;
   int unsigned egress_beats = 0;
   int unsigned egress_checked = 0;
   int unsigned egress_mismatches = 0;
+  realtime egress_last_time = 0.0;
+  int unsigned gapless_left = 0;
+  bit gapless_started = 1'b0;
+  bit gapless_broken = 1'b0;
+  bit egress_stop_armed = 1'b0;
+  realtime egress_stop_time = 0.0;
+  realtime core_reset_time = 0.0;
   bit ingress_idle = 1'b1;
   int unsigned ingress_mark = 0;
   int unsigned ingress_gate = 0;
@@ -252,6 +263,11 @@ module firebrat_tb;
     logic [64:0] expected;
     if (checks_on && egr_valid === 1'b1) begin
       egress_beats++;
+      egress_last_time = $realtime;
+      if (egress_stop_armed && $realtime > egress_stop_time) begin
+        fail($sformatf("egress word at %t, later than four clk_core and four clk_fab cycles after rst_core_n fell at %t",
+                       $realtime, core_reset_time));
+      end
       if (!egress_loose) begin
         if (expected_queue.size() == 0) begin
           fail($sformatf("unexpected egress word 0x%016x last %b", egr_data, egr_last));
@@ -266,6 +282,18 @@ module firebrat_tb;
         end
       end
     end
+
+    // Count the words that must leave on consecutive cycles
+    if (checks_on && gapless_left != 0) begin
+      if (egr_valid === 1'b1) begin
+        gapless_started = 1'b1;
+        gapless_left--;
+      end else if (gapless_started) begin
+        fail($sformatf("egress gap after clearing EGR_PAUSE, with %0d of the words still to come", gapless_left));
+        gapless_broken = 1'b1;
+        gapless_left = 0;
+      end
+    end
   end
 
   // Run one register transfer, shared by every process
@@ -453,6 +481,9 @@ module firebrat_tb;
     end
     @(posedge clk_core);
     #0.1 rst_core_n = 1'b0;
+    core_reset_time = $realtime;
+    egress_stop_time = $realtime + 4.0 * core_period_ns + 4.0 * fab_period_ns;
+    egress_stop_armed = 1'b1;
     $display("Core reset asserted at %t for %0d cycles", $realtime, command.b);
     fork
       begin
@@ -504,6 +535,11 @@ module firebrat_tb;
     end else begin
       probe_done = 1'b1;
     end
+    if (egress_last_time > core_reset_time) begin
+      $display("Last egress word %0.3f ns after rst_core_n fell, limit %0.3f ns", egress_last_time - core_reset_time,
+               egress_stop_time - core_reset_time);
+    end
+    egress_stop_armed = 1'b0;
   endtask
 
   // Read a tile register at the last clk_fab edge after rst_core_n rises at which the fabric must still see
@@ -804,7 +840,7 @@ module firebrat_tb;
       9: return "partial_to_ns";
       10: return "idle_from_ns";
       11: return "idle_to_ns";
-      default: return "unnamed";
+      default: return (code > 100) ? $sformatf("ring_rate_odd%0d", code - 100) : "unnamed";
     endcase
   endfunction
 
@@ -876,6 +912,52 @@ module firebrat_tb;
     end
   endtask
 
+  // Clear EGR_PAUSE and check that the next words leave on consecutive clk_fab cycles
+  task automatic egress_gapless(input command_t command);
+    int unsigned waited;
+    gapless_started = 1'b0;
+    gapless_broken = 1'b0;
+    gapless_left = command.b;
+    register_write(ADDR_CTRL, 32'h0, 1'b0);
+
+    // Wait for the first word, then for the rest
+    waited = 0;
+    while (!gapless_started && waited < 100) begin
+      @(posedge clk_fab);
+      waited++;
+    end
+    while (gapless_left != 0 && gapless_started && waited < command.b + 100) begin
+      @(posedge clk_fab);
+      waited++;
+    end
+    if (!gapless_started || gapless_left != 0) begin
+      fail($sformatf("EGR_PAUSE cleared, but %0d of %0d words did not leave", gapless_left, command.b));
+      gapless_left = 0;
+    end else if (!gapless_broken) begin
+      $display("Egress resumed with %0d words on consecutive clk_fab cycles, the last at %t", command.b,
+               egress_last_time);
+    end
+  endtask
+
+  // Drop the expected words that a reset cut
+  task automatic egress_flush();
+    $display("A reset cut %0d expected egress words after %0d words", expected_queue.size(), egress_checked);
+    expected_queue.delete();
+  endtask
+
+  // Read EGR_STATUS from the eleventh clk_fab edge after the last egress word, when every region must be back
+  task automatic egress_status_after(input command_t command);
+    logic [31:0] value;
+    bit error;
+    wait_egress_empty(command.b);
+    while ($realtime < egress_last_time + 10.0 * fab_period_ns - 0.1) @(posedge clk_fab);
+    register_read(ADDR_EGR_STATUS, 1'b0, value, error);
+    if (error || value !== command.c[31:0]) begin
+      fail($sformatf("EGR_STATUS reads 0x%08x error %b ten clk_fab cycles after the last word, expected 0x%08x",
+                     value, error, command.c[31:0]));
+    end
+  endtask
+
   // Run the case's commands
   initial begin : sequencer
     command_t command;
@@ -893,7 +975,7 @@ module firebrat_tb;
       $display("BENCH FAIL (no test)");
       $finish;
     end
-    file_name = {"tests/cases/", test_name, "/commands.hex"};
+    file_name = {"build/eco/src/tests/cases/", test_name, "/commands.hex"};
     for (int i = 0; i < COMMAND_DEPTH; i++) begin
       commands[i] = '0;
     end
@@ -1048,6 +1130,15 @@ module firebrat_tb;
             fail($sformatf("egress never gave %0d more words", command.b));
           end
         end
+        OP_EGR_GAPLESS: begin
+          egress_gapless(command);
+        end
+        OP_EGR_FLUSH: begin
+          egress_flush();
+        end
+        OP_EGR_STATUS: begin
+          egress_status_after(command);
+        end
         OP_RESET_CORE: begin
           pulse_core_reset(command);
         end
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 6187afd..a44f82a 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -10,6 +10,7 @@ reference model. Run from anywhere: python3 tests/cases/gen_cases.py
 
 import argparse
 import copy
+import math
 import os
 import random
 import re
@@ -50,6 +51,9 @@ OP_EXPECT = 0x40
 OP_EGR_WAIT = 0x41
 OP_EGR_LOOSE = 0x42
 OP_EGR_COUNT = 0x43
+OP_EGR_GAPLESS = 0x44
+OP_EGR_FLUSH = 0x45
+OP_EGR_STATUS = 0x46
 OP_RESET_CORE = 0x50
 OP_RESET_FAB = 0x51
 OP_HOLD_DROPS = 0x52
@@ -71,6 +75,7 @@ FIG_PARTIAL_FROM = 8
 FIG_PARTIAL_TO = 9
 FIG_IDLE_FROM = 10
 FIG_IDLE_TO = 11
+FIG_ODD_RATE = 100
 
 # Top registers
 ID = 0x000
@@ -114,12 +119,39 @@ WINDOW_SLACK = 80
 WINDOW_CYCLES = 150
 
 # Ring rate: block lengths with the frames streamed at each, and the window in the last frame. The lengths
-# are 128 and the shortest even and odd lengths that the array must sustain. The egress halves buffer up to
-# 256 words, so the window waits until they have filled: one frame with even blocks, two with odd ones.
+# are 128 and the shortest even and odd lengths that release 1.0 sustained. The window opens in the last
+# frame, one frame with even blocks and two with odd ones after the stream starts.
 RING_BLOCKS = ((128, 2), (2, 2), (41, 3))
 RING_OPEN = 100
 RING_CYCLES = 600
 RING_SLOT = 20
+
+# Odd blocks: the lengths that the array must sustain, and the shorter ones that the port's 0.6 words per ns
+# bounds to PORT_BOUND L / (L + 1) samples per cycle. Each stream starts behind a paused reader that holds all
+# four regions full, so a reader slower than the packer holds the packer back from the first returned region
+# on, and the window opens after the 256 held words have left.
+ODD_SUSTAINED = (13, 15, 21, 31)
+ODD_BOUNDED = (11, 9, 7, 5, 3, 1)
+PORT_BOUND = 1.091
+ODD_TOLERANCE = 0.01
+ODD_SLOT = RING_SLOT + 4 * (len(RING_BLOCKS) + len(ODD_SUSTAINED))
+
+# A reader 1% slower than the ring costs ten samples in 1,000 cycles, several times what the count's rounding
+# and the one region's wait that a window edge can split are worth.
+ODD_CYCLES = 1000
+
+# Below 11 samples the packer fills each returned region at one sample a cycle and then waits for the next,
+# so tile 7's count swings around its mean within each region's 64 fabric cycles. Those windows are
+# lengthened until the swing is at most ODD_SWING of the count.
+ODD_SWING = 0.008
+REGION_CORE_CYCLES = 64 * 1.667 / 0.909
+
+# Samples taken before the window: the stalled ring, the drain of the held regions and the window's reads
+ODD_LEAD = 700
+
+# Words that four full regions hold
+REGION_WORDS = 64
+REGIONS = 4
 TILE_PACKAGE = os.path.join(ROOT, "rtl", "tile", "tile_pkg.sv")
 
 
@@ -334,6 +366,32 @@ class Case:
     def loose(self, on):
         self.command(OP_EGR_LOOSE, flags=int(on))
 
+    def gapless(self, count):
+        """Clear EGR_PAUSE and expect the next `count` words on consecutive clk_fab cycles."""
+        self.command(OP_EGR_GAPLESS, b=count)
+        self.array.write_register(CTRL, 0)
+
+    def egress_flush(self):
+        """Drop the expected words that a reset cut."""
+        self.command(OP_EGR_FLUSH)
+
+    def egress_status(self, value, limit=100000):
+        """Wait for the expected words, then read EGR_STATUS eleven clk_fab cycles after the last one."""
+        self.command(OP_EGR_STATUS, b=limit, c=value)
+
+    def fill_regions(self, frame_len):
+        """Send a frame of one block into a paused reader. With every region back at the packer, its first 256
+        words fill the four regions to the brim."""
+        assert frame_len >= 2 * REGIONS * REGION_WORDS
+        self.frame_registers(frame_len=frame_len, block_len=1024)
+        self.write(CTRL, 1)
+        self.frame(self.random_samples(frame_len))
+
+    def hold_full(self):
+        """Wait until the fabric holds all four regions and the ring stands behind the packer."""
+        self.poll(EGR_STATUS, 0xF, tries=300)
+        self.poll(TILE_BUSY, 0xFF, tries=300)
+
     def model_reset_core(self):
         self.array.reset_core()
         self.expected_count = len(self.array.egress_words())
@@ -367,7 +425,7 @@ class Case:
 
         `bases` holds each tile's counter at the start of the measured frame. The window opens once the
         last tile has counted WINDOW_OPEN items of the frame, past the ingress half boundary, and
-        closes well before the frame's end, where the egress packer waits for a free half.
+        closes well before the frame's end, where the egress packer waits for a free region.
         """
         last = max(tiles)
         self.poll_min(tile_address(last, register), bases[last] + WINDOW_OPEN, bases[last] + WINDOW_OPEN + WINDOW_SLACK)
@@ -448,8 +506,36 @@ def measure_hop(case, samples, final, expected):
     return mark
 
 
+def odd_window(case, block_len, slot, figure, minimum):
+    """Stream blocks of `block_len` samples out of four full regions and print tile 7's rate in one window."""
+    case.note("ring rate, %d-sample blocks from full regions" % block_len)
+    case.fill_regions(2 * REGIONS * REGION_WORDS)
+
+    # Queue frames of whole blocks that last past the window
+    frame_len = 2 * block_len * (1024 // (2 * block_len))
+    rate = min(1.0, PORT_BOUND * block_len / (block_len + 1))
+    filling = REGION_WORDS * 2 * block_len / (block_len + 1)
+    swing = max(0.0, filling * (REGION_CORE_CYCLES - filling) / REGION_CORE_CYCLES)
+    cycles = max(ODD_CYCLES, math.ceil(swing / (ODD_SWING * rate)))
+    frames = -(-(ODD_LEAD + round(cycles * rate)) // frame_len)
+    case.frame_registers(frame_len=frame_len, block_len=block_len)
+    for _ in range(frames):
+        case.frame(case.random_samples(frame_len))
+    case.hold_full()
+
+    # Release the held words, then measure
+    case.gapless(REGIONS * REGION_WORDS)
+    case.save_pair(7, T_SENT, slot)
+    case.wait_core(cycles)
+    case.save_pair(7, T_SENT, slot + 2)
+    case.figure_rate(figure, slot + 2, slot, slot + 3, slot + 1, minimum=minimum)
+
+    # Check that the last block leaves and its region returns
+    case.egress_status(0)
+
+
 def forward_case():
-    case = Case("forward", seed=101, watchdog=60000)
+    case = Case("forward", seed=101, watchdog=80000)
     case.note("forward mode, hop latency")
     case.configure(FORWARD)
     case.frame_registers(frame_len=1024, block_len=1024)
@@ -463,8 +549,17 @@ def forward_case():
         bases = measured_frames(case, frames, frames - 1, [7], T_SENT)
         case.measure_window(7, T_SENT, bases, RING_SLOT + 4 * position, RING_OPEN, RING_CYCLES)
         case.egress_wait()
-    case.figure_rate(FIG_RING_RATE, RING_SLOT + 2, RING_SLOT, RING_SLOT + 3, RING_SLOT + 1, pairs=len(RING_BLOCKS),
-                     minimum=1.0)
+    for position, block_len in enumerate(ODD_SUSTAINED, len(RING_BLOCKS)):
+        odd_window(case, block_len, RING_SLOT + 4 * position, FIG_ODD_RATE + block_len, 1.0)
+    case.figure_rate(FIG_RING_RATE, RING_SLOT + 2, RING_SLOT, RING_SLOT + 3, RING_SLOT + 1,
+                     pairs=len(RING_BLOCKS) + len(ODD_SUSTAINED), minimum=1.0)
+
+    # Shorter odd blocks, held to the port's bound less the tolerance
+    for block_len in ODD_BOUNDED:
+        bound = min(1.0, PORT_BOUND * block_len / (block_len + 1))
+        minimum = math.floor(bound * (1 - ODD_TOLERANCE) * 1000) / 1000
+        odd_window(case, block_len, ODD_SLOT, FIG_ODD_RATE + block_len, minimum)
+    case.frame_registers(frame_len=1024)
 
     # Both mode with a kernel that emits only at the end of the block
     case.note("both mode, hop latency")
@@ -492,7 +587,7 @@ def consume_case():
     case.read_model(3, T_STATUS, mask=0x3D)
     case.frame(case.random_samples(1024))
 
-    # Measure with one egress half per block
+    # Measure with two egress regions per block
     case.frame_registers(block_len=256)
     bases = measured_frames(case, 4, 2, [3], T_SENT)
     case.measure_rate(FIG_CONSUME_RATE, [3], T_SENT, bases)
@@ -685,13 +780,17 @@ def reset_core_case():
             case.configure(FORWARD)
             case.frame_registers(frame_len=512, block_len=128)
 
-    # Core reset while the egress reader holds its halves
+    # Core reset while the egress reader holds every region
+    # The local-store step left FILL_LEN set, and FILL samples that no tile takes make the frame's last block
+    # shorter, so that region 3 would end a block at its 63rd word and stay with the packer. Clear it, so that
+    # four blocks of 128 samples fill the four regions.
     case.note("core reset with egress paused")
+    case.frame_registers(fill_len=0)
     case.write(CTRL, 1)
     case.loose(True)
     mark = case.write_frame_words(case.random_samples(512))
     case.wait_mark(mark)
-    case.poll(EGR_STATUS, 3, 3)
+    case.poll(EGR_STATUS, 0xF)
     case.command(OP_RESET_CORE, flags=1 | 2, a=tile_address(0, T_KERNEL0), b=100, c=0)
     case.model_reset_core()
     case.wait_fab(20)
@@ -704,6 +803,35 @@ def reset_core_case():
     case.frame(case.random_samples(512))
     case.egress_wait()
 
+    # Reset the core while the reader streams region 1, regions 2 and 3 wait and the packer refills region 0.
+    # The reset put the regions back at 0, and the frame since then filled each of them once.
+    case.note("core reset with regions in flight")
+    case.tile_write(0, T_KERNEL0, 0x1234)
+    case.write(IRQ_STATUS, 0x1F)
+    case.fill_regions(1020)
+    case.hold_full()
+    case.drain()
+    case.write(CTRL, 0)
+    case.command(OP_EGR_COUNT, b=100)
+    case.read(EGR_STATUS, 0xE)
+    case.command(OP_RESET_CORE, flags=4 | 8, a=tile_address(0, T_KERNEL0), b=100, c=0)
+    case.model_reset_core()
+    case.egress_flush()
+
+    # Check that the regions and halves came back and the fabric kept its registers
+    case.read(EGR_STATUS, 0)
+    case.read(ING_STATUS, 0, 3)
+    case.read(IRQ_STATUS, 0x10, 0x19)
+    case.read(FRAME_LEN, 1020)
+    case.read(CTRL, 0)
+    case.read(tile_address(7, T_SENT), 0)
+    case.read(tile_address(7, T_CTRL), 0)
+    case.write(IRQ_STATUS, 0x1F)
+    case.configure(FORWARD)
+    case.frame_registers(frame_len=512, block_len=128)
+    case.frame(case.random_samples(512))
+    case.egress_status(0)
+
     # Leave sums in all four CMAC lanes of tile 0 and reset the core
     case.note("accumulators after a core reset")
     modes = list(FORWARD)
@@ -788,6 +916,27 @@ def reset_fab_case():
         case.command(OP_RESET_FAB, flags=2, a=FRAME_LEN, b=pulse, c=1024)
         case.model_reset_fab()
     case.read(DROPS, 0)
+
+    # Reset the fabric while the reader streams region 2, region 3 waits, region 0 is back with the fabric
+    # full and the packer refills region 1. The last reset put the regions back at 0.
+    case.note("fabric reset with regions in flight")
+    case.fill_regions(1020)
+    case.hold_full()
+    case.drain()
+    case.write(CTRL, 0)
+    case.command(OP_EGR_COUNT, b=170)
+    case.read(EGR_STATUS, 0xD)
+    case.command(OP_RESET_FAB, flags=1, a=FRAME_LEN, b=40, c=1024)
+    case.egress_flush()
+    case.model_reset_fab()
+
+    # Check that the registers, regions, halves and tiles are back at their reset values
+    for address, value in ((CTRL, 0), (IRQ_STATUS, 0), (ING_STATUS, 0), (EGR_STATUS, 0)):
+        case.read(address, value)
+    case.read(tile_address(7, T_SAMPLES), 0, retry=True)
+    case.frame_registers(frame_len=512, block_len=128)
+    case.frame(case.random_samples(512))
+    case.egress_status(0)
     case.finish()
 
 
@@ -906,7 +1055,7 @@ def edges_case():
     case.write(CTRL, 1)
     held = [case.counter(t, T_SAMPLES) - case.counter(t, T_SENT) for t in range(fm.TILES)]
     case.frame(case.random_samples(768))
-    case.poll(EGR_STATUS, 3, 3, tries=3000)
+    case.poll(EGR_STATUS, 0xF, tries=3000)
     case.wait_core(400)
 
     # A stopped tile holds only the results it decided while its last credit was present
@@ -1007,8 +1156,8 @@ def ownership_case():
     case.request_hold(ID, FRAME_LEN)
     case.request_hold(FRAME_LEN, ID)
 
-    # Send lone short blocks, which the packer must hand over at once, the second of the pair as soon as
-    # the first one's half comes back. The halves go 0, 1, 0.
+    # Send lone short blocks, which the packer must hand over at once, each in a region of its own because
+    # the next region is with the packer. The three blocks use regions 0, 1 and 2.
     case.note("lone short block")
     case.configure(FORWARD)
     for frame_len, block_len in ((6, 6), (2, 1)):
@@ -1016,24 +1165,35 @@ def ownership_case():
         case.frame(case.random_samples(frame_len))
         case.drain()
         case.egress_wait(limit=LONE_BLOCK_CYCLES)
+        case.egress_status(0)
+    first = 3
 
-    # Hold half 1 in the paused reader and fill half 0 with four blocks that each end on a first sample
-    case.note("several blocks in one egress half")
+    # Hand a block in each of three regions to the paused reader, then fill the fourth with four blocks that
+    # each end on a first sample, which it keeps while the next region is with the fabric
+    case.note("several blocks in one region")
     case.write(CTRL, 1)
     case.frame_registers(frame_len=4, block_len=4)
-    case.frame(case.random_samples(4))
-    case.poll(EGR_STATUS, 2)
+    for count in range(1, REGIONS):
+        case.frame(case.random_samples(4))
+        case.poll(EGR_STATUS, regions(first, count))
     case.frame_registers(frame_len=12, block_len=3)
     case.frame(case.random_samples(12))
     case.drain()
     case.poll(tile_address(7, T_SENT), case.counter(7, T_SENT))
     case.wait_fab(LONE_BLOCK_CYCLES)
-    case.read(EGR_STATUS, 2)
+    case.read(EGR_STATUS, regions(first, REGIONS - 1))
 
-    # Resume, so that half 0 leaves as soon as half 1 comes back
+    # Resume, so that the fourth region leaves as soon as the first comes back
     case.write(CTRL, 0)
     case.egress_wait(limit=LONE_BLOCK_CYCLES)
-    case.read(EGR_STATUS, 0)
+    case.egress_status(0)
+
+    # Release four full regions and the four refilled behind them
+    case.note("full regions leave without a gap")
+    case.fill_regions(1024)
+    case.hold_full()
+    case.gapless(2 * REGIONS * REGION_WORDS)
+    case.egress_status(0)
 
     case.note("writes into a half the core owns")
     case.write(IRQ_ENABLE, 0xF)
@@ -1073,6 +1233,14 @@ def ownership_case():
     case.finish()
 
 
+def regions(first, count):
+    """EGR_STATUS with `count` regions from region `first` on owned by the fabric."""
+    value = 0
+    for offset in range(count):
+        value |= 1 << ((first + offset) % REGIONS)
+    return value
+
+
 def chain_program(rng):
     """A kernel program that visits all sixteen entries in a random order.
 
