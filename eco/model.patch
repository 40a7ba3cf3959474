--- a/model/firebrat_model.py
+++ b/model/firebrat_model.py
@@ -36,11 +36,18 @@
 TOP_BLOCK_LEN = 0x003
 TOP_FILL_LEN = 0x004
 TOP_COMMIT = 0x005
+TOP_IRQ_STATUS = 0x008
+TOP_IRQ_ENABLE = 0x009
 TOP_TILE_BASE = 0x400
 TOP_TILE_STRIDE = 0x80
 TOP_BROADCAST_BASE = 0x800
 FABRIC_STATUS_REGISTERS = range(0x006, 0x00C)
 
+# Interrupt bits
+IRQ_EGR_FULL = 1 << 5
+IRQ_BITS = 0x3F
+ALL_REGIONS = 0xF
+
 # Sizes
 TILES = 8
 BOTH_DELAY = 8
@@ -618,6 +625,18 @@
       egress_words(), egress_halves()
       tile_output(tile), feeder_output()
       reset(), reset_core()
+      set_egress_owned(regions), fabric_cycles(count), irq_line   EGR_FULL
+
+    Only bit 5 (EGR_FULL) of IRQ_STATUS is modelled, and it is modelled cycle
+    by cycle on clk_fab. The caller states in `egress_owned` which egress
+    regions the fabric owns, as EGR_STATUS reads them. A write to IRQ_STATUS
+    or IRQ_ENABLE is accepted in the current cycle and ends it, a read returns
+    the current cycle's value, and fabric_cycles() ends idle cycles. Bits 0 to
+    4 of IRQ_STATUS read 0 here, so compare IRQ_STATUS under IRQ_EGR_FULL.
+
+        array.set_egress_owned(0xF)                        # EGR_STATUS reads 0xF
+        array.fabric_cycles()                              # that cycle ends
+        array.read_register(0x008) & IRQ_EGR_FULL          # 0x20
     """
 
     def __init__(self, lanes=4):
@@ -627,6 +646,10 @@
         self.packer = Packer()
         self.egress_pause = 0
         self.next_ingress_half = 0
+        self.egress_owned = 0
+        self.egress_full = False
+        self.irq_enable = 0
+        self.irq_line = False
 
     # Resets
 
@@ -638,11 +661,38 @@
         """Reset the core domain alone: tiles, feeder state and packer.
 
         Top registers keep their values. Egress halves already handed over stay
