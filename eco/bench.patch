diff --git a/tb/firebrat_tb.sv b/tb/firebrat_tb.sv
index 9ebc67f..e9ec650 100644
--- a/tb/firebrat_tb.sv
+++ b/tb/firebrat_tb.sv
@@ -44,12 +44,22 @@ module firebrat_tb;
   localparam logic [7:0] OP_FIG_HOP = 8'h71;
   localparam logic [7:0] OP_FIG_TIME = 8'h72;
   localparam logic [7:0] OP_CHECK_IRQ = 8'h80;
+  localparam logic [7:0] OP_FULL_TRAIN = 8'h81;
+  localparam logic [7:0] OP_IRQ_WATCH = 8'h82;
+  localparam logic [7:0] OP_IRQ_BITS = 8'h83;
+  localparam logic [7:0] OP_FULL_COVER = 8'h84;
+  localparam logic [7:0] OP_FULL_KNOWN = 8'h85;
+  localparam logic [7:0] OP_IRQ_STEADY = 8'h86;
+  localparam logic [7:0] OP_MIX_TRAIN = 8'h87;
+  localparam logic [7:0] OP_MIX_COVER = 8'h88;
 
   // Top register addresses
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h001;
   localparam logic [11:0] ADDR_ING_STATUS = 12'h006;
   localparam logic [11:0] ADDR_DROPS = 12'h007;
+  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h009;
   localparam logic [11:0] ADDR_EGR_STATUS = 12'h00A;
   localparam logic [11:0] ADDR_TILE0_STATUS = 12'h411;
 
@@ -58,6 +68,9 @@ module firebrat_tb;
   localparam int REGISTER_TIMEOUT = 400;
   localparam int PAUSE_WORDS = 2;
   localparam int PAUSE_WINDOW = 40;