-        in egress_words(); the packer's unfinished word and half are lost.
+        in egress_words(); the packer's unfinished word and half are lost. The
+        fabric returns every egress region to the packer, so EGR_FULL is kept
+        but no longer set.
         """
         for tile in self.tiles:
             tile.reset()
         self.packer.reset()
+        self.egress_owned = 0
+
+    # Egress-full interrupt
+
+    def set_egress_owned(self, regions):
+        """State the regions that the fabric owns from the current clk_fab cycle on (bit r, region r)."""
+        if not 0 <= regions <= ALL_REGIONS:
+            raise ValueError("egress regions are bits 3 to 0")
+        self.egress_owned = regions
+
+    def fabric_cycles(self, count=1):
+        """End `count` clk_fab cycles without a write to IRQ_STATUS or IRQ_ENABLE."""
+        for _ in range(count):
+            self._end_fabric_cycle()
+
+    def _end_fabric_cycle(self, clear=0, enable=None):
+        # Update reg_irq from the flag and enable as they stand in the ending cycle
+        status = IRQ_EGR_FULL if self.egress_full else 0
+        self.irq_line = (status & self.irq_enable) != 0
+
+        # Let a set in the cycle of a clearing write win
+        full = self.egress_owned == ALL_REGIONS
+        self.egress_full = (self.egress_full and not (clear & IRQ_EGR_FULL)) or full
+        if enable is not None:
+            self.irq_enable = enable & IRQ_BITS
 
     # Configuration
 
@@ -688,6 +738,10 @@
             self.broadcast_register(address - TOP_BROADCAST_BASE, value)
         elif address == TOP_ID:
             pass
+        elif address == TOP_IRQ_STATUS:
+            self._end_fabric_cycle(clear=value)
+        elif address == TOP_IRQ_ENABLE:
+            self._end_fabric_cycle(enable=value)
         elif address in FABRIC_STATUS_REGISTERS:
             raise NotImplementedError("fabric status registers are not modelled")
         else:
@@ -710,6 +764,10 @@
         if TOP_TILE_BASE <= address < TOP_BROADCAST_BASE:
             offset = address - TOP_TILE_BASE
             return self.read_tile_register(offset // TOP_TILE_STRIDE, offset % TOP_TILE_STRIDE)
+        if address == TOP_IRQ_STATUS:
+            return IRQ_EGR_FULL if self.egress_full else 0
+        if address == TOP_IRQ_ENABLE:
+            return self.irq_enable
         if address in FABRIC_STATUS_REGISTERS:
             raise NotImplementedError("fabric status registers are not modelled")
         raise RegisterError("no readable register at 0x%03x" % address)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -465,3 +465,135 @@
     assert [last for _, last in halves[1][1]] == [False] * 21 + [True]
     assert halves[0][1][127][0] == word(x[254], x[255])
     assert halves[1][1][21][0] == word(x[298], x[299])
+
+
+# Egress-full interrupt, IRQ_STATUS and IRQ_ENABLE bit 5
+
+IRQ_STATUS, IRQ_ENABLE = 0x008, 0x009
+EGR_FULL = 1 << 5
+
+
+def full_now(array):
+    return array.read_register(IRQ_STATUS) & EGR_FULL
+
+
+def test_egress_full_sets_in_the_cycle_after_all_four_regions():
+    print("EGR_FULL: read one clk_fab cycle after EGR_STATUS first reads 0xF, not for three regions")
+    array = Array()
+    assert full_now(array) == 0
+    for regions in (0x7, 0xB, 0xD, 0xE):
+        array.set_egress_owned(regions)
+        array.fabric_cycles(5)
+        assert full_now(array) == 0
+    array.set_egress_owned(0xF)
+    assert full_now(array) == 0
+    array.fabric_cycles()
+    assert full_now(array) == EGR_FULL
+
+
+def test_egress_full_stays_until_cleared_and_clears_once_a_region_returns():
+    print("EGR_FULL: sticky after a region returns; write-one-to-clear")
+    array = Array()
+    array.set_egress_owned(0xF)
+    array.fabric_cycles()
+    array.set_egress_owned(0xE)
+    array.fabric_cycles(10)
+    assert full_now(array) == EGR_FULL
+
+    # Clear other bits only, then bit 5
+    array.write_register(IRQ_STATUS, 0x1F)
+    assert full_now(array) == EGR_FULL
+    array.write_register(IRQ_STATUS, EGR_FULL)
+    assert full_now(array) == 0
+    array.fabric_cycles(10)
+    assert full_now(array) == 0
+
+
+def test_egress_full_clear_while_full_leaves_it_set():
+    print("EGR_FULL: a set in the cycle of a clearing write wins")
+    array = Array()
+    array.set_egress_owned(0xF)
+    array.fabric_cycles(3)
+    array.write_register(IRQ_STATUS, 0x3F)
+    assert full_now(array) == EGR_FULL
+
+    # A clear in the very first full cycle also leaves it set
+    array = Array()
+    array.set_egress_owned(0xF)
+    array.write_register(IRQ_STATUS, EGR_FULL)
+    assert full_now(array) == EGR_FULL
+
+    # A clear in the cycle in which a region returns takes effect
+    array.set_egress_owned(0x7)
+    array.write_register(IRQ_STATUS, EGR_FULL)
+    assert full_now(array) == 0
+
+
+def test_irq_enable_holds_bits_5_to_0():
+    print("IRQ_ENABLE: read/write bits 5 to 0, reset 0")
+    array = Array()
+    assert array.read_register(IRQ_ENABLE) == 0
+    array.write_register(IRQ_ENABLE, 0xFFFFFFFF)
+    assert array.read_register(IRQ_ENABLE) == 0x3F
+    array.write_register(IRQ_ENABLE, EGR_FULL)
+    assert array.read_register(IRQ_ENABLE) == EGR_FULL
+
+
+def test_reg_irq_follows_egress_full_one_cycle_later():
+    print("reg_irq: high one cycle after EGR_FULL with IRQ_ENABLE bit 5, low without it")
+    array = Array()
+    array.write_register(IRQ_ENABLE, 0x1F)
+    array.set_egress_owned(0xF)
+    array.fabric_cycles(5)
+    assert full_now(array) == EGR_FULL
+    assert not array.irq_line
+
+    # Enable bit 5: the write's own edge still uses the old enable
+    array.write_register(IRQ_ENABLE, EGR_FULL)
+    assert not array.irq_line
+    array.fabric_cycles()
+    assert array.irq_line
+
+    # From reset: flag in cycle c + 1, reg_irq in cycle c + 2
+    array = Array()
+    array.write_register(IRQ_ENABLE, EGR_FULL)
+    array.set_egress_owned(0xF)
+    array.fabric_cycles()
+    assert full_now(array) == EGR_FULL and not array.irq_line
+    array.fabric_cycles()
+    assert array.irq_line
+
+    # Cleared once a region is back: reg_irq falls one cycle after the flag
+    array.set_egress_owned(0xB)
+    array.write_register(IRQ_STATUS, EGR_FULL)
+    assert full_now(array) == 0 and array.irq_line
+    array.fabric_cycles()
+    assert not array.irq_line
+
+
+def test_egress_full_over_resets():
+    print("EGR_FULL: kept by a core reset, which returns the regions; cleared by a fabric reset")
+    array = Array()
+    array.write_register(IRQ_ENABLE, EGR_FULL)
+    array.set_egress_owned(0xF)
+    array.fabric_cycles(2)
+    assert array.irq_line
+
+    # A core reset keeps the flag, and with every region back a clear takes effect
+    array.reset_core()
+    array.fabric_cycles(4)
+    assert full_now(array) == EGR_FULL and array.irq_line
+    assert array.read_register(IRQ_ENABLE) == EGR_FULL
+    array.write_register(IRQ_STATUS, EGR_FULL)
+    assert full_now(array) == 0
+    array.fabric_cycles()
+    assert not array.irq_line
+
+    # A fabric reset clears flag, enable and reg_irq
+    array.set_egress_owned(0xF)
+    array.fabric_cycles(2)
+    assert array.irq_line
+    array.reset()
+    assert full_now(array) == 0 and array.read_register(IRQ_ENABLE) == 0 and not array.irq_line
+    array.fabric_cycles(3)
+    assert full_now(array) == 0