+  localparam int FULL_TRAIN_LIMIT = 600;
+  localparam int FULL_READS_AFTER = 3;
+  localparam int FAB_RESET_BLIND = 6;
 
   typedef struct packed {
     logic [7:0] op;
@@ -168,6 +181,43 @@ module firebrat_tb;
   int fab_reset_low = 0;
   logic previous_ack = 1'b0;
 
+  // Interrupt monitor state, in clk_fab cycles as counted by fab_cycles at each rising edge
+  logic [5:0] enable_old = 6'h0;
+  logic [5:0] enable_new = 6'h0;
+  longint enable_from = 0;
+  longint known_from [6];
+  longint known_until [6];
+  int full_declared = 0;
+  longint full_declared_from = 0;
+  longint exact_cycle = -1;
+  logic [5:0] exact_status = 6'h0;
+  longint blind_until = -1;
+  logic irq_previous = 1'b0;
+  longint unsigned irq_decided = 0;
+  longint unsigned irq_undecided = 0;
+  longint unsigned irq_blind = 0;
+  longint unsigned irq_mismatches = 0;
+  longint last_ack_cycle = -1;
+  bit irq_armed = 1'b0;
+  longint irq_rise = -1;
+
+  // EGR_FULL set-cycle coverage: EGR_STATUS at r - 2 and r - 1, IRQ_STATUS at r - 1 and r
+  bit full_hit [4];
+  int full_latest = -1;
+  int full_earliest = -1;
+  int full_last = -1;
+  int full_target = -1;
+  int full_misses = 0;
+  int full_covered_at = 0;
+  int full_reps = 0;
+  bit [3:0] full_last_regions = 4'h0;
+  int mix_offset = -1000;
+  int mix_delay = -1;
+  int mix_reps = 0;
+  int mix_coincident = 0;
+  int full_cover_region = -1;
+  bit irq_previous_reset = 1'b0;
+
   // Report an error, and stop after too many
   task automatic fail(input string message);
     error_count++;
@@ -182,6 +232,8 @@ module firebrat_tb;
   // End the run with its verdict
   task automatic finish_run();
     $display("Egress words checked: %0d, ingress words written: %0d", egress_checked, ingress_writes);
+    $display("reg_irq monitor: %0d cycles decided, %0d undecided, %0d in fabric reset windows, %0d mismatches",
+             irq_decided, irq_undecided, irq_blind, irq_mismatches);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -318,6 +370,462 @@ module firebrat_tb;
     end
   end
 
+  // Give the interrupt monitor its reset state
+  task automatic irq_monitor_reset(input longint cycle);
+    enable_old = 6'h0;
+    enable_new = 6'h0;
+    enable_from = cycle;
+    for (int b = 0; b < 6; b++) begin
+      known_from[b] = 64'h7FFF_FFFF_FFFF_FFFF;
+      known_until[b] = -1;
+    end
+    full_declared = 0;
+    exact_cycle = -1;
+  endtask
+
+  initial irq_monitor_reset(0);
+
+  function automatic logic [5:0] enable_at(input longint cycle);
+    return (cycle >= enable_from) ? enable_new : enable_old;
+  endfunction
+
+  function automatic bit known_set(input int b, input longint cycle);
+    if (b == 5 && full_declared != 0 && cycle >= full_declared_from) begin
+      return full_declared == 1;
+    end
+    return cycle >= known_from[b] && cycle <= known_until[b];
+  endfunction
+
+  // Record what a register transfer of the bench tells about IRQ_ENABLE and IRQ_STATUS. A read returns the
+  // value of the cycle before reg_ack, and a write takes effect at the end of that cycle.
+  task automatic note_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                               input logic [31:0] value, input longint ack);
+    if (write && address == ADDR_IRQ_ENABLE) begin
+      enable_old = enable_at(ack - 1);
+      enable_new = data[5:0];
+      enable_from = ack;
+    end
+    if (write && address == ADDR_IRQ_STATUS) begin
+      for (int b = 0; b < 6; b++) begin
+        if (data[b] && known_until[b] > ack - 1) begin
+          known_until[b] = ack - 1;
+        end
+      end
+    end
+    if (!write && address == ADDR_IRQ_STATUS && !$isunknown(value[5:0])) begin
+      exact_cycle = ack - 1;
+      exact_status = value[5:0];
+      for (int b = 0; b < 6; b++) begin
+        if (value[b] && !(ack - 1 >= known_from[b] && ack - 1 <= known_until[b])) begin
+          known_from[b] = ack - 1;
+          known_until[b] = 64'h7FFF_FFFF_FFFF_FFFF;
+        end
+      end
+    end
+  endtask
+
+  // Compare reg_irq with what the bench knows in every clk_fab cycle. reg_irq comes from a flop, so the value
+  // of cycle k - 1 is judged from the enable and status of cycle k - 2, which every transfer has recorded by
+  // the edge that ends cycle k - 1.
+  logic irq_history [256];
+
+  always @(posedge clk_fab) begin
+    longint cycle;
+    longint state;
+    logic [5:0] enable;
+    bit decided;
+    bit any_set;
+    logic expected;
+    cycle = longint'(fab_cycles);
+    irq_history[cycle % 256] = reg_irq;
+    if (irq_armed && irq_rise < 0 && reg_irq === 1'b1) begin
+      irq_rise = cycle;
+    end
+
+    // Start a blind window at the first low edge of rst_fab_n, after which everything is at its reset value
+    if (rst_fab_n !== 1'b1 && irq_previous_reset) begin
+      blind_until = cycle + FAB_RESET_BLIND;
+      irq_monitor_reset(cycle);
+    end
+    irq_previous_reset = rst_fab_n === 1'b1;
+
+    if (checks_on && cycle >= 2) begin
+      state = cycle - 2;
+      if (cycle - 1 <= blind_until) begin
+        irq_blind++;
+      end else begin
+        enable = enable_at(state);
+        decided = 1'b1;
+        any_set = 1'b0;
+        for (int b = 0; b < 6; b++) begin
+          if (enable[b] && known_set(b, state)) begin
+            any_set = 1'b1;
+          end
+        end
+        if (state == exact_cycle) begin
+          expected = (exact_status & enable) != 6'h0;
+        end else if (enable == 6'h0) begin
+          expected = 1'b0;
+        end else if (any_set) begin
+          expected = 1'b1;
+        end else if (enable == 6'h20 && full_declared == 2 && state >= full_declared_from) begin
+          expected = 1'b0;
+        end else begin
+          decided = 1'b0;
+        end
+        if (!decided) begin
+          irq_undecided++;
+        end else begin
+          irq_decided++;
+          if (irq_previous !== expected) begin
+            irq_mismatches++;
+            fail($sformatf("reg_irq is %b in clk_fab cycle %0d, expected %b from IRQ_ENABLE 0x%02x and the status known in cycle %0d",
+                           irq_previous, cycle - 1, expected, enable, state));
+          end
+        end
+      end
+    end
+    irq_previous = reg_irq;
+  end
+
+  // Wait for an ingress mark at a rising edge, and give that edge's cycle
+  task automatic wait_mark_edge(input int unsigned mark, output longint mark_cycle);
+    int unsigned waited;
+    waited = 0;
+    @(posedge clk_fab);
+    while (ingress_mark < mark && waited < 100000) begin
+      @(posedge clk_fab);
+      waited++;
+    end
+    if (ingress_mark < mark) begin
+      fail($sformatf("EGR_FULL step: ingress mark %0d never reached", mark));
+    end
+    mark_cycle = longint'(fab_cycles);
+  endtask
+
+  // Arm the search for the first cycle with reg_irq high, which must not be high yet
+  task automatic arm_rise(input string what);
+    irq_rise = -1;
+    irq_armed = 1'b1;
+    if (reg_irq !== 1'b0) begin
+      fail($sformatf("EGR_FULL step: reg_irq is %b before %s", reg_irq, what));
+    end
+  endtask
+
+  task automatic wait_rise(input longint limit_cycle);
+    while (irq_rise < 0 && longint'(fab_cycles) < limit_cycle) @(posedge clk_fab);
+    irq_armed = 1'b0;
+  endtask
+
+  // Read one register back to back while the fourth egress region goes to the fabric, with IRQ_ENABLE bit 5
+  // alone set. With r the first cycle with reg_irq high, c = r - 2: EGR_STATUS reads acked up to r - 2 must
+  // read less than 0xF and from r - 1 on 0xF, IRQ_STATUS reads acked up to r - 1 must read EGR_FULL clear
+  // and from r on set. The train is aimed from the last repetition at the ack that is still missing.
+  task automatic full_train(input command_t command);
+    longint mark_cycle;
+    longint start_edge;
+    longint target_ack;
+    longint r;
+    longint acks [$];
+    logic [31:0] values [$];
+    logic [31:0] value;
+    logic [11:0] address;
+    bit error;
+    bit egress;
+    int target;
+    int offset;
+    int predicted;
+    string text;
+
+    wait_mark_edge(command.a, mark_cycle);
+    // Aim at the first ack still missing, or at each register in turn once all are hit
+    target = -1;
+    for (int t = 3; t >= 0; t--) begin
+      if (!full_hit[t]) begin
+        target = t;
+      end
+    end
+    if (target < 0) begin
+      target = (full_reps % 2 == 0) ? 0 : 2;
+    end
+    egress = target < 2;
+    address = egress ? ADDR_EGR_STATUS : ADDR_IRQ_STATUS;
+
+    // Predict r from the rises seen so far, since the phase of the two clocks moves it by a cycle. While both
+    // acks of a pair are missing, aim at the earlier one with the latest rise and at the later one with the
+    // earliest, so that a miss lands on the other ack of the pair. For the last ack of a pair, take the last
+    // rise, and the other extreme after each miss. Acks are four cycles apart.
+    full_misses = (target == full_target) ? full_misses + 1 : 0;
+    full_target = target;
+    if (!full_hit[target ^ 1]) begin
+      predicted = (target == 0 || target == 2) ? full_latest : full_earliest;
+    end else if (full_misses % 2 == 0) begin
+      predicted = full_last;
+    end else begin
+      predicted = (full_last == full_latest) ? full_earliest : full_latest;
+    end
+    start_edge = mark_cycle + 1;
+    if (full_reps > 0) begin
+      target_ack = mark_cycle + predicted + ((target == 0) ? -2 : (target == 3) ? 0 : -1);
+      while ((((target_ack - start_edge - 2) % 4) + 4) % 4 != 0) begin
+        start_edge++;
+      end
+    end
+    while (longint'(fab_cycles) < start_edge - 1) @(posedge clk_fab);
+    arm_rise("the fourth region is handed over");
+
+    // Read until a few acks after the rise
+    forever begin
+      register_transfer(1'b0, address, 32'h0, value, error);
+      if (error) begin
+        fail($sformatf("EGR_FULL step: read of 0x%03x answered reg_err", address));
+      end
+      acks.push_back(last_ack_cycle);
+      values.push_back(value);
+      if (irq_rise >= 0 && last_ack_cycle >= irq_rise + 4 * FULL_READS_AFTER) begin
+        break;
+      end
+      if (last_ack_cycle > mark_cycle + FULL_TRAIN_LIMIT) begin
+        break;
+      end
+    end
+    irq_armed = 1'b0;
+    if (irq_rise < 0) begin
+      fail($sformatf("EGR_FULL step: reg_irq never rose within %0d cycles of the last ingress word, with IRQ_ENABLE bit 5 set",
+                     FULL_TRAIN_LIMIT));
+      return;
+    end
+    r = irq_rise;
+
+    // Judge every read against r
+    text = "";
+    foreach (acks[i]) begin
+      offset = int'(acks[i] - r);
+      if (offset >= -8) begin
+        text = $sformatf("%s %0d", text, offset);
+      end
+      if (egress) begin
+        if (acks[i] <= r - 2 && value_is_full(values[i])) begin
+          fail($sformatf("EGR_FULL set late: EGR_STATUS reads 0x%0x with reg_ack in cycle r%0d, r being the first cycle with reg_irq high",
+                         values[i], offset));
+        end else if (acks[i] >= r - 1 && !value_is_full(values[i])) begin
+          fail($sformatf("EGR_FULL set early or reg_irq late: EGR_STATUS reads 0x%0x with reg_ack in cycle r%0d, expected 0xF",
+                         values[i], offset));
+        end
+        if (acks[i] <= r - 2 && $countones(values[i][3:0]) == 3) begin
+          full_last_regions = ~values[i][3:0];
+        end
+        if (offset == -2) full_hit[0] = 1'b1;
+        if (offset == -1) full_hit[1] = 1'b1;
+      end else begin
+        if (acks[i] <= r - 1 && values[i][5] !== 1'b0) begin
+          fail($sformatf("EGR_FULL set early or reg_irq late: IRQ_STATUS reads 0x%02x with reg_ack in cycle r%0d, expected bit 5 clear",
+                         values[i], offset));
+        end else if (acks[i] >= r && values[i][5] !== 1'b1) begin
+          fail($sformatf("EGR_FULL set late: IRQ_STATUS reads 0x%02x with reg_ack in cycle r+%0d, expected bit 5 set",
+                         values[i], offset));
+        end
+        if (offset == -1) full_hit[2] = 1'b1;
+        if (offset == 0) full_hit[3] = 1'b1;
+      end
+    end
+
+    // Bit 5 stays set from c + 1 = r - 1 while the regions stay full
+    if (!(r - 1 >= known_from[5] && r - 1 <= known_until[5])) begin
+      known_from[5] = r - 1;
+      known_until[5] = 64'h7FFF_FFFF_FFFF_FFFF;
+    end
+    if (full_reps == 0 && full_latest < 0) begin
+      full_latest = int'(r - mark_cycle);
+      full_earliest = int'(r - mark_cycle);
+    end
+    if (int'(r - mark_cycle) > full_latest) begin
+      full_latest = int'(r - mark_cycle);
+    end
+    if (int'(r - mark_cycle) < full_earliest) begin
+      full_earliest = int'(r - mark_cycle);
+    end
+    full_last = int'(r - mark_cycle);
+    full_reps++;
+    if (full_covered_at == 0 && full_hit[0] && full_hit[1] && full_hit[2] && full_hit[3]) begin
+      full_covered_at = full_reps;
+    end
+    $display("EGR_FULL set, repetition %0d: reg_irq rose %0d cycles after the last ingress word, %0d reads of %s, those near r acked at r plus%s",
+             full_reps, r - mark_cycle, acks.size(), egress ? "EGR_STATUS" : "IRQ_STATUS", text);
+  endtask
+
+  function automatic bit value_is_full(input logic [31:0] value);
+    return value[3:0] === 4'hF;
+  endfunction
+
+  // Demand that every critical ack was hit and that the fourth region was seen. flags[1] asks for a fourth
+  // region other than the last group's.
+  task automatic full_cover(input command_t command);
+    string names [4];
+    int region;
+    names[0] = "EGR_STATUS at r - 2";
+    names[1] = "EGR_STATUS at r - 1";
+    names[2] = "IRQ_STATUS at r - 1";
+    names[3] = "IRQ_STATUS at r";
+    for (int t = 0; t < 4; t++) begin
+      if (!full_hit[t]) begin
+        fail($sformatf("EGR_FULL set cycle unchecked: no read of %s in %0d repetitions", names[t], full_reps));
+      end
+    end
+    region = -1;
+    for (int b = 0; b < 4; b++) begin
+      if (full_last_regions == 4'(1 << b)) begin
+        region = b;
+      end
+    end
+    if (region < 0) begin
+      fail("EGR_FULL set cycle: the region handed over last was never seen");
+    end else if (command.flags[1] && region == full_cover_region) begin
+      fail($sformatf("EGR_FULL set cycle: region %0d was last again, where another order was wanted", region));
+    end
+    $display("EGR_FULL set cycle: %0d repetitions, reads hit r - 2 %b, r - 1 %b (EGR_STATUS), r - 1 %b, r %b (IRQ_STATUS), all four by repetition %0d, region %0d handed over last",
+             full_reps, full_hit[0], full_hit[1], full_hit[2], full_hit[3], full_covered_at, region);
+    for (int t = 0; t < 4; t++) begin
+      full_hit[t] = 1'b0;
+    end
+    full_reps = 0;
+    full_covered_at = 0;
+    full_last_regions = 4'h0;
+    full_cover_region = region;
+  endtask
+
+  // Write a register and check reg_irq in the ack cycle W (old value) and in the next cycles (new value)
+  task automatic irq_watch(input command_t command);
+    logic [31:0] value;
+    bit error;
+    longint ack;
+    register_transfer(1'b1, command.a[11:0], command.b, value, error);
+    ack = last_ack_cycle;
+    if (error) begin
+      fail($sformatf("EGR_FULL step: write of 0x%02x to 0x%03x answered reg_err", command.b, command.a[11:0]));
+    end
+    repeat (command.c[15:0] + 1) @(posedge clk_fab);
+    for (longint k = ack; k <= ack + command.c[15:0]; k++) begin
+      if (irq_history[k % 256] !== ((k == ack) ? command.flags[0] : command.flags[1])) begin
+        fail($sformatf("reg_irq is %b in cycle W+%0d after the write of 0x%02x to 0x%03x with reg_ack in cycle W, expected %b",
+                       irq_history[k % 256], k - ack, command.b, command.a[11:0],
+                       (k == ack) ? command.flags[0] : command.flags[1]));
+        break;
+      end
+    end
+  endtask
+
+  // Check reg_irq in each of the next cycles
+  task automatic irq_steady(input command_t command);
+    for (int k = 0; k < command.b; k++) begin
+      @(posedge clk_fab);
+      if (reg_irq !== command.flags[0]) begin
+        fail($sformatf("reg_irq is %b in cycle %0d of %0d, expected %b throughout", reg_irq, k, command.b,
+                       command.flags[0]));
+        break;
+      end
+    end
+  endtask
+
+  // Read a register and judge each bit under the mask on its own
+  task automatic irq_bits(input command_t command);
+    logic [31:0] value;
+    bit error;
+    string names [6];
+    names[0] = "DROP";
+    names[1] = "ING_HALF0";
+    names[2] = "ING_HALF1";
+    names[3] = "EGR_BLOCK";
+    names[4] = "EGR_ABORT";
+    names[5] = "EGR_FULL";
+    register_read(command.a[11:0], 1'b0, value, error);
+    if (error) begin
+      fail($sformatf("EGR_FULL step: read of 0x%03x answered reg_err", command.a[11:0]));
+      return;
+    end
+    for (int b = 0; b < 32; b++) begin
+      if (command.c[b] && value[b] !== command.b[b]) begin
+        fail($sformatf("EGR_FULL step: bit %0d%s of 0x%03x reads %b, expected %b", b,
+                       (b < 6) ? {" ", names[b]} : "", command.a[11:0], value[b], command.b[b]));
+      end
+    end
+  endtask
+
+  // Bring the fourth region to the fabric with one dropped ingress write aimed at the cycle in which EGR_FULL
+  // sets, then measure the delay from a dropped write to DROP with reg_irq on DROP alone. a is the mark after
+  // the frame's last word and b the word, in the frame's second half, that the dropped writes use.
+  task automatic mix_train(input command_t command);
+    longint mark_cycle;
+    longint aim_edge;
+    longint write_edge;
+    longint r;
+    longint probe_edge;
+    logic [31:0] value;
+    bit error;
+    command_t drop;
+    int delay;
+
+    drop = '0;
+    drop.op = OP_ING_WORD;
+    drop.flags = 8'h1;
+    drop.a = command.b[15:0];
+    drop.c = 64'hD0D0_0000_0000_0000 | command.b;
+
+    wait_mark_edge(command.a, mark_cycle);
+    arm_rise("the fourth region is handed over");
+
+    // A write queued at edge e is on the port at edge e + 1
+    aim_edge = -1;
+    write_edge = -1;
+    if (mix_offset > -1000 && mix_delay >= 0) begin
+      aim_edge = mark_cycle + mix_offset - 1 - mix_delay - 1;
+      if (aim_edge > mark_cycle) begin
+        while (longint'(fab_cycles) < aim_edge) @(posedge clk_fab);
+        ingress_queue.push_back(128'(drop));
+        write_edge = longint'(fab_cycles) + 1;
+      end
+    end
+    wait_rise(mark_cycle + FULL_TRAIN_LIMIT);
+    if (irq_rise < 0) begin
+      fail("EGR_FULL mix: reg_irq never rose with IRQ_ENABLE bit 5 set");
+      return;
+    end
+    r = irq_rise;
+    if (int'(r - mark_cycle) > mix_offset) begin
+      mix_offset = int'(r - mark_cycle);
+    end
+
+    // Clear DROP, enable it alone and time one more dropped write
+    register_write(ADDR_IRQ_STATUS, 32'h1, 1'b0);
+    register_write(ADDR_IRQ_ENABLE, 32'h1, 1'b0);
+    repeat (3) @(posedge clk_fab);
+    arm_rise("the dropped write that measures DROP's delay");
+    probe_edge = longint'(fab_cycles);
+    ingress_queue.push_back(128'(drop));
+    wait_rise(probe_edge + 40);
+    if (irq_rise < 0) begin
+      fail("EGR_FULL mix: reg_irq never rose for a dropped write with IRQ_ENABLE bit 0 alone");
+      return;
+    end
+    delay = int'(irq_rise - 1 - (probe_edge + 1));
+    if (mix_delay >= 0 && delay != mix_delay) begin
+      fail($sformatf("EGR_FULL mix: DROP sets %0d cycles after its write, %0d before", delay, mix_delay));
+    end
+    mix_delay = delay;
+    mix_reps++;
+    if (write_edge < 0) begin
+      $display("EGR_FULL mix, repetition %0d: EGR_FULL set in cycle %0d, DROP sets %0d cycles after a dropped write, no write aimed yet",
+               mix_reps, r - 1, delay);
+    end else begin
+      if (write_edge + delay == r - 1) begin
+        mix_coincident++;
+      end
+      $display("EGR_FULL mix, repetition %0d: EGR_FULL set in cycle %0d, DROP set in cycle %0d (write %0d + %0d)%s",
+               mix_reps, r - 1, write_edge + delay, write_edge, delay,
+               (write_edge + delay == r - 1) ? ", the same cycle" : "");
+    end
+  endtask
+
   // Run one register transfer, shared by every process
   task automatic register_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output bit error);
@@ -347,6 +855,10 @@ module firebrat_tb;
     end else begin
       read_data = reg_rdata;
       error = reg_err;
+      last_ack_cycle = longint'(fab_cycles);
+      if (!error) begin
+        note_transfer(write, address, data, read_data, last_ack_cycle);
+      end
     end
 
     // Start or end the pause count at the reg_ack of a CTRL write
@@ -1048,7 +1560,7 @@ module firebrat_tb;
       $display("BENCH FAIL (no test)");
       $finish;
     end
-    file_name = {"tests/cases/", test_name, "/commands.hex"};
+    file_name = {"build/eco/src/tests/cases/", test_name, "/commands.hex"};
     for (int i = 0; i < COMMAND_DEPTH; i++) begin
       commands[i] = '0;
     end
@@ -1252,6 +1764,38 @@ module firebrat_tb;
             fail($sformatf("reg_irq is %b, expected %b", reg_irq, command.flags[0]));
           end
         end
+        OP_FULL_TRAIN: begin
+          full_train(command);
+        end
+        OP_FULL_COVER: begin
+          full_cover(command);
+        end
+        OP_IRQ_WATCH: begin
+          irq_watch(command);
+        end
+        OP_IRQ_STEADY: begin
+          irq_steady(command);
+        end
+        OP_IRQ_BITS: begin
+          irq_bits(command);
+        end
+        OP_FULL_KNOWN: begin
+          @(posedge clk_fab);
+          full_declared = command.flags;
+          full_declared_from = longint'(fab_cycles);
+        end
+        OP_MIX_TRAIN: begin
+          mix_train(command);
+        end
+        OP_MIX_COVER: begin
+          if (mix_coincident == 0) begin
+            fail($sformatf("EGR_FULL mix: DROP never set in the cycle in which EGR_FULL set, in %0d repetitions", mix_reps));
+          end
+          $display("EGR_FULL mix: DROP and EGR_FULL set in the same cycle in %0d of %0d repetitions", mix_coincident,
+                   mix_reps);
+          mix_reps = 0;
+          mix_coincident = 0;
+        end
         OP_END: begin
           while (ingress_queue.size() != 0 || !ingress_idle) @(posedge clk_fab);
           wait_egress_empty(command.b);
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index baecef3..f3adfee 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -63,6 +63,14 @@ OP_FIG_RATE = 0x70
 OP_FIG_HOP = 0x71
 OP_FIG_TIME = 0x72
 OP_CHECK_IRQ = 0x80
+OP_FULL_TRAIN = 0x81
+OP_IRQ_WATCH = 0x82
+OP_IRQ_BITS = 0x83
+OP_FULL_COVER = 0x84
+OP_FULL_KNOWN = 0x85
+OP_IRQ_STEADY = 0x86
+OP_MIX_TRAIN = 0x87
+OP_MIX_COVER = 0x88
 
 # Figure codes
 FIG_RING_RATE = 0
@@ -404,6 +412,44 @@ class Case:
         self.poll(EGR_STATUS, 0xF, tries=300)
         self.poll(TILE_BUSY, 0xFF, tries=300)
 
+    # Egress-full interrupt
+
+    def irq_write(self, address, value):
+        """Write IRQ_STATUS or IRQ_ENABLE on the bench and in the model."""
+        self.command(OP_WRITE, a=address, b=value)
+        self.array.write_register(address, value)
+
+    def irq_bits(self, address, value, mask=0x20):
+        """Read a register and judge each bit under `mask` on its own. Bit 5 of IRQ_STATUS must match the model."""
+        if address == IRQ_STATUS and mask & 0x20:
+            assert value & 0x20 == self.array.read_register(IRQ_STATUS) & 0x20, "EGR_FULL differs from the model"
+        if address == IRQ_ENABLE:
+            assert value & mask == self.array.read_register(IRQ_ENABLE) & mask, "IRQ_ENABLE differs from the model"
+        self.command(OP_IRQ_BITS, a=address, b=value, c=mask)
+
+    def irq_watch(self, address, value, other=False, after_other=None, cycles=12):
+        """Write IRQ_STATUS or IRQ_ENABLE and check reg_irq in the ack cycle and the `cycles` after it.
+
+        The model gives reg_irq from bit 5; `other` and `after_other` add an enabled bit 0 to 4 that is set
+        before and after the write."""
+        self.array.write_register(address, value)
+        before = self.array.irq_line or other
+        self.array.fabric_cycles()
+        after = self.array.irq_line or (other if after_other is None else after_other)
+        self.command(OP_IRQ_WATCH, flags=int(before) | int(after) << 1, a=address, b=value, c=cycles)
+
+    def irq_steady(self, level, cycles):
+        """Check reg_irq at `level` in each of the next cycles."""
+        self.command(OP_IRQ_STEADY, flags=int(level), b=cycles)
+
+    def full_known(self, state):
+        """Tell the bench's reg_irq monitor what the model knows of EGR_FULL: 0 nothing, 1 set, 2 clear."""
+        if state == 1:
+            assert self.array.egress_full
+        if state == 2:
+            assert not self.array.egress_full and self.array.egress_owned != 0xF
+        self.command(OP_FULL_KNOWN, flags=state)
+
     def model_reset_core(self):
         self.array.reset_core()
         self.expected_count = len(self.array.egress_words())
@@ -873,6 +919,7 @@ def reset_core_case():
             case.tile_write(0, T_KERNEL0, 0x1234)
             case.command(OP_RESET_CORE, flags=4 | edge_flag, a=tile_address(0, T_KERNEL0), b=pulse, c=0)
             case.model_reset_core()
+    egress_full_core_reset_step(case)
     case.finish()
 
 
@@ -949,6 +996,7 @@ def reset_fab_case():
     case.frame_registers(frame_len=512, block_len=128)
     case.frame(case.random_samples(512))
     case.egress_status(0)
+    egress_full_fabric_reset_step(case)
     case.finish()
 
 
@@ -1233,7 +1281,9 @@ def ownership_case():
     case.write(IRQ_STATUS, 0xF)
     case.wait_fab(3)
     case.command(OP_CHECK_IRQ, flags=0)
-    case.read(IRQ_STATUS, 0)
+
+    # EGR_FULL stays set from the four full regions above, since bits 3 to 0 alone were cleared
+    case.read(IRQ_STATUS, 0x20)
 
     # Let half 1 return and write into it at once
     case.note("first write after the return")
@@ -1245,6 +1295,12 @@ def ownership_case():
     case.egress_wait()
     case.read(DROPS, 4)
     case.read(IRQ_STATUS, 0x6, 0x7)
+
+    # Egress-full interrupt
+    egress_full_set_step(case)
+    egress_full_clear_step(case)
+    egress_full_enable_step(case)
+    egress_full_mix_step(case)
     case.finish()
 
 
@@ -1394,6 +1450,274 @@ def commit_case():
     case.finish()
 
 
+# Egress-full interrupt, IRQ_STATUS and IRQ_ENABLE bit 5
+
+FULL_REPETITIONS = 16
+MIX_REPETITIONS = 8
+
+
+def full_fill(case, frame_len=512):
+    """Fill the four egress regions behind a paused reader with blocks of 128 samples, one per region."""
+    case.write(CTRL, 1)
+    mark = case.frame(case.random_samples(frame_len))
+    return mark
+
+
+def full_held(case):
+    """Tell the model that the fabric holds all four regions."""
+    case.array.set_egress_owned(0xF)
+    case.array.fabric_cycles(2)
+
+
+def full_drain(case):
+    """Resume the reader and wait until every region is back with the packer."""
+    case.write(CTRL, 0)
+    case.egress_status(0)
+    case.array.set_egress_owned(0)
+    case.array.fabric_cycles(2)
+
+
+def egress_full_set_step(case, repetitions=FULL_REPETITIONS):
+    """The set cycle against the table of when EGR_FULL is first seen, for two regions handed over last."""
+    case.note("EGR_FULL set cycle")
+    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
+    case.irq_write(IRQ_ENABLE, 0x20)
+    case.irq_write(IRQ_STATUS, 0x3F)
+    case.irq_bits(IRQ_STATUS, 0)
+    for order in range(2):
+        if order:
+            # Move the ring on by one region with a lone short block
+            case.note("EGR_FULL set cycle, ring moved on by one region")
+            case.frame_registers(frame_len=4, block_len=4)
+            case.frame(case.random_samples(4))
+            case.egress_status(0)
+            case.frame_registers(frame_len=512, block_len=128)
+        for _ in range(repetitions):
+            mark = full_fill(case)
+            case.command(OP_FULL_TRAIN, a=mark)
+            full_held(case)
+            case.irq_bits(IRQ_STATUS, 0x20)
+            full_drain(case)
+            case.irq_watch(IRQ_STATUS, 0x20)
+            case.irq_bits(IRQ_STATUS, 0)
+        case.command(OP_FULL_COVER, flags=2 if order else 0)
+    case.irq_write(IRQ_ENABLE, 0)
+
+
+def egress_full_clear_step(case):
+    """Clearing writes while the four regions stay owned and after one has returned."""
+    case.note("EGR_FULL clear while the regions stay full")
+    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
+    for enable, other in ((0x20, False), (0x28, True)):
+        case.irq_write(IRQ_STATUS, 0x3F)
+        case.irq_write(IRQ_ENABLE, enable)
+        full_fill(case)
+        case.poll(EGR_STATUS, 0xF, tries=300)
+        full_held(case)
+        case.full_known(1)
+        case.irq_bits(IRQ_STATUS, 0x20)
+        for value in (0x20, 0x3F, 0x20):
+            case.irq_watch(IRQ_STATUS, value)
+            case.irq_bits(IRQ_STATUS, 0x20)
+        case.full_known(0)
+
+        # Let region by region go until the first is back, then pause with the second in flight
+        case.note("EGR_FULL clear after a region returned, IRQ_ENABLE 0x%02x" % enable)
+        case.write(CTRL, 0)
+        case.command(OP_EGR_COUNT, b=REGION_WORDS)
+        case.write(CTRL, 1)
+        case.wait_fab(20)
+        case.array.set_egress_owned(0xE)
+        case.array.fabric_cycles(2)
+        case.irq_bits(IRQ_STATUS, 0x28, mask=0x28)
+        case.irq_watch(IRQ_STATUS, 0x20, other=other)
+        case.irq_bits(IRQ_STATUS, 0x08, mask=0x28)
+        if other:
+            case.irq_watch(IRQ_STATUS, 0x08, other=True, after_other=False)
+            case.irq_bits(IRQ_STATUS, 0, mask=0x28)
+        full_drain(case)
+        case.irq_write(IRQ_STATUS, 0x3F)
+    case.irq_write(IRQ_ENABLE, 0)
+
+
+def egress_full_enable_step(case):
+    """IRQ_ENABLE bit 5 read-back, and its gating of reg_irq both ways with the flag set."""
+    case.note("IRQ_ENABLE bit 5")
+    for value in (0x20, 0x00, 0x3F, 0x1F, 0x00):
+        case.irq_write(IRQ_ENABLE, value)
+        case.irq_bits(IRQ_ENABLE, value, mask=0x3F)
+    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
+    case.irq_write(IRQ_STATUS, 0x3F)
+    full_fill(case)
+    case.poll(EGR_STATUS, 0xF, tries=300)
+    full_held(case)
+    case.irq_write(IRQ_STATUS, 0x1F)
+    case.irq_bits(IRQ_STATUS, 0x20, mask=0x3F)
+    case.full_known(1)
+    case.irq_steady(False, 30)
+    for value in (0x1F, 0x3F, 0x20, 0x00, 0x20):
+        case.irq_watch(IRQ_ENABLE, value)
+        case.irq_bits(IRQ_ENABLE, value, mask=0x3F)
+    case.irq_bits(IRQ_STATUS, 0x20, mask=0x3F)
+    case.irq_steady(True, 30)
+    case.full_known(0)
+    full_drain(case)
+    case.irq_watch(IRQ_STATUS, 0x20)
+    case.irq_write(IRQ_ENABLE, 0)
+
+
+def core_reset_quiet(case, pulse):
+    """Pulse rst_core_n, wait until the tiles answer again and program them for forwarding."""
+    case.command(OP_RESET_CORE, flags=1, a=tile_address(0, T_KERNEL0), b=pulse, c=0)
+    case.model_reset_core()
+    case.wait_fab(20)
+
+
+def egress_full_core_reset_step(case):
+    """A core reset keeps EGR_FULL as it stands and never sets it, and a clear after it takes effect."""
+    case.note("EGR_FULL over core resets with the flag clear")
+    case.configure(FORWARD)
+    case.frame_registers(frame_len=512, block_len=128, fill_len=0)
+    case.irq_write(IRQ_ENABLE, 0x20)
+    case.irq_write(IRQ_STATUS, 0x3F)
+    case.irq_bits(IRQ_STATUS, 0, mask=0x20)
+
+    # Idle with every region back after one full round, then after the ring has moved on by one region
+    for stage in ("full round", "one more region"):
+        if stage == "full round":
+            full_fill(case)
+            case.poll(EGR_STATUS, 0xF, tries=300)
+            full_held(case)
+            full_drain(case)
+            case.irq_write(IRQ_STATUS, 0x20)
+        else:
+            case.frame_registers(frame_len=4, block_len=4)
+            case.frame(case.random_samples(4))
+            case.egress_status(0)
+        case.irq_bits(IRQ_STATUS, 0, mask=0x20)
+        for pulse in (20, 3):
+            case.note("core reset of %d cycles, regions idle after %s" % (pulse, stage))
+            case.full_known(2)
+            core_reset_quiet(case, pulse)
+            case.irq_bits(IRQ_STATUS, 0, mask=0x20)
+            case.irq_bits(EGR_STATUS, 0, mask=0xF)
+            case.full_known(0)
+            case.configure(FORWARD)
+        case.frame_registers(frame_len=512, block_len=128)
+
+    # Three regions held by the fabric
+    case.note("core reset with three regions held")
+    case.frame_registers(frame_len=384, block_len=128)
+    case.write(CTRL, 1)
+    case.loose(True)
+    mark = case.write_frame_words(case.random_samples(384))
+    case.wait_mark(mark)
+    case.wait_fab(300)
+    case.irq_bits(IRQ_STATUS, 0, mask=0x20)
+    case.full_known(2)
+    core_reset_quiet(case, 30)
+    case.loose(False)
+    case.irq_bits(IRQ_STATUS, 0, mask=0x20)
+    case.irq_bits(EGR_STATUS, 0, mask=0xF)
+    case.full_known(0)
+    case.write(CTRL, 0)
+    case.configure(FORWARD)
+
+    # Flag set with all four regions held: kept over the reset, then cleared
+    case.note("core reset with four regions held and EGR_FULL set")
+    case.frame_registers(frame_len=512, block_len=128)
+    case.write(CTRL, 1)
+    case.loose(True)
+    mark = case.write_frame_words(case.random_samples(512))
+    case.wait_mark(mark)
+    case.poll(EGR_STATUS, 0xF, tries=300)
+    full_held(case)
+    case.irq_bits(IRQ_STATUS, 0x20, mask=0x20)
+    case.full_known(1)
+    core_reset_quiet(case, 30)
+    case.loose(False)
+    case.irq_bits(EGR_STATUS, 0, mask=0xF)
+    case.irq_bits(IRQ_STATUS, 0x20, mask=0x20)
+    case.irq_steady(True, 20)
+    case.full_known(0)
+    case.irq_watch(IRQ_STATUS, 0x20)
+    case.irq_bits(IRQ_STATUS, 0, mask=0x20)
+    case.write(CTRL, 0)
+    case.configure(FORWARD)
+    case.frame_registers(frame_len=512, block_len=128)
+    case.frame(case.random_samples(512))
+    case.egress_status(0)
+    case.irq_write(IRQ_STATUS, 0x3F)
+    case.irq_write(IRQ_ENABLE, 0)
+
+
+def egress_full_fabric_reset_step(case):
+    """A fabric reset clears EGR_FULL and its enable, long and short."""
+    for pulse in (40, 3):
+        case.note("fabric reset of %d cycles with EGR_FULL set and enabled" % pulse)
+        case.configure(FORWARD)
+        case.frame_registers(frame_len=512, block_len=128, fill_len=0)
+        case.irq_write(IRQ_ENABLE, 0x3F)
+        case.write(CTRL, 1)
+        case.loose(True)
+        mark = case.write_frame_words(case.random_samples(512))
+        case.wait_mark(mark)
+        case.poll(EGR_STATUS, 0xF, tries=300)
+        full_held(case)
+        case.irq_bits(IRQ_STATUS, 0x20, mask=0x20)
+        case.command(OP_CHECK_IRQ, flags=1)
+        case.command(OP_RESET_FAB, flags=1, a=FRAME_LEN, b=pulse, c=1024)
+        case.loose(False)
+        case.model_reset_fab()
+        case.irq_bits(IRQ_STATUS, case.array.read_register(IRQ_STATUS), mask=0x3F)
+        case.irq_bits(IRQ_ENABLE, case.array.read_register(IRQ_ENABLE), mask=0x3F)
+        case.irq_bits(EGR_STATUS, 0, mask=0xF)
+        case.irq_steady(False, 20)
+    case.configure(FORWARD)
+
+
+def egress_full_mix_step(case, repetitions=MIX_REPETITIONS):
+    """EGR_FULL and DROP set in the same cycle, and writes that clear a mix of bits."""
+    case.note("EGR_FULL and DROP in one cycle")
+    case.frame_registers(frame_len=1024, block_len=128, fill_len=0)
+    for _ in range(repetitions):
+        case.irq_write(IRQ_STATUS, 0x3F)
+        case.irq_write(IRQ_ENABLE, 0x20)
+        mark = full_fill(case, 1024)
+        case.command(OP_MIX_TRAIN, a=mark, b=0x100 | 200)
+        full_held(case)
+        case.array.write_register(IRQ_STATUS, 0x1)
+        case.array.write_register(IRQ_ENABLE, 0x1)
+
+        # Clear DROP, EGR_BLOCK, EGR_ABORT and EGR_FULL at once with the regions full
+        case.irq_bits(IRQ_STATUS, 0x21, mask=0x39)
+        case.irq_watch(IRQ_STATUS, 0x39, other=True, after_other=False)
+        case.irq_bits(IRQ_STATUS, 0x20, mask=0x39)
+
+        # Drain, then clear EGR_BLOCK and EGR_FULL and leave the two half bits
+        case.write(CTRL, 0)
+        case.egress_wait()
+        case.egress_status(0)
+        case.array.set_egress_owned(0)
+        case.array.fabric_cycles(2)
+        case.irq_write(IRQ_ENABLE, 0x2E)
+        case.irq_bits(IRQ_STATUS, 0x2E, mask=0x3F)
+        case.irq_watch(IRQ_STATUS, 0x28, other=True)
+        case.irq_bits(IRQ_STATUS, 0x06, mask=0x3F)
+        case.irq_watch(IRQ_STATUS, 0x06, other=True, after_other=False)
+        case.irq_bits(IRQ_STATUS, 0x00, mask=0x3F)
+    case.command(OP_MIX_COVER)
+    case.irq_write(IRQ_ENABLE, 0)
+
+
+def egress_full_case(name, seed, steps):
+    case = Case(name, seed=seed, watchdog=80000)
+    case.configure(FORWARD)
+    for step in steps:
+        step(case)
+    case.finish()
+
+
 def package_lanes(path=TILE_PACKAGE):
     """Read TILE_LANES from the tile package, or stop."""
     try:
@@ -1435,6 +1759,11 @@ def main():
     ownership_case()
     commit_case()
     egress_pause_case()
+    egress_full_case("egress_full_set", 1313, [egress_full_set_step])
+    egress_full_case("egress_full_clear", 1414, [egress_full_clear_step])
+    egress_full_case("egress_full_enable", 1515, [egress_full_enable_step])
+    egress_full_case("egress_full_reset", 1616, [egress_full_core_reset_step, egress_full_fabric_reset_step])
+    egress_full_case("egress_full_mix", 1717, [egress_full_mix_step])
 
 
 if __name__ == "__main__":
